`timescale 1ns/1ps

module bittern_mc_xcheck_tb;

  // CLOCKS
  localparam realtime CLK_HIGH = 0.370;
  localparam realtime CLK_LOW = 0.371;
  localparam realtime CLK_PERIOD = CLK_HIGH + CLK_LOW;
  localparam realtime CLK_LEAD = 0.05;                 // sample point before the rising edge
  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime PCLK_LEAD = 0.1;

  // RESET LENGTHS
  localparam int unsigned CORE_RESET_CLK = 64;
  localparam int unsigned CORE_RESET_PCLK = 7;
  localparam int unsigned APB_RESET_PCLK = 4;
  localparam int unsigned APB_RESET_CLK = 64;

  // Sample point n in reset comes just before rising edge n after the pin
  // fell. The ports behind the raw pins are judged from the first one.
  // cmd_ready and pred_valid may close on the third or the fourth edge, so
  // they are judged from the fifth. The data outputs wait for the unit
  // registers, which the leaf resets at the fifth edge. A minimum presetn ends
  // before that, so apb_pslverr is judged only after the release.
  localparam int unsigned PORT_CLOSE_EDGES = 4;
  localparam int unsigned SYNC_SETTLE = 6;

  // RUN LENGTHS
  localparam int unsigned IDLE_CLK = 300;
  localparam int unsigned LANES = bmc_pkg::LANES;
  localparam int unsigned BEAT_TIMEOUT = 20_000 * 4 / LANES;
  localparam int unsigned AXI_LATENCY = 8;
  localparam int unsigned POLL_LIMIT = 2_000;          // pclk cycles
  localparam int unsigned APB_WAIT_LIMIT = 16;

  // CASE FILES
  localparam string CASE_DIR = "tests/cases/basic/";
  localparam string FRAMES_MEMORY = "tests/cases/frames/mem.hex";
  localparam int unsigned STIMULUS_WORDS = 4096;
  localparam int unsigned EXPECT_WORDS = 65536;
  localparam int unsigned MEMORY_WORDS = 65536;

  // STIMULUS OPS
  localparam logic [7:0] OP_COMMAND = 8'h01;
  localparam logic [7:0] OP_APB_WRITE = 8'h02;
  localparam logic [7:0] OP_APB_READ = 8'h03;
  localparam logic [7:0] OP_POLL = 8'h08;
  localparam logic [7:0] OP_END = 8'hFF;

  localparam logic [11:0] ADDR_STATUS = 12'h004;

  // CLOCK GENERATORS
  logic        clk;
  logic        pclk;
  event        clk_sample;
  event        pclk_sample;
  int unsigned clk_cycle;
  int unsigned pclk_cycle;

  initial begin
    clk = 1'b0;
    clk_cycle = 0;
    forever begin
      #(CLK_LOW - CLK_LEAD);
      -> clk_sample;
      #(CLK_LEAD);
      clk = 1'b1;
      #(CLK_HIGH);
      clk = 1'b0;
      clk_cycle = clk_cycle + 1;
    end
  end

  // The odd start makes the pclk edges drift against clk.
  initial begin
    pclk = 1'b0;
    pclk_cycle = 0;
    #3.217;
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      pclk_cycle = pclk_cycle + 1;
      #(PCLK_PERIOD / 2 - PCLK_LEAD);
      -> pclk_sample;
      #(PCLK_LEAD);
    end
  end

  // DESIGN
  logic         rst_n;
  logic         presetn;
  logic         cmd_valid;
  logic         cmd_ready;
  logic         cmd_last;
  logic [255:0] cmd_data;
  logic         pred_valid;
  logic         pred_ready;
  logic         pred_last;
  logic [3:0]   pred_strb;
  logic [63:0]  pred_data;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  bittern_mc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_last    (cmd_last),
    .cmd_data    (cmd_data),
    .pred_valid  (pred_valid),
    .pred_ready  (pred_ready),
    .pred_last   (pred_last),
    .pred_strb   (pred_strb),
    .pred_data   (pred_data),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // FAILURES
  // Each kind of failure is printed once, when first seen, and counted after that.
  int unsigned failure_count[string];
  int unsigned failure_last[string];                   // clk cycle of the latest one
  int unsigned failures;

  function automatic void fail(input string kind, input string detail);
    if (!failure_count.exists(kind)) begin
      failure_count[kind] = 0;
      $display("XCHECK: %s at %0.3f ns, clk cycle %0d, pclk cycle %0d: %s",
               kind, $realtime, clk_cycle, pclk_cycle, detail);
    end
    failure_count[kind] = failure_count[kind] + 1;
    failure_last[kind] = clk_cycle;
    failures = failures + 1;
  endfunction

  // RESET STATE
  bit          core_started;                           // rst_n has risen once
  bit          apb_started;
  bit          prdata_loaded;                          // an APB access has completed
  int unsigned core_reset_samples;                     // sample points since the pin fell
  int unsigned apb_reset_samples;
  int unsigned core_release_cycle;
  int unsigned apb_release_cycle;

  function automatic string core_phase();
    return $sformatf("%0d clk cycles after rst_n rose", clk_cycle - core_release_cycle);
  endfunction

  function automatic string apb_phase();
    return $sformatf("%0d pclk cycles after presetn rose", pclk_cycle - apb_release_cycle);
  endfunction

  // CHECKS
  function automatic void expect_low(input string name, input logic value, input string where);
    if (value !== 1'b0) begin
      fail({name, " not low in ", where}, $sformatf("%s = %b", name, value));
    end
  endfunction

  function automatic void expect_known(input string name, input logic [63:0] value, input int width,
                                       input string where, input string phase = "");
    string bits;

    if ($isunknown(value & ((width >= 64) ? '1 : ((64'd1 << width) - 64'd1)))) begin
      bits = "";
      for (int i = width - 1; i >= 0; i--) begin
        bits = {bits, $sformatf("%b", value[i])};
      end
      fail({name, " unknown ", where}, {name, " = ", bits, phase == "" ? "" : {", ", phase}});
    end
  endfunction

  // CLK OUTPUTS
  always @(clk_sample) begin
    if (rst_n === 1'b0) begin
      core_reset_samples = core_reset_samples + 1;
      expect_low("axi_arvalid", axi_arvalid, "core reset");
      expect_low("axi_rready", axi_rready, "core reset");
      if (core_reset_samples > PORT_CLOSE_EDGES) begin
        expect_low("cmd_ready", cmd_ready, "core reset");
        expect_low("pred_valid", pred_valid, "core reset");
      end else if (core_started) begin
        expect_known("cmd_ready", 64'(cmd_ready), 1, "before it closes in core reset");
        expect_known("pred_valid", 64'(pred_valid), 1, "before it closes in core reset");
        if (pred_valid === 1'b1) begin
          expect_known("pred_data", pred_data, 64, "with pred_valid high in core reset");
        end
      end
      if (core_reset_samples >= SYNC_SETTLE || core_started) begin
        expect_known("pred_last", 64'(pred_last), 1, "in core reset");
        expect_known("pred_strb", 64'(pred_strb), 4, "in core reset");
        expect_known("axi_arlen", 64'(axi_arlen), 8, "in core reset");
      end
    end else begin
      core_reset_samples = 0;
      if (core_started) begin
        expect_known("cmd_ready", 64'(cmd_ready), 1, "after reset", core_phase());
        expect_known("pred_valid", 64'(pred_valid), 1, "after reset", core_phase());
        expect_known("pred_last", 64'(pred_last), 1, "after reset", core_phase());
        expect_known("pred_strb", 64'(pred_strb), 4, "after reset", core_phase());
        expect_known("axi_arvalid", 64'(axi_arvalid), 1, "after reset", core_phase());
        expect_known("axi_arlen", 64'(axi_arlen), 8, "after reset", core_phase());
        expect_known("axi_rready", 64'(axi_rready), 1, "after reset", core_phase());
        if (pred_valid === 1'b1) begin
          expect_known("pred_data", pred_data, 64, "with pred_valid high", core_phase());
        end
        if (axi_arvalid === 1'b1) begin
          expect_known("axi_araddr", 64'(axi_araddr), 40, "with axi_arvalid high", core_phase());
        end
      end
    end
  end

  // PCLK OUTPUTS
  always @(pclk_sample) begin
    if (presetn === 1'b0) begin
      apb_reset_samples = apb_reset_samples + 1;
      expect_low("apb_pready", apb_pready, "register file reset");
    end else begin
      apb_reset_samples = 0;
      if (apb_started) begin
        expect_known("apb_pready", 64'(apb_pready), 1, "after reset", apb_phase());
        expect_known("apb_pslverr", 64'(apb_pslverr), 1, "after reset", apb_phase());
        if (prdata_loaded) begin
          expect_known("apb_prdata", 64'(apb_prdata), 32, "after an access", apb_phase());
        end
      end
    end
  end

  // RESETS
  // A reset already asserted is held for exactly its minimum low time and
  // released at the next falling edge of its own clock.
  task automatic hold_core_reset();
    realtime fall;

    fall = $realtime;
    while ($realtime - fall < CORE_RESET_CLK * CLK_PERIOD || $realtime - fall < CORE_RESET_PCLK * PCLK_PERIOD) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    core_release_cycle = clk_cycle;
    core_started = 1'b1;
    $display("core reset from %0.3f ns to %0.3f ns, released at clk cycle %0d", fall, $realtime, clk_cycle);
  endtask

  task automatic hold_apb_reset();
    realtime fall;

    fall = $realtime;
    while ($realtime - fall < APB_RESET_PCLK * PCLK_PERIOD || $realtime - fall < APB_RESET_CLK * CLK_PERIOD) begin
      @(negedge pclk);
    end
    presetn = 1'b1;
    apb_release_cycle = pclk_cycle;
    apb_started = 1'b1;
    $display("register file reset from %0.3f ns to %0.3f ns, released at pclk cycle %0d", fall, $realtime, pclk_cycle);
  endtask

  // CASE
  logic [319:0] stimulus [STIMULUS_WORDS];
  logic [95:0]  expected [EXPECT_WORDS];
  logic [303:0] memory_words [MEMORY_WORDS];
  logic [257:0] memory [logic [39:0]];                 // response and data of each AXI beat

  function automatic void add_memory(input string path);
    for (int i = 0; i < MEMORY_WORDS; i++) begin
      memory_words[i] = 'x;
    end
    $readmemh(path, memory_words);
    for (int i = 0; i < MEMORY_WORDS; i++) begin
      if ($isunknown(memory_words[i]) || memory_words[i][303:296] == 8'hFF) begin
        break;
      end
      memory[memory_words[i][295:256]] = {memory_words[i][297] ? 2'b11 : (memory_words[i][296] ? 2'b10 : 2'b00),
                                          memory_words[i][255:0]};
    end
  endfunction

  // AXI READ SLAVE
  // In order, always ready for an address, data after a fixed latency. The
  // slave shares rst_n with the design, so rvalid falls with it.
  typedef struct packed {
    logic [39:0] address;
    logic [7:0]  length;
    logic [31:0] due;
  } burst_t;

  burst_t      bursts[$];
  int unsigned burst_beat;
  logic        slave_rvalid;

  assign axi_arready = 1'b1;
  assign axi_rvalid = slave_rvalid & rst_n;

  always @(clk_sample) begin
    logic [39:0]  address;
    logic [257:0] entry;
    logic         next_valid;
    logic         next_last;

    entry = '0;
    next_valid = 1'b0;
    next_last = 1'b0;
    if (rst_n !== 1'b1) begin
      bursts.delete();
      burst_beat = 0;
    end else begin
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
        if (burst_beat == int'(bursts[0].length)) begin
          void'(bursts.pop_front());
          burst_beat = 0;
        end else begin
          burst_beat = burst_beat + 1;
        end
      end
      if (axi_arvalid === 1'b1 && !$isunknown({axi_araddr, axi_arlen})) begin
        bursts.push_back('{address: axi_araddr, length: axi_arlen, due: clk_cycle + AXI_LATENCY});
      end
      if (bursts.size() != 0 && bursts[0].due <= clk_cycle) begin
        address = bursts[0].address + (40'(burst_beat) << 5);
        if (memory.exists(address)) begin
          entry = memory[address];
        end
        next_valid = 1'b1;
        next_last = burst_beat == int'(bursts[0].length);
      end
    end
    @(negedge clk);
    slave_rvalid = next_valid;
    axi_rlast = next_last;
    axi_rresp = entry[257:256];
    axi_rdata = entry[255:0];
  end

  // PREDICTION SINK
  // The case holds 4-lane beats. At two lanes each arrives as its non-empty
  // halves, fields 1:0 first, and pred_last comes with the last of them.
  int unsigned beats_expected;
  int unsigned beats_received;
  logic        high_part;                                // the next half is fields 3:2

  function automatic logic [3:0] part_strobe(input logic [3:0] strobe, input logic high);
    if (LANES == 4) begin
      return strobe;
    end
    return high ? (strobe & 4'b1100) : (strobe & 4'b0011);
  endfunction

  always @(clk_sample) begin
    logic [68:0] beat;
    logic        high;
    logic [3:0]  strobe;
    logic        final_part;
    if (rst_n === 1'b1 && pred_valid === 1'b1 && pred_ready === 1'b1) begin
      if (beats_received >= beats_expected) begin
        fail("extra beat", $sformatf("beat %0d of %0d", beats_received + 1, beats_expected));
      end else begin
        beat = expected[beats_received][68:0];
        high = high_part || (LANES == 2 && beat[65:64] == 2'b00);
        strobe = part_strobe(beat[67:64], high);
        final_part = LANES == 4 || high || beat[67:66] == 2'b00;
        if ({pred_last, pred_strb} !== {beat[68] && final_part, strobe}
            || (pred_data & {{16{pred_strb[3]}}, {16{pred_strb[2]}}, {16{pred_strb[1]}}, {16{pred_strb[0]}}})
               !== (beat[63:0] & {{16{strobe[3]}}, {16{strobe[2]}}, {16{strobe[1]}}, {16{strobe[0]}}})) begin
          fail("wrong beat", $sformatf("beat %0d: last %b strb %b data %h, expected %h", beats_received,
                                       pred_last, pred_strb, pred_data, beat));
        end
        if (final_part) begin
          beats_received = beats_received + 1;
          high_part = 1'b0;
        end else begin
          high_part = 1'b1;
        end
      end
    end
  end

  // APB MASTER
  logic [31:0] apb_read_data;
  logic        apb_error;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int unsigned waits;

    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'd0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    @(pclk_sample);
    while (apb_pready !== 1'b1 && waits < APB_WAIT_LIMIT) begin
      waits = waits + 1;
      @(pclk_sample);
    end
    if (apb_pready !== 1'b1) begin
      fail("APB access never ready", $sformatf("address %h", address));
    end
    apb_read_data = apb_prdata;
    apb_error = apb_pslverr;
    prdata_loaded = 1'b1;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_poll(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    int unsigned start;

    start = pclk_cycle;
    do begin
      apb_access(1'b0, address, 32'd0);
    end while ((apb_read_data & mask) !== (value & mask) && pclk_cycle - start < POLL_LIMIT);
    if ((apb_read_data & mask) !== (value & mask)) begin
      fail("poll timed out", $sformatf("%h reads %h, waiting for %h under %h", address, apb_read_data, value, mask));
    end
  endtask

  // COMMAND PORT
  task automatic send_beat(input logic last, input logic [255:0] data);
    int unsigned waited;

    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_last = last;
    cmd_data = data;
    waited = 0;
    do begin
      @(clk_sample);
      waited = waited + 1;
    end while (cmd_ready !== 1'b1 && waited < BEAT_TIMEOUT);
    if (cmd_ready !== 1'b1) begin
      fail("command beat not accepted", $sformatf("waited %0d cycles", waited));
    end
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_last = 1'b0;
    cmd_data = '0;
  endtask

  // TRAFFIC
  // The configuration and the first command of the basic case, up to its last beat.
  task automatic run_first_command();
    logic [319:0] op;
    int unsigned  command;

    for (int i = 0; i < STIMULUS_WORDS; i++) begin
      op = stimulus[i];
      if ($isunknown(op[319:312]) || op[319:312] == OP_END) begin
        fail("no command in the case", "");
        return;
      end
      case (op[319:312])
        OP_APB_WRITE: begin
          apb_access(1'b1, op[267:256], op[31:0]);
          if (apb_error !== op[268]) begin
            fail("APB write error flag", $sformatf("%h: pslverr %b", op[267:256], apb_error));
          end
        end
        OP_APB_READ: apb_access(1'b0, op[267:256], 32'd0);
        OP_POLL: apb_poll(op[267:256], op[31:0], op[63:32]);
        OP_COMMAND: begin
          command = int'(op[311:296]);
          send_beat(op[256], op[255:0]);
          if (op[256]) begin
            break;
          end
        end
        default: ;
      endcase
    end

    beats_expected = 0;
    while (beats_expected < EXPECT_WORDS && !$isunknown(expected[beats_expected][95:80])
           && int'(expected[beats_expected][95:80]) == command) begin
      beats_expected = beats_expected + 1;
    end
    $display("command %0d sent at clk cycle %0d, %0d beats expected", command, clk_cycle, beats_expected);
  endtask

  task automatic idle(input int unsigned cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // RUN
  initial begin
    int unsigned waited;

    failures = 0;
    core_started = 1'b0;
    apb_started = 1'b0;
    prdata_loaded = 1'b0;
    core_reset_samples = 0;
    apb_reset_samples = 0;
    core_release_cycle = 0;
    apb_release_cycle = 0;
    beats_expected = 0;
    beats_received = 0;
    high_part = 1'b0;
    burst_beat = 0;

    // inputs idle, both resets asserted from time zero
    rst_n = 1'b0;
    presetn = 1'b0;
    cmd_valid = 1'b0;
    cmd_last = 1'b0;
    cmd_data = '0;
    pred_ready = 1'b1;
    slave_rvalid = 1'b0;
    axi_rdata = '0;
    axi_rresp = 2'b00;
    axi_rlast = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // case files
    $readmemh({CASE_DIR, "stim.hex"}, stimulus);
    $readmemh({CASE_DIR, "expect.hex"}, expected);
    add_memory(FRAMES_MEMORY);
    add_memory({CASE_DIR, "mem.hex"});
    $display("case %s: %0d memory beats", CASE_DIR, memory.num());

    // power-on reset
    fork
      hold_core_reset();
      hold_apb_reset();
    join
    idle(IDLE_CLK);

    // one command
    run_first_command();
    waited = 0;
    while (beats_received < beats_expected && waited < BEAT_TIMEOUT) begin
      @(clk_sample);
      waited = waited + 1;
    end
    if (beats_received < beats_expected) begin
      fail("beats missing", $sformatf("%0d of %0d beats in %0d cycles", beats_received, beats_expected, waited));
    end
    $display("%0d beats received by clk cycle %0d", beats_received, clk_cycle);
    idle(IDLE_CLK);
    apb_access(1'b0, ADDR_STATUS, 32'd0);
    $display("STATUS %h", apb_read_data);

    // core reset alone
    @(negedge clk);
    rst_n = 1'b0;
    hold_core_reset();
    idle(IDLE_CLK);

    // register file reset alone
    @(negedge pclk);
    presetn = 1'b0;
    hold_apb_reset();
    idle(IDLE_CLK);
    apb_access(1'b0, ADDR_STATUS, 32'd0);
    $display("STATUS %h", apb_read_data);
    idle(IDLE_CLK);

    // core reset with a beat waiting
    // pred_ready stays low through the reset, so only the reset can take the
    // beat off the port. A beat offered after the release counts as extra.
    @(negedge clk);
    pred_ready = 1'b0;
    run_first_command();
    waited = 0;
    while (pred_valid !== 1'b1 && waited < BEAT_TIMEOUT) begin
      @(clk_sample);
      waited = waited + 1;
    end
    if (pred_valid !== 1'b1) begin
      fail("no beat waiting at the port", $sformatf("waited %0d cycles", waited));
    end
    @(negedge clk);
    rst_n = 1'b0;
    hold_core_reset();
    idle(IDLE_CLK);
    pred_ready = 1'b1;
    idle(IDLE_CLK);
    $display("%0d beats received by clk cycle %0d", beats_received, clk_cycle);

    // verdict
    foreach (failure_count[kind]) begin
      $display("XCHECK: %s, %0d times, the last at clk cycle %0d", kind, failure_count[kind], failure_last[kind]);
    end
    if (failures == 0) begin
      $display("XCHECK PASS at clk cycle %0d", clk_cycle);
      $finish;
    end
    $display("XCHECK FAIL: %0d failed checks of %0d kinds", failures, failure_count.num());
    $fatal(1, "reset X check failed");
  end

endmodule
