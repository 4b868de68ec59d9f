`timescale 1ns/1ps

module bittern_mc_scan_tb;

  localparam int CHAINS = 17;
  localparam int CLK_CHAINS = 16;
  localparam realtime HALF_PERIOD = 5.0;              // both clocks at 10 ns
  localparam int unsigned FLUSH_MARGIN = 16;          // zeros beyond the longest chain
  localparam int unsigned REPORT_LIMIT = 5;           // failing bits printed per chain
  localparam string DEFAULT_PARAMETERS = "build/scan/netlist/chains.hex";

  // CLOCKS
  // Chains 0 to 15 shift on clk and chain 16 on pclk, on the same edges.
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  int unsigned cycle = 0;

  always begin
    #(HALF_PERIOD);
    clk = 1'b1;
    pclk = 1'b1;
    cycle = cycle + 1;
    #(HALF_PERIOD);
    clk = 1'b0;
    pclk = 1'b0;
  end

  // DESIGN
  // Test mode takes the reset pins past the synchronizers to the reset
  // leaves, which are scan flops themselves, so the held resets act only in
  // capture.
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;

  wire          cmd_ready;
  wire          pred_valid;
  wire          pred_last;
  wire  [3:0]   pred_strb;
  wire  [63:0]  pred_data;
  wire  [39:0]  axi_araddr;
  wire  [7:0]   axi_arlen;
  wire          axi_arvalid;
  wire          axi_rready;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  bittern_mc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .cmd_valid   (1'b0),
    .cmd_ready   (cmd_ready),
    .cmd_last    (1'b0),
    .cmd_data    (256'd0),
    .pred_valid  (pred_valid),
    .pred_ready  (1'b0),
    .pred_last   (pred_last),
    .pred_strb   (pred_strb),
    .pred_data   (pred_data),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b0),
    .axi_rdata   (256'd0),
    .axi_rresp   (2'b00),
    .axi_rlast   (1'b0),
    .axi_rvalid  (1'b0),
    .axi_rready  (axi_rready),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHAINS OF THE NETLIST
  logic [31:0] words [0:3*CHAINS];
  int unsigned length [CHAINS];
  bit          parity [CHAINS];
  int unsigned clock [CHAINS];
  int unsigned netlist_flops;
  int unsigned longest;
  int unsigned window;
  int unsigned failures = 0;

  // PATTERNS
  // Each chain gets zeros until it is flushed, a single one as a marker, its
  // pattern, the complement of the pattern and zeros again.
  bit          pattern [CHAINS][$];
  logic [31:0] seed;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit stream(int chain, int unsigned index);
    if (index < window) return 1'b0;
    if (index == window) return 1'b1;
    index -= window + 1;
    if (index < length[chain]) return pattern[chain][index];
    index -= length[chain];
    if (index < length[chain]) return !pattern[chain][index];
    return 1'b0;
  endfunction

  function automatic string describe(int chain, int unsigned index);
    if (index < window) return $sformatf("flush bit %0d", index);
    if (index == window) return "the marker";
    index -= window + 1;
    if (index < length[chain])
      return $sformatf("bit %0d of the pattern (flop %0d from scan_in)", index, length[chain] - 1 - index);
    index -= length[chain];
    if (index < length[chain])
      return $sformatf("bit %0d of the complement (flop %0d from scan_in)", index, length[chain] - 1 - index);
    return $sformatf("trailing bit %0d", index - length[chain]);
  endfunction

  function automatic string clock_name(int unsigned code);
    case (code)
      0: return "clk";
      1: return "pclk";
      2: return "mixed clocks";
      default: return "no clock";
    endcase
  endfunction

  // CHECKS
  int unsigned wrong [CHAINS];
  int unsigned checked [CHAINS];
  int          measured [CHAINS];

  task automatic fail(string message);
    failures++;
    $display("SCAN FAIL %s", message);
  endtask

  task automatic observe(int chain, int unsigned now);
    logic value;
    logic expected;
    logic flushed;

    value = scan_out[chain];
    flushed = parity[chain];

    // Length by the marker
    if (now == window && value !== flushed) begin
      measured[chain] = 0;
      fail($sformatf("chain %0d: scan_out[%0d] = %b after %0d cycles of zeros, expected %b",
                     chain, chain, value, window, flushed));
    end
    if (now > window && measured[chain] < 0 && value !== flushed) begin
      if (value === !flushed) begin
        measured[chain] = now - window;
        if (measured[chain] != int'(length[chain]))
          fail($sformatf("chain %0d: the marker came out after %0d cycles, the netlist has %0d flops in the chain",
                         chain, measured[chain], length[chain]));
      end else begin
        measured[chain] = 0;
        fail($sformatf("chain %0d: scan_out[%0d] = %b %0d cycles after the marker went in",
                       chain, chain, value, now - window));
      end
    end

    // Bits after exactly the chain length
    if (now < length[chain]) return;
    expected = stream(chain, now - length[chain]) ^ parity[chain];
    checked[chain]++;
    if (value !== expected) begin
      wrong[chain]++;
      if (wrong[chain] <= REPORT_LIMIT)
        fail($sformatf("chain %0d, %s: scan_out[%0d] = %b, expected %b, cycle %0d",
                       chain, describe(chain, now - length[chain]), chain, value, expected, now));
      else
        failures++;
    end
  endtask

  // RUN
  initial begin
    string       parameters;
    int unsigned total;
    logic [31:0] state;

    if (!$value$plusargs("params=%s", parameters)) parameters = DEFAULT_PARAMETERS;
    for (int i = 0; i <= 3 * CHAINS; i++) words[i] = 'x;
    $readmemh(parameters, words);
    for (int i = 0; i <= 3 * CHAINS; i++)
      if ($isunknown(words[i])) begin
        $display("SCAN FAIL cannot read word %0d of %s", i, parameters);
        $fatal(1, "no chain parameters");
      end

    total = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = words[3 * chain];
      parity[chain] = words[3 * chain + 1][0];
      clock[chain] = words[3 * chain + 2];
      total += length[chain];
      if (length[chain] > longest) longest = length[chain];
      measured[chain] = -1;
    end
    netlist_flops = words[3 * CHAINS];
    window = longest + FLUSH_MARGIN;
    $display("chain parameters from %s: %0d chains, %0d flops in them, %0d scan flops in the netlist",
             parameters, CHAINS, total, netlist_flops);

    // Structure
    if (total != netlist_flops)
      fail($sformatf("total: the chains hold %0d flops, the netlist has %0d scan flops", total, netlist_flops));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) fail($sformatf("chain %0d has no flops", chain));
      if (clock[chain] != ((chain < CLK_CHAINS) ? 0 : 1))
        fail($sformatf("chain %0d is on %s, expected %s", chain, clock_name(clock[chain]),
                       clock_name((chain < CLK_CHAINS) ? 0 : 1)));
    end

    // Patterns
    seed = $urandom;
    $display("pattern seed %08h", seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = seed ^ (32'h9E37_79B9 * (chain + 1));
      if (state == 0) state = 32'h1;
      for (int unsigned bit_index = 0; bit_index < length[chain]; bit_index++) begin
        state = xorshift(state);
        pattern[chain].push_back(state[31]);
      end
    end

    // Shift
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream(chain, 0);
    while (cycle < window + 3 * longest) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) observe(chain, cycle);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream(chain, cycle);
    end

    // Summary
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] < 0 && length[chain] > 0)
        fail($sformatf("chain %0d: the marker did not come out in %0d cycles", chain, cycle - window));
      $display("chain %2d  length %4d  measured %4s  parity %0d  wrong %0d of %0d bits  %s", chain, length[chain],
               (measured[chain] > 0) ? $sformatf("%0d", measured[chain]) : "none", parity[chain], wrong[chain],
               checked[chain], clock_name(clock[chain]));
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d scan flops, %0d cycles", CHAINS, total, cycle);
      $finish;
    end
    $display("SCAN FAIL: %0d failed checks", failures);
    $fatal(1, "scan shift failed");
  end

endmodule
