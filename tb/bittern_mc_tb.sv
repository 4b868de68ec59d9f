`timescale 1ns/1ps

// The bench drives every input on the falling edge of its clock, or rst_n at a
// set point between edges, and samples every output at a sample point just
// before the rising edge. Only the watchers of cmd_ready and pred_valid act in
// the time step of a rising edge, and they compare times without driving, so
// the bench cannot race the design's flops.
// The checkers read both resets at those sample points, which the lint takes
// for a synchronous use of an asynchronous reset.
/* verilator lint_off ZERODLY */
/* verilator lint_off SYNCASYNCNET */

module bittern_mc_tb;

  // LANES
  // The cases give their beats and limits for 4 lanes. A beat at the port holds
  // one lane cycle, so with fewer lanes each beat of a case arrives split into
  // its parts of LANES fields that hold samples, lowest fields first, and the
  // filter takes 4 / LANES times the cycles.
  localparam int unsigned LANES = bmc_pkg::LANES;
  localparam int unsigned BEAT_PARTS = 4 / LANES;      // port beats to a full beat of a case
  localparam int unsigned CYCLE_SCALE = 4 / LANES;     // on limits set for 4 lanes

  initial begin
    if (4 % LANES != 0) begin
      $display("BENCH FAIL at cycle 0: no beat split for %0d lanes", LANES);
      $fatal(1, "no beat split for %0d lanes", LANES);
    end
  end

  // RUN LIMITS
  localparam int unsigned DEFAULT_MAX_CYCLES = 1_000_000 * CYCLE_SCALE;
  localparam int unsigned DRAIN_TIMEOUT = 200_000 * CYCLE_SCALE;
  localparam int unsigned END_TIMEOUT = 200_000 * CYCLE_SCALE;
  localparam int unsigned END_QUIET_CYCLES = 500;
  localparam int unsigned COMMAND_TIMEOUT = 200_000 * CYCLE_SCALE;
  localparam int unsigned POLL_TIMEOUT = 10_000 * CYCLE_SCALE;  // pclk cycles
  localparam int unsigned APB_WAIT_LIMIT = 16;         // pclk cycles
  localparam int unsigned APB_RECOVERY = 8;            // pclk cycles after presetn rises
  localparam int unsigned ERROR_LIMIT = 10;

  // RESET LENGTHS
  localparam int unsigned RESET_CLK_CYCLES = 64;
  localparam int unsigned RESET_PCLK_CYCLES = 4;
  localparam int unsigned RESET_CORE_PCLK_CYCLES = 7;    // rst_n also spans 7 pclk cycles
  localparam int unsigned RESET_SETTLE_CYCLES = 4;     // initial clk cycles before outputs are judged
  localparam int unsigned RELEASE_TIMEOUT = 64;        // clk cycles from rst_n rising to cmd_ready
  localparam int unsigned BYPASS_GAIN = 2;             // test mode saves at least these cycles
  localparam logic [11:0] CLEARED_REGISTER = 12'h060;  // FRAME_SIZE, zero after a register file reset
  localparam logic [31:0] CLEARED_FILL = 32'h00BF013F;  // written before each timed reset
  localparam int unsigned PORT_HOLD_EDGES = 3;         // a waiting beat stays through the 2nd clk edge
  localparam int unsigned PORT_CLOSE_EDGES = 3;        // cmd_ready and pred_valid fall on the 3rd after rst_n falls
  localparam int unsigned PORT_OPEN_EDGES = 4;         // and rise no earlier than the 4th after it rises
  localparam int unsigned APB_OPEN_EDGES = 4;          // pclk edges after presetn rises before apb_pready may
  localparam int unsigned BYPASS_OPEN_EDGES = 1;       // with test_mode high, ports may rise from the 1st edge
  localparam int unsigned GATE_TIMEOUT = 20_000 * CYCLE_SCALE;     // clk cycles to set up the port gate check
  localparam int unsigned TRAFFIC_TIMEOUT = 20_000 * CYCLE_SCALE;  // clk cycles a mid-traffic reset waits for its beat
  localparam int unsigned COMMANDS_BEHIND = 2;         // commands queued behind the beat at the port

  // AXI SLAVE
  localparam int unsigned WORKLOAD_AXI_LATENCY = 16;

  // STIMULUS OPS
  localparam logic [7:0] OP_COMMAND = 8'h01;
  localparam logic [7:0] OP_APB_WRITE = 8'h02;
  localparam logic [7:0] OP_APB_READ = 8'h03;
  localparam logic [7:0] OP_WAIT = 8'h04;
  localparam logic [7:0] OP_DRAIN = 8'h05;
  localparam logic [7:0] OP_CORE_RESET = 8'h06;
  localparam logic [7:0] OP_APB_RESET = 8'h07;
  localparam logic [7:0] OP_POLL = 8'h08;
  localparam logic [7:0] OP_FIGURE_START = 8'h09;
  localparam logic [7:0] OP_FIGURE_STOP = 8'h0A;
  localparam logic [7:0] OP_STALL = 8'h0B;
  localparam logic [7:0] OP_LIMITS = 8'h0C;
  localparam logic [7:0] OP_COVER = 8'h0D;
  localparam logic [7:0] OP_READ_STALL = 8'h0E;
  localparam logic [7:0] OP_END = 8'hFF;

  // CLOCKS
  real         clk_period_ns;
  real         clk_high_ns;
  real         clk_low_ns;
  real         sample_lead_ns;                         // sample point before each rising edge
  logic        clk;
  logic        pclk;
  event        clk_sample;
  event        pclk_sample;
  int unsigned cycle;                                  // clk cycles since time zero
  realtime     clk_rise_time;                          // of the latest rising clk edge
  int unsigned reset_edges;                            // rising clk edges since rst_n last changed
  int unsigned pclk_cycle;
  realtime     pclk_rise_time;                         // of the latest rising pclk edge
  int unsigned apb_reset_edges;                        // rising pclk edges since presetn last changed
  int unsigned start_clk;                              // start marks of the reset waits
  int unsigned start_pclk;

  initial begin
    int period_ps;

    clk_period_ns = 0.7407;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns = (period_ps - period_ps / 2) / 1000.0;
    sample_lead_ns = clk_low_ns > 0.2 ? 0.05 : clk_low_ns / 4.0;
    cycle = 0;
    clk_rise_time = 0.0;
    reset_edges = 0;
    clk = 1'b0;
    forever begin
      #(clk_low_ns - sample_lead_ns);
      -> clk_sample;
      #(sample_lead_ns);
      clk_rise_time = $realtime;
      reset_edges = reset_edges + 1;
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      cycle = cycle + 1;
    end
  end

  // The APB clock starts at an odd offset so that its edges drift against clk.
  initial begin
    pclk_cycle = 0;
    pclk_rise_time = 0.0;
    apb_reset_edges = 0;
    pclk = 1'b0;
    #3.217;
    forever begin
      pclk_rise_time = $realtime;
      apb_reset_edges = apb_reset_edges + 1;
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      pclk_cycle = pclk_cycle + 1;
      #4.9;
      -> pclk_sample;
      #0.1;
    end
  end

  // DESIGN PORTS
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
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0]  scan_out;                              // not observed in functional runs
  /* verilator lint_on UNUSEDSIGNAL */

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

  // RUN STATE
  string       test_name;
  bit          workload_run;                           // steady ready and fixed AXI latency
  bit          ring_run;                               // long prediction stalls
  int unsigned max_cycles;
  int unsigned error_count;
  bit          outputs_judged;                         // the initial reset has acted on clk
  bit          apb_outputs_judged;                     // and on pclk
  bit          core_released;                          // rst_n has risen at least once
  int unsigned apb_release_pclk;                       // pclk_cycle when presetn last rose

  task automatic fail(input string message);
    error_count = error_count + 1;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    $error("%s", message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopping after %0d errors", error_count);
      $finish;
    end
  endtask

  function automatic logic [255:0] junk_256();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // TEST CASE FILES
  typedef struct packed {
    logic [15:0] command;
    logic [10:0] zero;
    logic        last;
    logic [3:0]  strb;
    logic [63:0] data;
  } beat_t;

  logic [319:0] file_words[$];
  logic [319:0] ops[$];
  beat_t        expected[$];
  int unsigned  expected_position[$];                  // beat number within its command, from 1
  int unsigned  command_beats[int unsigned];           // expected beats of each command
  logic [257:0] memory[logic [39:0]];                  // response code and data of each AXI beat

  function automatic bit load_words(input string path);
    int           fd;
    string        line;
    logic [319:0] word;

    file_words.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h", word) == 1) begin
        file_words.push_back(word);
      end
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic int unsigned add_memory();
    int unsigned count;
    logic [7:0]  flags;
    logic [1:0]  response;

    count = 0;
    foreach (file_words[i]) begin
      flags = file_words[i][303:296];
      if (flags == 8'hFF) begin
        break;
      end
      response = flags[1] ? 2'b11 : (flags[0] ? 2'b10 : 2'b00);
      memory[file_words[i][295:256]] = {response, file_words[i][255:0]};
      count = count + 1;
    end
    return count;
  endfunction

  task automatic load_case();
    string       case_dir;
    int unsigned memory_lines;
    bit          ended;
    beat_t       beat;
    int unsigned position;

    case_dir = {"tests/cases/", test_name, "/"};

    memory_lines = 0;
    if (load_words("tests/cases/frames/mem.hex")) begin
      memory_lines = add_memory();
    end
    if (load_words({case_dir, "mem.hex"})) begin
      memory_lines = memory_lines + add_memory();
    end

    if (!load_words({case_dir, "stim.hex"})) begin
      fail({"cannot open ", case_dir, "stim.hex"});
    end
    ended = 1'b0;
    foreach (file_words[i]) begin
      ops.push_back(file_words[i]);
      if (file_words[i][319:312] == OP_END) begin
        ended = 1'b1;
        break;
      end
    end
    if (!ended) begin
      fail("stim.hex has no END op");
    end

    if (!load_words({case_dir, "expect.hex"})) begin
      fail({"cannot open ", case_dir, "expect.hex"});
    end
    position = 0;
    foreach (file_words[i]) begin
      beat = beat_t'(file_words[i][95:0]);
      if (beat.command == 16'hFFFF) begin
        break;
      end
      if (beat.zero != 11'd0) begin
        fail($sformatf("expect.hex entry %0d has nonzero reserved bits", i + 1));
      end
      if (expected.size() != 0 && beat.command != expected[expected.size() - 1].command) begin
        position = 0;
      end
      position = position + 1;
      expected.push_back(beat);
      expected_position.push_back(position);
      command_beats[int'(beat.command)] = position;
    end

    $display("case %s: %0d ops, %0d expected beats of %0d commands, %0d memory beats",
             test_name, ops.size(), expected.size(), command_beats.num(), memory_lines);
  endtask

  // COMMAND PROGRESS
  int          highest_sent_command;                   // any beat accepted
  int          last_complete_command;                  // last beat accepted
  int          drop_through_command;                   // expected beats up to this command are void
  int unsigned commands_sent;
  int unsigned core_resets;
  int unsigned apb_resets;
  bit          at_clk_drive;                           // the stimulus thread stands at a clk falling edge
  bit          at_pclk_drive;

  // PREDICTION CHECKS
  int unsigned expect_next;
  int unsigned expect_part;                            // first part of that beat still to come
  int unsigned beats_received;
  int unsigned samples_received;
  int unsigned beats_dropped;
  bit          hold_pending;
  logic [68:0] hold_beat;
  int unsigned stall_end;                              // a STALL op holds pred_ready low until this cycle
  int unsigned burst_left;                             // beats that must then follow back to back
  bit          burst_ready;                            // pred_ready is held high for them
  bit          stall_armed;                            // the stall waits for samples to be taken first
  int unsigned stall_samples;                          // samples_received that starts it
  int unsigned stall_cycles;

  function automatic int unsigned popcount4(input logic [3:0] bits);
    return int'(bits[0]) + int'(bits[1]) + int'(bits[2]) + int'(bits[3]);
  endfunction

  // BEAT PARTS
  // A beat of a case without any strobe stays one beat, as at 4 lanes.
  function automatic logic [3:0] part_fields(input int unsigned part);
    return 4'((1 << LANES) - 1) << (part * LANES);
  endfunction

  function automatic logic [63:0] field_bits(input logic [3:0] fields);
    return {{16{fields[3]}}, {16{fields[2]}}, {16{fields[1]}}, {16{fields[0]}}};
  endfunction

  function automatic bit part_used(input logic [3:0] strb, input int unsigned part);
    return (strb & part_fields(part)) != 4'b0000 || (strb == 4'b0000 && part == 0);
  endfunction

  function automatic int unsigned next_part(input logic [3:0] strb, input int unsigned from);
    for (int unsigned part = from; part < BEAT_PARTS; part++) begin
      if (part_used(strb, part)) begin
        return part;
      end
    end
    return BEAT_PARTS;
  endfunction

  function automatic int unsigned parts_left(input logic [3:0] strb, input int unsigned from);
    int unsigned count;

    count = 0;
    for (int unsigned part = from; part < BEAT_PARTS; part++) begin
      count = count + int'(part_used(strb, part));
    end
    return count;
  endfunction

  function automatic string fields_note(input int unsigned part);
    if (BEAT_PARTS == 1) begin
      return "";
    end
    return $sformatf(", fields %0d:%0d", part * LANES + LANES - 1, part * LANES);
  endfunction

  function automatic void take_part();
    expect_part = next_part(expected[expect_next].strb, expect_part) + 1;
    if (next_part(expected[expect_next].strb, expect_part) == BEAT_PARTS) begin
      expect_next = expect_next + 1;
      expect_part = 0;
    end
  endfunction

  // A stall op gives its beats in those of the case. They are turned into beats
  // at the port when the stall ends, from the one waiting there.
  function automatic int unsigned port_beats(input int unsigned beats);
    int unsigned count;

    count = 0;
    for (int unsigned k = 0; k < beats; k++) begin
      if (expect_next + k < expected.size()) begin
        count = count + parts_left(expected[expect_next + k].strb, k == 0 ? expect_part : 0);
      end else begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  task automatic check_beat();
    int unsigned command;
    int unsigned part;
    logic [3:0]  strb;
    logic [63:0] data;
    logic        last;
    int unsigned position;
    int unsigned total;
    string       fields;

    command = int'(expected[expect_next].command);
    part = next_part(expected[expect_next].strb, expect_part);
    strb = expected[expect_next].strb & part_fields(part);
    data = expected[expect_next].data & field_bits(part_fields(part));
    last = expected[expect_next].last && next_part(expected[expect_next].strb, part + 1) == BEAT_PARTS;
    position = expected_position[expect_next];
    total = command_beats[command];
    fields = fields_note(part);

    if (pred_last === 1'b1 && !last) begin
      fail($sformatf("command %0d ended after %0d of %0d beats%s", command, position, total, fields));
    end else if (pred_last !== 1'b1 && last) begin
      fail($sformatf("command %0d did not end on its last beat (%0d%s)", command, total, fields));
    end

    for (int j = 0; j < 4; j++) begin
      if (pred_strb[j] !== 1'b1 && pred_data[16*j +: 16] !== 16'h0000) begin
        fail($sformatf("command %0d beat %0d%s: field %0d is not marked but holds %h",
                       command, position, fields, j, pred_data[16*j +: 16]));
      end
    end

    if (pred_strb !== strb) begin
      fail($sformatf("command %0d beat %0d of %0d%s: pred_strb %b, expected %b",
                     command, position, total, fields, pred_strb, strb));
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (strb[j] && pred_data[16*j +: 16] !== data[16*j +: 16]) begin
          fail($sformatf("command %0d beat %0d of %0d%s: pred_data %h, expected %h (strb %b)",
                         command, position, total, fields, pred_data, data, strb));
          break;
        end
      end
    end
  endtask

  // A beat taken in the first edges after rst_n falls is transferred, so it is
  // compared as any other. The rest are dropped once the port has closed.
  function automatic bit prediction_port_closed();
    return rst_n === 1'b0 && (reset_edges >= PORT_CLOSE_EDGES || !core_released || test_mode === 1'b1);
  endfunction

  always @(clk_sample) begin
    if (prediction_port_closed()) begin
      hold_pending = 1'b0;
      while (expect_next < expected.size() && int'(expected[expect_next].command) <= drop_through_command) begin
        beats_dropped = beats_dropped + parts_left(expected[expect_next].strb, expect_part);
        expect_next = expect_next + 1;
        expect_part = 0;
      end
    end else if (core_released) begin
      if ($isunknown(pred_valid)) begin
        fail("pred_valid is unknown");
      end

      if (hold_pending) begin
        if (pred_valid !== 1'b1 && rst_n === 1'b0) begin
          if (reset_edges < PORT_HOLD_EDGES) begin
            fail($sformatf("pred_valid fell with its beat waiting on clk edge %0d after rst_n fell", reset_edges));
          end
        end else if (pred_valid !== 1'b1) begin
          fail("pred_valid fell before the beat was taken");
        end else if ({pred_last, pred_strb, pred_data} !== hold_beat) begin
          fail($sformatf("beat changed while waiting on pred_ready: %h, was %h",
                         {pred_last, pred_strb, pred_data}, hold_beat));
        end
      end

      // Beats that waited through a stall were launched long before, so each
      // one loads at the edge that takes the beat ahead of it.
      if (burst_ready && burst_left != 0 && rst_n === 1'b1) begin
        if (pred_valid !== 1'b1) begin
          fail($sformatf("gap in the beats after a stall, %0d of them still to come", burst_left));
          burst_left = 0;
        end else begin
          burst_left = burst_left - 1;
        end
        burst_ready = burst_left != 0;
      end

      if (pred_valid === 1'b1) begin
        if ($isunknown({pred_last, pred_strb, pred_data})) begin
          fail("pred_valid is high with unknown pred_last, pred_strb or pred_data");
        end
        if (expect_next >= expected.size()) begin
          fail($sformatf("pred_valid with no beat outstanding (%0d beats received)", beats_received));
        end else if (int'(expected[expect_next].command) > last_complete_command) begin
          fail($sformatf("beat of command %0d before the command was sent", expected[expect_next].command));
        end else if (pred_ready === 1'b1) begin
          check_beat();
          take_part();
        end
        if (pred_ready === 1'b1) begin
          beats_received = beats_received + 1;
          samples_received = samples_received + popcount4(pred_strb);
        end
      end

      hold_pending = pred_valid === 1'b1 && pred_ready !== 1'b1;
      hold_beat = {pred_last, pred_strb, pred_data};
    end
  end

  // OUTPUTS IN RESET
  // The AXI outputs close with the pin. The command and prediction ports close
  // and open on clk edges counted from its changes. All of them stay low until
  // the leaves leave reset, on the 4th edge after the pin rises. Test mode
  // bypasses the synchronizer, so the ports are then low while the pin is low
  // and may open from the first edge after it rises.
  always @(clk_sample) begin
    if (outputs_judged && rst_n === 1'b0) begin
      if (axi_arvalid !== 1'b0) begin
        fail("axi_arvalid is not low in core reset");
      end
      if (axi_rready !== 1'b0) begin
        fail("axi_rready is not low in core reset");
      end
    end else if (outputs_judged && test_mode === 1'b0 && reset_edges < PORT_OPEN_EDGES) begin
      if (axi_arvalid !== 1'b0) begin
        fail($sformatf("axi_arvalid is high after clk edge %0d from the rise of rst_n", reset_edges));
      end
      if (axi_rready !== 1'b0) begin
        fail($sformatf("axi_rready is high after clk edge %0d from the rise of rst_n", reset_edges));
      end
    end
    if (outputs_judged && test_mode === 1'b1
        && (rst_n === 1'b0 || reset_edges < BYPASS_OPEN_EDGES)) begin
      if (cmd_ready !== 1'b0) begin
        fail($sformatf("cmd_ready is high with test_mode high, rst_n %b, clk edge %0d after its change",
                       rst_n, reset_edges));
      end
      if (pred_valid !== 1'b0) begin
        fail($sformatf("pred_valid is high with test_mode high, rst_n %b, clk edge %0d after its change",
                       rst_n, reset_edges));
      end
    end
    if (outputs_judged && test_mode === 1'b0) begin
      if (rst_n === 1'b0 && reset_edges >= PORT_CLOSE_EDGES) begin
        if (cmd_ready !== 1'b0) begin
          fail($sformatf("cmd_ready is not low in core reset, clk edge %0d after rst_n fell", reset_edges));
        end
        if (pred_valid !== 1'b0) begin
          fail($sformatf("pred_valid is not low in core reset, clk edge %0d after rst_n fell", reset_edges));
        end
      end else if (rst_n === 1'b1 && reset_edges < PORT_OPEN_EDGES) begin
        if (cmd_ready !== 1'b0) begin
          fail($sformatf("cmd_ready is high after clk edge %0d from the rise of rst_n", reset_edges));
        end
        if (pred_valid !== 1'b0) begin
          fail($sformatf("pred_valid is high after clk edge %0d from the rise of rst_n", reset_edges));
        end
      end
    end
  end

  // PORT EDGES AROUND A CORE RESET
  // Every change of cmd_ready and pred_valid is checked as it happens. It must
  // fall in the time step of a rising clk edge, where the clock generator has
  // already counted that edge. rst_n itself never changes at a rising edge.
  int unsigned ready_fall_edge;                        // edge after rst_n fell, 0 while none
  int unsigned valid_fall_edge;
  bit          report_rise;                            // a mid-traffic release prints the rise

  task automatic set_rst_n(input logic value);
    rst_n = value;
    reset_edges = 0;
    ready_fall_edge = 0;
    valid_fall_edge = 0;
  endtask

  task automatic watch_port_change(input bit ready_port, input logic value);
    string name;

    name = ready_port ? "cmd_ready" : "pred_valid";
    if (!outputs_judged || test_mode !== 1'b0) begin
      return;
    end
    if ($realtime != clk_rise_time) begin
      fail($sformatf("%s changed to %b between clk edges, %0d ps after the rising edge, rst_n %b",
                     name, value, $rtoi(($realtime - clk_rise_time) * 1000.0 + 0.5), rst_n));
    end else if (rst_n === 1'b0) begin
      if (value !== 1'b0 && reset_edges >= PORT_CLOSE_EDGES) begin
        fail($sformatf("%s rose on clk edge %0d after rst_n fell", name, reset_edges));
      end else if (value === 1'b0 && ready_port && ready_fall_edge == 0) begin
        ready_fall_edge = reset_edges;
      end else if (value === 1'b0 && !ready_port && valid_fall_edge == 0) begin
        valid_fall_edge = reset_edges;
      end
    end else if (value !== 1'b0) begin
      if (reset_edges < PORT_OPEN_EDGES) begin
        fail($sformatf("%s rose on clk edge %0d after rst_n rose", name, reset_edges));
      end else if (ready_port && report_rise) begin
        $display("cycle %0d: cmd_ready rose on clk edge %0d after rst_n rose", cycle, reset_edges);
        report_rise = 1'b0;
      end
    end
  endtask

  always @(posedge cmd_ready or negedge cmd_ready) begin
    watch_port_change(1'b1, cmd_ready);
  end

  always @(posedge pred_valid or negedge pred_valid) begin
    watch_port_change(1'b0, pred_valid);
  end

  // presetn changes at a falling clk edge too, which can meet a rising pclk
  // edge in the same time step. The edge count of such a release is not
  // judged, because the order of the two is up to the simulator.
  bit          apb_edges_unsure;

  task automatic set_presetn(input logic value);
    presetn = value;
    apb_reset_edges = 0;
    apb_edges_unsure = $realtime == pclk_rise_time;
  endtask

  always @(pclk_sample) begin
    if (apb_outputs_judged && presetn === 1'b0 && apb_pready !== 1'b0) begin
      fail("apb_pready is not low in register file reset");
    end else if (apb_outputs_judged && presetn === 1'b1 && !apb_edges_unsure && apb_pready !== 1'b0
                 && apb_reset_edges < (test_mode === 1'b1 ? BYPASS_OPEN_EDGES : APB_OPEN_EDGES)) begin
      fail($sformatf("apb_pready is high after pclk edge %0d from the rise of presetn, test_mode %b",
                     apb_reset_edges, test_mode));
    end
  end

  // TRANSFERS OFFERED IN RESET
  // While the port gates are checked, pred_ready is held high from the edge
  // that closes the prediction port until the leaves leave reset, and the
  // AXI slave offers a burst acceptance and a read beat through the reset.
  bit          offer_ready;
  bit          offer_axi;
  bit          hold_arready;                           // keeps a burst waiting on axi_arready

  // PREDICTION BACKPRESSURE
  int unsigned ready_percent;
  int unsigned ready_phase_left;
  int unsigned ready_stall_left;

  function automatic void choose_ready_profile();
    int unsigned pick;

    pick = $urandom_range(99);
    ready_phase_left = $urandom_range(2000, 100);
    ready_stall_left = 0;
    if (pick < 30) begin
      ready_percent = 100;
    end else if (pick < 50) begin
      ready_percent = 90;
    end else if (pick < 65) begin
      ready_percent = 50;
    end else if (pick < 80) begin
      ready_percent = 15;
    end else begin
      ready_percent = 70;
      ready_stall_left = ring_run ? $urandom_range(6000, 1000) : $urandom_range(300, 20);
    end
  endfunction

  // A stall after a number of samples holds pred_ready high until the port
  // has taken them, and starts on the falling edge after the beat that
  // completes them, so it begins between two beats.
  always begin
    @(negedge clk);
    if (stall_armed && samples_received >= stall_samples) begin
      stall_armed = 1'b0;
      stall_end = cycle + stall_cycles;
      $display("cycle %0d: pred_ready low for %0d cycles after sample %0d", cycle, stall_cycles, samples_received);
    end
    if (offer_ready && ((rst_n === 1'b0 && reset_edges >= PORT_CLOSE_EDGES)
                        || (rst_n === 1'b1 && reset_edges < PORT_OPEN_EDGES))) begin
      pred_ready = 1'b1;
    end else if (stall_armed) begin
      pred_ready = 1'b1;
    end else if (cycle < stall_end) begin
      pred_ready = 1'b0;
    end else if (burst_left != 0) begin
      if (!burst_ready) begin
        burst_left = port_beats(burst_left);
      end
      pred_ready = 1'b1;
      burst_ready = 1'b1;
    end else if (workload_run) begin
      pred_ready = 1'b1;
    end else begin
      if (ready_phase_left == 0) begin
        choose_ready_profile();
      end else begin
        ready_phase_left = ready_phase_left - 1;
      end
      if (ready_stall_left != 0) begin
        ready_stall_left = ready_stall_left - 1;
        pred_ready = 1'b0;
      end else begin
        pred_ready = $urandom_range(99) < ready_percent;
      end
    end
  end

  // AXI READ SLAVE
  typedef struct packed {
    logic [39:0] address;
    logic [7:0]  length;
    logic [31:0] due;                                  // first cycle its data may return
  } burst_t;

  burst_t       bursts[$];
  int unsigned  burst_beat;
  int unsigned  bursts_accepted;
  int unsigned  beats_requested;                       // sum of the accepted burst lengths
  int unsigned  max_outstanding;
  bit           ar_waiting;
  logic [47:0]  ar_held;
  int unsigned  arready_percent;
  int unsigned  latency_min;
  int unsigned  latency_max;
  int unsigned  rgap_percent;
  int unsigned  axi_phase_left;
  int unsigned  read_stall_end;                        // a READ STALL op returns no beat before this cycle
  logic         slave_arready;
  logic         slave_rvalid;
  logic         next_arready;
  logic         next_rvalid;
  logic         next_rlast;
  logic [1:0]   next_rresp;
  logic [255:0] next_rdata;

  // AXI has one reset for both ends, so the slave's valid and ready fall with rst_n at once.
  assign axi_arready = (slave_arready & (rst_n === 1'b1)) | offer_axi;
  assign axi_rvalid = (slave_rvalid & (rst_n === 1'b1)) | offer_axi;

  function automatic void choose_axi_profile();
    int unsigned pick;

    axi_phase_left = $urandom_range(3000, 300);
    pick = $urandom_range(2);
    arready_percent = pick == 0 ? 100 : (pick == 1 ? 70 : 25);
    pick = $urandom_range(2);
    latency_min = pick == 0 ? 2 : (pick == 1 ? 10 : 60);
    latency_max = pick == 0 ? 12 : (pick == 1 ? 80 : 250);
    pick = $urandom_range(2);
    rgap_percent = pick == 0 ? 0 : (pick == 1 ? 10 : 50);
  endfunction

  task automatic accept_burst();
    burst_t burst;

    if ($isunknown({axi_araddr, axi_arlen})) begin
      fail("AXI burst with unknown address or length");
    end
    if (axi_araddr[4:0] != 5'd0) begin
      fail($sformatf("AXI burst at %h is not 32-byte aligned", axi_araddr));
    end
    if (int'(axi_araddr[11:0]) + (int'(axi_arlen) + 1) * 32 > 4096) begin
      fail($sformatf("AXI burst at %h of %0d beats crosses a 4 KB boundary", axi_araddr, axi_arlen + 1));
    end
    burst.address = axi_araddr;
    burst.length = axi_arlen;
    if (workload_run) begin
      burst.due = cycle + WORKLOAD_AXI_LATENCY;
    end else begin
      burst.due = cycle + $urandom_range(latency_max, latency_min);
    end
    bursts.push_back(burst);
    bursts_accepted = bursts_accepted + 1;
    beats_requested = beats_requested + int'(axi_arlen) + 1;
    if (bursts.size() > max_outstanding) begin
      max_outstanding = bursts.size();
    end
  endtask

  task automatic choose_read_beat();
    logic [39:0]  address;
    logic [257:0] entry;

    // A lookup of a missing key may insert it, so it is guarded by exists().
    address = bursts[0].address + (40'(burst_beat) << 5);
    entry = '0;
    if (memory.exists(address)) begin
      entry = memory[address];
    end
    next_rvalid = 1'b1;
    next_rresp = entry[257:256];
    next_rdata = entry[255:0];
    next_rlast = burst_beat == int'(bursts[0].length);
  endtask

  always begin
    @(clk_sample);
    if (rst_n !== 1'b1) begin
      bursts.delete();
      burst_beat = 0;
      ar_waiting = 1'b0;
      next_arready = 1'b0;
      next_rvalid = 1'b0;
      next_rlast = 1'b0;
      next_rresp = 2'b00;
      next_rdata = '0;
    end else begin
      if (core_released && $isunknown(axi_arvalid)) begin
        fail("axi_arvalid is unknown");
      end

      // address channel
      if (ar_waiting && axi_arvalid !== 1'b1) begin
        fail($sformatf("axi_arvalid fell before the burst at %h was accepted", ar_held[47:8]));
      end else if (ar_waiting && {axi_araddr, axi_arlen} !== ar_held) begin
        fail($sformatf("AXI address or length changed before it was accepted: %h/%h, was %h/%h",
                       axi_araddr, axi_arlen, ar_held[47:8], ar_held[7:0]));
      end
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
        accept_burst();
        ar_waiting = 1'b0;
      end else begin
        ar_waiting = axi_arvalid === 1'b1;
      end
      ar_held = {axi_araddr, axi_arlen};

      // data channel
      next_rvalid = slave_rvalid;
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
        next_rvalid = 1'b0;
        if (burst_beat == int'(bursts[0].length)) begin
          void'(bursts.pop_front());
          burst_beat = 0;
        end else begin
          burst_beat = burst_beat + 1;
        end
      end
      if (!next_rvalid) begin
        if (bursts.size() != 0 && bursts[0].due <= cycle && cycle >= read_stall_end
            && (workload_run || $urandom_range(99) >= rgap_percent)) begin
          choose_read_beat();
        end else begin
          next_rlast = 1'b0;
          next_rresp = 2'b00;
          next_rdata = workload_run ? '0 : junk_256();
        end
      end

      // backpressure for the next cycle
      if (workload_run) begin
        next_arready = 1'b1;
      end else begin
        if (axi_phase_left == 0) begin
          choose_axi_profile();
        end else begin
          axi_phase_left = axi_phase_left - 1;
        end
        next_arready = $urandom_range(99) < arready_percent;
      end
      if (hold_arready) begin
        next_arready = 1'b0;
      end
    end

    @(negedge clk);
    slave_arready = next_arready;
    slave_rvalid = next_rvalid;
    axi_rlast = next_rlast;
    axi_rresp = next_rresp;
    axi_rdata = next_rdata;
  end

  // APB MASTER
  logic [31:0] apb_read_data;                          // last completed access
  logic        apb_error;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data);
    int unsigned waits;
    bit          recovering;

    if (!at_pclk_drive) begin
      @(negedge pclk);
    end
    recovering = pclk_cycle - apb_release_pclk <= APB_RECOVERY;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : 32'd0;

    @(negedge pclk);
    apb_penable = 1'b1;

    waits = 0;
    @(pclk_sample);
    while (apb_pready !== 1'b1 && waits < APB_WAIT_LIMIT) begin
      waits = waits + 1;
      @(pclk_sample);
    end
    if (apb_pready !== 1'b1) begin
      fail($sformatf("APB access to %h got no apb_pready in %0d cycles", address, APB_WAIT_LIMIT));
    end else if (waits != 0 && !recovering) begin
      fail($sformatf("APB access to %h took %0d wait states", address, waits));
    end
    apb_read_data = apb_prdata;
    apb_error = apb_pslverr;

    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    at_pclk_drive = 1'b1;
    at_clk_drive = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input logic error_expected);
    apb_access(1'b1, address, value);
    if (apb_error !== error_expected) begin
      fail($sformatf("APB write to %h: pslverr %b, expected %b", address, apb_error, error_expected));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                          input logic error_expected);
    apb_access(1'b0, address, 32'd0);
    if (apb_error !== error_expected) begin
      fail($sformatf("APB read of %h: pslverr %b, expected %b", address, apb_error, error_expected));
    end
    if ((apb_read_data & mask) !== (value & mask)) begin
      fail($sformatf("APB read of %h: prdata %h, expected %h under mask %h",
                     address, apb_read_data, value, mask));
    end
  endtask

  task automatic apb_poll(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    int unsigned start;

    start = pclk_cycle;
    forever begin
      apb_access(1'b0, address, 32'd0);
      if ((apb_read_data & mask) === (value & mask)) begin
        break;
      end
      if (pclk_cycle - start > POLL_TIMEOUT) begin
        fail($sformatf("poll of %h timed out: prdata %h, waiting for %h under mask %h",
                       address, apb_read_data, value, mask));
        break;
      end
    end
  endtask

  // COMMAND PORT
  task automatic send_command_beat(input int index, input int unsigned idle, input logic last,
                                   input logic [255:0] data);
    int unsigned waited;

    if (!at_clk_drive) begin
      @(negedge clk);
    end
    repeat (idle) @(negedge clk);
    cmd_valid = 1'b1;
    cmd_data = data;
    cmd_last = last;

    waited = 0;
    do begin
      @(clk_sample);
      waited = waited + 1;
    end while (cmd_ready !== 1'b1 && waited < COMMAND_TIMEOUT);
    if (cmd_ready !== 1'b1) begin
      fail($sformatf("command %0d beat not accepted in %0d cycles", index, COMMAND_TIMEOUT));
    end

    if (index > highest_sent_command) begin
      highest_sent_command = index;
    end
    if (last) begin
      last_complete_command = index;
      commands_sent = commands_sent + 1;
    end

    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_data = workload_run ? '0 : junk_256();
    cmd_last = workload_run ? 1'b0 : 1'($urandom_range(1));
    at_clk_drive = 1'b1;
    at_pclk_drive = 1'b0;
  endtask

  // RESETS
  // With both resets low, the one whose port the next op uses is released last,
  // at a falling edge of its own clock, so that the op starts in its first cycle.
  task automatic release_resets(input bit with_apb, input bit apb_next);
    if (with_apb && apb_next) begin
      set_rst_n(1'b1);
      @(negedge pclk);
      set_presetn(1'b1);
      apb_release_pclk = pclk_cycle;
      at_pclk_drive = 1'b1;
      at_clk_drive = 1'b0;
    end else begin
      if (with_apb) begin
        set_presetn(1'b1);
        apb_release_pclk = pclk_cycle;
      end
      set_rst_n(1'b1);
      at_clk_drive = 1'b1;
      at_pclk_drive = 1'b0;
    end
  endtask

  task automatic core_reset(input int unsigned length, input bit with_apb, input bit apb_next);
    int unsigned clk_cycles;

    clk_cycles = length < RESET_CLK_CYCLES ? RESET_CLK_CYCLES : length;
    if (!at_clk_drive) begin
      @(negedge clk);
    end
    drop_through_command = highest_sent_command;
    set_rst_n(1'b0);
    core_resets = core_resets + 1;
    if (with_apb) begin
      set_presetn(1'b0);
      apb_resets = apb_resets + 1;
      $display("cycle %0d: core and register file reset, commands up to %0d dropped", cycle, drop_through_command);
    end else begin
      $display("cycle %0d: core reset, commands up to %0d dropped", cycle, drop_through_command);
    end

    // One extra pclk edge makes the low time more than four whole periods.
    // Counted in sequence, because a fork here breaks Verilator's split output.
    start_pclk = pclk_cycle;
    repeat (clk_cycles) @(negedge clk);
    while (pclk_cycle - start_pclk < RESET_CORE_PCLK_CYCLES + 1) begin
      @(negedge clk);
    end
    @(negedge clk);
    release_resets(with_apb, apb_next);
  endtask

  // MID-TRAFFIC RESET BETWEEN EDGES
  // rst_n falls at a fraction (in 256ths) of the clk period after a rising edge,
  // once a beat is at the prediction port with commands queued behind it, and
  // rises at another fraction. The fractions avoid the edges and sample points.
  int unsigned mid_resets;
  int unsigned mid_resets_ready;                       // cmd_ready was high at the fall

  function automatic int commands_behind();
    if (expect_next >= expected.size()) begin
      return 0;
    end
    return last_complete_command - int'(expected[expect_next].command);
  endfunction

  task automatic wait_fraction(input int unsigned fraction);
    @(clk_sample);
    #(sample_lead_ns + (clk_high_ns + clk_low_ns) * fraction / 256.0);
  endtask

  task automatic core_reset_between_edges(input int unsigned length, input int unsigned fall_fraction,
                                          input int unsigned rise_fraction);
    int unsigned clk_cycles;
    int unsigned waited;
    logic        ready_at_fall;
    int          behind;

    clk_cycles = length < RESET_CLK_CYCLES ? RESET_CLK_CYCLES : length;
    waited = 0;
    do begin
      wait_fraction(fall_fraction);
      waited = waited + 1;
    end while (!(pred_valid === 1'b1 && commands_behind() >= COMMANDS_BEHIND) && waited < TRAFFIC_TIMEOUT);
    if (pred_valid !== 1'b1 || commands_behind() < COMMANDS_BEHIND) begin
      fail($sformatf("no beat at the prediction port with %0d commands behind it in %0d cycles",
                     COMMANDS_BEHIND, TRAFFIC_TIMEOUT));
    end

    drop_through_command = highest_sent_command;
    ready_at_fall = cmd_ready;
    behind = commands_behind();
    set_rst_n(1'b0);
    core_resets = core_resets + 1;
    mid_resets = mid_resets + 1;
    if (ready_at_fall === 1'b1) begin
      mid_resets_ready = mid_resets_ready + 1;
    end
    $display("cycle %0d: core reset at %0d/256 of the clk period, pred_valid 1, cmd_ready %b, %0d commands behind, commands up to %0d dropped",
             cycle, fall_fraction, ready_at_fall, behind, drop_through_command);

    start_pclk = pclk_cycle;
    repeat (clk_cycles) @(negedge clk);
    while (pclk_cycle - start_pclk < RESET_CORE_PCLK_CYCLES + 1) begin
      @(negedge clk);
    end
    $display("cycle %0d: after rst_n fell, cmd_ready fell on clk edge %0d and pred_valid on clk edge %0d (0: low at the fall)",
             cycle, ready_fall_edge, valid_fall_edge);

    if (rise_fraction == 0) begin
      fail("a reset between edges needs a nonzero rise fraction");
    end
    wait_fraction(rise_fraction);
    report_rise = 1'b1;
    set_rst_n(1'b1);
    $display("cycle %0d: rst_n rises at %0d/256 of the clk period", cycle, rise_fraction);
    at_clk_drive = 1'b0;
    at_pclk_drive = 1'b0;
  endtask

  task automatic apb_reset(input int unsigned length);
    int unsigned pclk_cycles;

    pclk_cycles = length < RESET_PCLK_CYCLES ? RESET_PCLK_CYCLES : length;
    if (!at_pclk_drive) begin
      @(negedge pclk);
    end
    set_presetn(1'b0);
    apb_resets = apb_resets + 1;
    $display("cycle %0d: register file reset", cycle);
    start_clk = cycle;
    repeat (pclk_cycles) @(negedge pclk);
    while (cycle - start_clk < RESET_CLK_CYCLES + 1) begin
      @(negedge pclk);
    end
    @(negedge pclk);
    set_presetn(1'b1);
    apb_release_pclk = pclk_cycle;
    at_pclk_drive = 1'b1;
    at_clk_drive = 1'b0;
  endtask

  // TEST MODE RELEASE
  // test_mode changes one cycle after rst_n falls. The hold is that of
  // core_reset, and the count is of clk edges from the release to the first
  // sample point with cmd_ready high.
  task automatic time_core_release(input logic mode, output int unsigned edges);
    @(negedge clk);
    drop_through_command = highest_sent_command;
    set_rst_n(1'b0);
    core_resets = core_resets + 1;
    start_pclk = pclk_cycle;
    $display("cycle %0d: core reset, test_mode %b", cycle, mode);
    @(negedge clk);
    test_mode = mode;

    repeat (RESET_CLK_CYCLES - 1) @(negedge clk);
    while (pclk_cycle - start_pclk < RESET_CORE_PCLK_CYCLES + 1) begin
      @(negedge clk);
    end
    @(negedge clk);
    set_rst_n(1'b1);

    edges = 0;
    @(clk_sample);
    while (cmd_ready !== 1'b1 && edges < RELEASE_TIMEOUT) begin
      edges = edges + 1;
      @(clk_sample);
    end
    if (cmd_ready !== 1'b1) begin
      fail($sformatf("cmd_ready not high %0d cycles after rst_n rose with test_mode %b", RELEASE_TIMEOUT, mode));
    end
    at_clk_drive = 1'b0;
    at_pclk_drive = 1'b0;
  endtask

  task automatic check_test_mode_release();
    int unsigned functional_edges;
    int unsigned test_edges;
    int unsigned restored_edges;

    time_core_release(1'b0, functional_edges);
    time_core_release(1'b1, test_edges);
    $display("rst_n release to cmd_ready: %0d clk cycles in functional mode, %0d in test mode",
             functional_edges, test_edges);
    if (test_edges + BYPASS_GAIN > functional_edges) begin
      fail($sformatf("test_mode gains less than %0d cycles at the core release: %0d cycles, functional %0d",
                     BYPASS_GAIN, test_edges, functional_edges));
    end

    // test_mode drops only once the synchronizer holds the released rst_n,
    // because the switch would otherwise reassert the core reset.
    repeat (functional_edges) @(negedge clk);
    test_mode = 1'b0;
    time_core_release(1'b0, restored_edges);
    if (restored_edges != functional_edges) begin
      fail($sformatf("after test mode the core leaves reset in %0d cycles, before in %0d",
                     restored_edges, functional_edges));
    end
  endtask

  // The register file's release is timed alike on pclk, from the release to
  // the first sample point with apb_pready high. A read of a register that the
  // reset clears is presented from the release, so the count ends at an
  // access that completes. The register is written first, so that the read
  // also shows that the reset reached it.
  task automatic time_apb_release(input logic mode, output int unsigned edges);
    apb_write(CLEARED_REGISTER, CLEARED_FILL, 1'b0);
    set_presetn(1'b0);
    apb_resets = apb_resets + 1;
    start_clk = cycle;
    $display("cycle %0d: register file reset, test_mode %b", cycle, mode);
    @(negedge pclk);
    test_mode = mode;

    repeat (RESET_PCLK_CYCLES - 1) @(negedge pclk);
    while (cycle - start_clk < RESET_CLK_CYCLES + 1) begin
      @(negedge pclk);
    end
    @(negedge pclk);
    set_presetn(1'b1);
    apb_release_pclk = pclk_cycle;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = CLEARED_REGISTER;
    apb_pwdata = 32'd0;

    edges = 0;
    @(pclk_sample);
    while (apb_pready !== 1'b1 && edges < RELEASE_TIMEOUT) begin
      edges = edges + 1;
      @(negedge pclk);
      apb_penable = 1'b1;
      @(pclk_sample);
    end
    if (apb_penable !== 1'b1) begin
      @(negedge pclk);
      apb_penable = 1'b1;
      @(pclk_sample);
    end
    if (apb_pready !== 1'b1) begin
      fail($sformatf("apb_pready not high %0d pclk cycles after presetn rose with test_mode %b", RELEASE_TIMEOUT, mode));
    end else if (apb_pslverr !== 1'b0 || apb_prdata !== 32'd0) begin
      fail($sformatf("read of %h after a register file reset: prdata %h, pslverr %b, expected 0",
                     CLEARED_REGISTER, apb_prdata, apb_pslverr));
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    at_pclk_drive = 1'b1;
    at_clk_drive = 1'b0;
  endtask

  task automatic check_test_mode_apb_release();
    int unsigned functional_edges;
    int unsigned test_edges;
    int unsigned restored_edges;

    time_apb_release(1'b0, functional_edges);
    time_apb_release(1'b1, test_edges);
    $display("presetn release to apb_pready: %0d pclk cycles in functional mode, %0d in test mode",
             functional_edges, test_edges);
    if (test_edges + BYPASS_GAIN > functional_edges) begin
      fail($sformatf("test_mode gains less than %0d cycles at the register file release: %0d cycles, functional %0d",
                     BYPASS_GAIN, test_edges, functional_edges));
    end

    repeat (functional_edges) @(negedge pclk);
    test_mode = 1'b0;
    time_apb_release(1'b0, restored_edges);
    if (restored_edges != functional_edges) begin
      fail($sformatf("after test mode the register file leaves reset in %0d cycles, before in %0d",
                     restored_edges, functional_edges));
    end
  endtask

  // PORT GATES IN RESET
  // A core reset falls while a beat waits at the prediction port, a burst
  // waits on axi_arready and cmd_ready is high, so that each port would show a
  // transfer if its gate let one through. axi_arready and axi_rvalid are
  // offered from the fall, cmd_valid and pred_ready from the edge that closes
  // the command and prediction ports, all of them until the edge on which the
  // leaves leave reset. The monitors above judge the ports. The case's last
  // command is sent twice for it, on the configuration still active.
  task automatic send_command_again(input int index);
    bit sent;

    sent = 1'b0;
    foreach (ops[i]) begin
      if (ops[i][319:312] == OP_COMMAND && int'(ops[i][311:296]) == index) begin
        send_command_beat(index, 0, ops[i][256], ops[i][255:0]);
        sent = 1'b1;
      end
    end
    if (!sent) begin
      fail($sformatf("case %s has no command %0d to send again", test_name, index));
    end
  endtask

  task automatic check_core_gates();
    int          command;
    int unsigned first;
    int unsigned count;
    int unsigned waited;

    if (expected.size() == 0) begin
      fail("the port gate check has no command to send");
      return;
    end
    command = int'(expected[expected.size() - 1].command);
    count = expected.size();
    first = count;
    while (first > 0 && int'(expected[first - 1].command) == command) begin
      first = first - 1;
    end
    for (int unsigned i = first; i < count; i++) begin
      expected.push_back(expected[i]);
      expected_position.push_back(expected_position[i]);
    end

    // a beat waiting, then a burst waiting
    stall_end = cycle + 4 * GATE_TIMEOUT;
    burst_left = 0;
    send_command_again(command);
    waited = 0;
    while (pred_valid !== 1'b1 && waited < GATE_TIMEOUT) begin
      @(clk_sample);
      waited = waited + 1;
    end
    hold_arready = 1'b1;
    send_command_again(command);
    waited = 0;
    do begin
      @(clk_sample);
      waited = waited + 1;
    end while (!(pred_valid === 1'b1 && axi_arvalid === 1'b1 && cmd_ready === 1'b1) && waited < GATE_TIMEOUT);
    if (pred_valid !== 1'b1 || axi_arvalid !== 1'b1 || cmd_ready !== 1'b1) begin
      fail($sformatf("no beat and burst waiting with cmd_ready high in %0d cycles: pred_valid %b, axi_arvalid %b, cmd_ready %b",
                     GATE_TIMEOUT, pred_valid, axi_arvalid, cmd_ready));
    end

    @(negedge clk);
    drop_through_command = highest_sent_command;
    set_rst_n(1'b0);
    offer_axi = 1'b1;
    offer_ready = 1'b1;
    core_resets = core_resets + 1;
    start_pclk = pclk_cycle;
    $display("cycle %0d: core reset with a beat and a burst waiting and cmd_ready high, transfers offered until the leaves leave reset",
             cycle);

    repeat (PORT_CLOSE_EDGES) @(negedge clk);
    cmd_valid = 1'b1;
    cmd_last = 1'b1;
    cmd_data = junk_256();
    @(clk_sample);
    if (cmd_valid !== 1'b1 || pred_ready !== 1'b1 || axi_arready !== 1'b1 || axi_rvalid !== 1'b1) begin
      fail($sformatf("transfers not offered before clk edge %0d after rst_n fell: cmd_valid %b, pred_ready %b, axi_arready %b, axi_rvalid %b",
                     reset_edges + 1, cmd_valid, pred_ready, axi_arready, axi_rvalid));
    end

    repeat (RESET_CLK_CYCLES - PORT_CLOSE_EDGES) @(negedge clk);
    while (pclk_cycle - start_pclk < RESET_CORE_PCLK_CYCLES + 1) begin
      @(negedge clk);
    end
    @(negedge clk);
    set_rst_n(1'b1);
    repeat (PORT_OPEN_EDGES) @(negedge clk);
    cmd_valid = 1'b0;
    cmd_last = 1'b0;
    cmd_data = junk_256();
    offer_axi = 1'b0;
    offer_ready = 1'b0;
    hold_arready = 1'b0;
    stall_end = cycle;
    at_clk_drive = 1'b1;
    at_pclk_drive = 1'b0;
  endtask

  // The register file's reset falls in the access phase of a read, which
  // stays on the bus until the edge on which the register file leaves reset.
  task automatic check_apb_gate();
    if (!at_pclk_drive) begin
      @(negedge pclk);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = CLEARED_REGISTER;
    apb_pwdata = 32'd0;
    @(negedge pclk);
    apb_penable = 1'b1;
    set_presetn(1'b0);
    apb_resets = apb_resets + 1;
    start_clk = cycle;
    $display("cycle %0d: register file reset in the access phase of a read, held until the register file leaves reset",
             cycle);

    repeat (RESET_PCLK_CYCLES) @(negedge pclk);
    while (cycle - start_clk < RESET_CLK_CYCLES + 1) begin
      @(negedge pclk);
    end
    @(negedge pclk);
    set_presetn(1'b1);
    apb_release_pclk = pclk_cycle;
    repeat (APB_OPEN_EDGES) @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    at_pclk_drive = 1'b1;
    at_clk_drive = 1'b0;
  endtask

  function automatic bit is_apb_op(input logic [7:0] op);
    return op == OP_APB_WRITE || op == OP_APB_READ || op == OP_POLL;
  endfunction

  // DRAIN
  function automatic bit drained(input int through_command);
    return expect_next >= expected.size() || int'(expected[expect_next].command) > through_command;
  endfunction

  task automatic drain(input int unsigned timeout);
    int unsigned limit;
    int unsigned waited;

    limit = timeout == 0 ? DRAIN_TIMEOUT : timeout;
    waited = 0;
    while (!drained(last_complete_command) && waited < limit) begin
      @(clk_sample);
      waited = waited + 1;
      at_clk_drive = 1'b0;
      at_pclk_drive = 1'b0;
    end
    if (!drained(last_complete_command)) begin
      fail($sformatf("drain timed out after %0d cycles waiting on command %0d beat %0d",
                     limit, expected[expect_next].command, expected_position[expect_next]));
    end
  endtask

  // RUN LIMITS FROM THE CASE
  int unsigned cycle_limit;                            // 0 when the case sets none
  int unsigned read_beat_limit;
  int unsigned finish_cycle;                           // the last expected beat has arrived

  // COVERAGE TARGETS
  // The probes that count against these targets read signals inside the
  // design, so they sit in a module of their own (tb/bittern_mc_probes.sv)
  // that our simulation binds in. Sign-off builds this file alone, also on
  // flat netlists, and the targets are then not checked.
  /* verilator lint_off UNUSEDSIGNAL */
  int unsigned live_target;                            // 0 when the case sets none
  int unsigned hold_target;
  /* verilator lint_on UNUSEDSIGNAL */

  // THROUGHPUT WINDOW
  bit          figure_open;
  bit          figure_done;
  int unsigned figure_start_cycle;
  int unsigned figure_start_samples;
  int unsigned figure_cycles;
  int unsigned figure_samples;

  // OPS
  // Fields of an op word: op [319:312], argument [311:256], data [255:0].
  task automatic run_op(input int i, output bit ended);
    ended = 1'b0;
    case (ops[i][319:312])
      OP_COMMAND: send_command_beat(int'(ops[i][311:296]), int'(ops[i][287:272]), ops[i][256], ops[i][255:0]);
      OP_APB_WRITE: apb_write(ops[i][267:256], ops[i][31:0], ops[i][268]);
      OP_APB_READ: apb_read(ops[i][267:256], ops[i][31:0], ops[i][63:32], ops[i][268]);
      OP_WAIT: begin
        if (ops[i][287:256] != 32'd0) begin
          repeat (int'(ops[i][287:256])) @(negedge clk);
          at_clk_drive = 1'b1;
          at_pclk_drive = 1'b0;
        end
      end
      OP_DRAIN: drain(int'(ops[i][287:256]));
      OP_CORE_RESET: begin
        if (ops[i][287:280] != 8'd0) begin
          core_reset_between_edges(int'(ops[i][271:256]), int'(ops[i][287:280]), int'(ops[i][295:288]));
        end else begin
          core_reset(int'(ops[i][271:256]), ops[i][272], i + 1 < ops.size() && is_apb_op(ops[i + 1][319:312]));
        end
      end
      OP_APB_RESET: apb_reset(int'(ops[i][271:256]));
      OP_POLL: apb_poll(ops[i][267:256], ops[i][31:0], ops[i][63:32]);
      OP_FIGURE_START: begin
        figure_open = 1'b1;
        figure_start_cycle = cycle;
        figure_start_samples = samples_received;
      end
      OP_FIGURE_STOP: begin
        if (!figure_open) begin
          fail("FIGURE STOP without FIGURE START");
        end
        figure_open = 1'b0;
        figure_done = 1'b1;
        figure_cycles = figure_cycles + (cycle - figure_start_cycle);
        figure_samples = figure_samples + (samples_received - figure_start_samples);
      end
      OP_STALL: begin
        stall_armed = ops[i][31:0] != 32'd0;
        stall_samples = samples_received + int'(ops[i][31:0]);
        stall_cycles = int'(ops[i][287:256]);
        stall_end = stall_armed ? cycle : cycle + stall_cycles;
        burst_left = int'(ops[i][303:288]);
        burst_ready = 1'b0;
      end
      OP_LIMITS: begin
        cycle_limit = int'(ops[i][287:256]) * CYCLE_SCALE;
        read_beat_limit = int'(ops[i][31:0]);
      end
      OP_READ_STALL: begin
        read_stall_end = cycle + int'(ops[i][287:256]);
      end
      OP_COVER: begin
        live_target = int'(ops[i][15:0]);
        hold_target = int'(ops[i][63:32]);
      end
      OP_END: ended = 1'b1;
      default: fail($sformatf("unknown op %h at stimulus line %0d", ops[i][319:312], i + 1));
    endcase
  endtask

  // CASES
  // A run plays one case, or two in turn when +then names the second. Both
  // resets are then asserted between them for as long as at time zero, and
  // the bench forgets the first case while they are low, so that the second
  // meets the design and the bench as in a run of its own. Only the random
  // timing goes on from the first case.
  string       next_test;                              // from +then, empty for one case
  int unsigned case_start_cycle;                       // cycle 0 of the case's own run
  int unsigned case_start_beats;                       // beats_requested at that cycle
  int unsigned case_read_beats;                        // AXI read beats of the case's own ops
  event        case_change;                            // the probes report on the case before

  function automatic void select_case(input string name);
    test_name = name;
    workload_run = test_name == "workload";
    ring_run = test_name == "ring";
    $display("test %s, clk period %0.4f ns", test_name, clk_period_ns);
  endfunction

  function automatic void forget_case();
    ops.delete();
    expected.delete();
    expected_position.delete();
    command_beats.delete();
    memory.delete();
    expect_next = 0;
    expect_part = 0;
    hold_pending = 1'b0;
    highest_sent_command = -1;
    last_complete_command = -1;
    drop_through_command = -1;
    stall_end = 0;
    burst_left = 0;
    burst_ready = 1'b0;
    stall_armed = 1'b0;
    read_stall_end = 0;
    cycle_limit = 0;
    read_beat_limit = 0;
    finish_cycle = 0;
    live_target = 0;
    hold_target = 0;
    mid_resets = 0;
    mid_resets_ready = 0;
  endfunction

  task automatic start_next_case(input string name);
    if (!at_clk_drive) begin
      @(negedge clk);
    end
    drop_through_command = highest_sent_command;
    set_rst_n(1'b0);
    set_presetn(1'b0);
    core_resets = core_resets + 1;
    apb_resets = apb_resets + 1;
    case_start_cycle = cycle;
    case_start_beats = beats_requested;
    -> case_change;
    $display("cycle %0d: core and register file reset before the next case", cycle);

    // The probes take the targets of the case before at the fall, so the next
    // case is loaded only at the end of the reset.
    start_clk = cycle;
    start_pclk = pclk_cycle;
    while (cycle - start_clk < RESET_CLK_CYCLES || pclk_cycle - start_pclk < RESET_CORE_PCLK_CYCLES + 1) begin
      @(negedge clk);
    end
    forget_case();
    select_case(name);
    load_case();
    @(negedge clk);
    release_resets(1'b1, ops.size() != 0 && is_apb_op(ops[0][319:312]));
  endtask

  task automatic play_case();
    bit          ended;
    int unsigned waited;

    foreach (ops[i]) begin
      run_op(i, ended);
      if (ended) begin
        break;
      end
    end

    // every expected beat, then a quiet spell
    waited = 0;
    while (expect_next < expected.size() && waited < END_TIMEOUT) begin
      @(clk_sample);
      waited = waited + 1;
    end
    if (expect_next < expected.size()) begin
      fail($sformatf("%0d expected beats never arrived, the first of command %0d beat %0d",
                     expected.size() - expect_next, expected[expect_next].command,
                     expected_position[expect_next]));
    end
    finish_cycle = cycle;
    repeat (END_QUIET_CYCLES) @(clk_sample);
    case_read_beats = beats_requested - case_start_beats;

    // stalls that never started
    if (stall_armed) begin
      fail($sformatf("a stall op still waits for %0d samples at the end of the case",
                     stall_samples - samples_received));
      stall_armed = 1'b0;
    end

    // port gates and test mode release
    if (test_name == "resets") begin
      check_core_gates();
      check_apb_gate();
      check_test_mode_release();
      check_test_mode_apb_release();
    end

    if (mid_resets != 0) begin
      $display("resets between clk edges %0d, with cmd_ready high %0d", mid_resets, mid_resets_ready);
    end

    // limits
    if (cycle_limit != 0 && finish_cycle - case_start_cycle > cycle_limit) begin
      fail($sformatf("the last beat arrived at cycle %0d of the case, the limit is %0d",
                     finish_cycle - case_start_cycle, cycle_limit));
    end
    if (read_beat_limit != 0 && case_read_beats > read_beat_limit) begin
      fail($sformatf("%0d AXI read beats requested, the limit is %0d", case_read_beats, read_beat_limit));
    end
    if (cycle_limit != 0 || read_beat_limit != 0) begin
      $display("limits: last beat at cycle %0d of %0d, AXI read beats %0d of %0d",
               finish_cycle - case_start_cycle, cycle_limit, case_read_beats, read_beat_limit);
    end

    // resets between edges
    if (mid_resets != 0 && mid_resets_ready == 0) begin
      fail($sformatf("cmd_ready was low at every one of the %0d resets between edges", mid_resets));
    end
  endtask

  // STIMULUS
  initial begin
    int          seed;

    error_count = 0;
    outputs_judged = 1'b0;
    apb_outputs_judged = 1'b0;
    core_released = 1'b0;
    apb_release_pclk = 0;
    apb_read_data = '0;
    apb_error = 1'b0;
    highest_sent_command = -1;
    last_complete_command = -1;
    drop_through_command = -1;
    commands_sent = 0;
    core_resets = 0;
    apb_resets = 0;
    at_clk_drive = 1'b0;
    at_pclk_drive = 1'b0;
    expect_next = 0;
    expect_part = 0;
    beats_received = 0;
    samples_received = 0;
    beats_dropped = 0;
    hold_pending = 1'b0;
    hold_beat = '0;
    ready_percent = 100;
    ready_phase_left = 0;
    ready_stall_left = 0;
    burst_beat = 0;
    bursts_accepted = 0;
    beats_requested = 0;
    stall_end = 0;
    burst_left = 0;
    burst_ready = 1'b0;
    stall_armed = 1'b0;
    stall_samples = 0;
    stall_cycles = 0;
    cycle_limit = 0;
    read_beat_limit = 0;
    finish_cycle = 0;
    max_outstanding = 0;
    ar_waiting = 1'b0;
    ar_held = '0;
    arready_percent = 100;
    latency_min = 2;
    latency_max = 12;
    rgap_percent = 0;
    axi_phase_left = 0;
    read_stall_end = 0;
    figure_open = 1'b0;
    figure_done = 1'b0;
    figure_start_cycle = 0;
    figure_start_samples = 0;
    figure_cycles = 0;
    figure_samples = 0;
    live_target = 0;
    hold_target = 0;
    mid_resets = 0;
    mid_resets_ready = 0;
    report_rise = 1'b0;
    ready_fall_edge = 0;
    valid_fall_edge = 0;
    case_start_cycle = 0;
    case_start_beats = 0;
    case_read_beats = 0;
    offer_ready = 1'b0;
    offer_axi = 1'b0;
    hold_arready = 1'b0;

    // resets asserted from time zero
    set_rst_n(1'b0);
    set_presetn(1'b0);
    cmd_valid = 1'b0;
    cmd_last = 1'b0;
    cmd_data = '0;
    pred_ready = 1'b0;
    slave_arready = 1'b0;
    slave_rvalid = 1'b0;
    axi_rlast = 1'b0;
    axi_rresp = 2'b00;
    axi_rdata = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // plusargs
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      fail("no +test=NAME given");
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("then=%s", next_test)) begin
      next_test = "";
    end
    max_cycles = DEFAULT_MAX_CYCLES;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    select_case(test_name);
    load_case();

    // initial reset
    start_clk = cycle;
    start_pclk = pclk_cycle;
    while (cycle - start_clk < RESET_CLK_CYCLES || pclk_cycle - start_pclk < RESET_CORE_PCLK_CYCLES + 1) begin
      @(negedge clk);
      if (cycle - start_clk >= RESET_SETTLE_CYCLES) begin
        outputs_judged = 1'b1;
      end
      if (pclk_cycle - start_pclk >= 2) begin
        apb_outputs_judged = 1'b1;
      end
    end
    @(negedge clk);
    core_released = 1'b1;
    release_resets(1'b1, ops.size() != 0 && is_apb_op(ops[0][319:312]));

    play_case();
    if (next_test != "") begin
      start_next_case(next_test);
      play_case();
    end

    $display("cycles %0d, commands %0d, beats %0d, samples %0d, beats dropped by reset %0d",
             cycle, commands_sent, beats_received, samples_received, beats_dropped);
    $display("core resets %0d, register file resets %0d, AXI bursts %0d of %0d beats, most outstanding %0d",
             core_resets, apb_resets, bursts_accepted, beats_requested, max_outstanding);
    if (figure_done && figure_cycles != 0) begin
      $display("FIGURE samples_per_kcycle %0d", (longint'(figure_samples) * 1000) / longint'(figure_cycles));
    end
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

  // WATCHDOG
  always @(clk_sample) begin
    if (cycle >= max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      $finish;
    end
  end

endmodule
