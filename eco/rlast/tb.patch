--- a/tb/bittern_mc_tb.sv
+++ b/tb/bittern_mc_tb.sv
@@ -60,6 +60,17 @@
   // AXI SLAVE
   localparam int unsigned WORKLOAD_AXI_LATENCY = 16;
 
+  // LAST-BEAT FAULTS
+  localparam string       RLAST_CASE = "basic";
+  localparam logic [11:0] CTRL_ADDRESS = 12'h000;
+  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
+  localparam logic [31:0] CTRL_ERR_CLEAR = 32'h0000_0002;
+  localparam logic [2:0]  FLAGS_AXI = 3'b010;          // STATUS bits 6:4 are TILE, AXI, CMD
+  localparam int unsigned FLAG_DELAY_PCLK = 32;        // from the beat until STATUS shows its flag
+  localparam int unsigned CLEAR_TIMEOUT_PCLK = 64;
+  localparam int unsigned RLAST_FAULTS = 9;
+  localparam int unsigned REPLAY_COMMAND = 12;         // its tile rows cross a 4 KB boundary
+
   // STIMULUS OPS
   localparam logic [7:0] OP_COMMAND = 8'h01;
   localparam logic [7:0] OP_APB_WRITE = 8'h02;
@@ -216,8 +227,10 @@
 
   // RUN STATE
   string       test_name;
+  string       case_name;                              // the rlast run borrows another case
   bit          workload_run;                           // steady ready and fixed AXI latency
   bit          ring_run;                               // long prediction stalls
+  bit          rlast_run;                              // axi_rlast faults and STATUS checks
   int unsigned max_cycles;
   int unsigned error_count;
   bit          outputs_judged;                         // the initial reset has acted on clk
@@ -253,6 +266,7 @@
   beat_t        expected[$];
   int unsigned  expected_position[$];                  // beat number within its command, from 1
   int unsigned  command_beats[int unsigned];           // expected beats of each command
+  int unsigned  case_beats;                            // expected beats read from the case
   logic [257:0] memory[logic [39:0]];                  // response code and data of each AXI beat
 
   function automatic bit load_words(input string path);
@@ -302,7 +316,7 @@
     beat_t       beat;
     int unsigned position;
 
-    case_dir = {"tests/cases/", test_name, "/"};
+    case_dir = {"tests/cases/", case_name, "/"};
 
     memory_lines = 0;
     if (load_words("tests/cases/frames/mem.hex")) begin
@@ -348,8 +362,9 @@
       command_beats[int'(beat.command)] = position;
     end
 
+    case_beats = expected.size();
     $display("case %s: %0d ops, %0d expected beats of %0d commands, %0d memory beats",
-             test_name, ops.size(), expected.size(), command_beats.num(), memory_lines);
+             case_name, ops.size(), expected.size(), command_beats.num(), memory_lines);
   endtask
 
   // COMMAND PROGRESS
@@ -760,6 +775,9 @@
     logic [39:0] address;
     logic [7:0]  length;
     logic [31:0] due;                                  // first cycle its data may return
+    logic [7:0]  fault;                                // rlast fault number plus one, 0 when clean
+    logic        early;                                // rlast also on early_beat, else low on the last beat
+    logic [7:0]  early_beat;
   } burst_t;
 
   burst_t       bursts[$];
@@ -787,6 +805,130 @@
   assign axi_arready = (slave_arready & (rst_n === 1'b1)) | offer_axi;
   assign axi_rvalid = (slave_rvalid & (rst_n === 1'b1)) | offer_axi;
 
+  // LAST-BEAT FAULT PLAN
+  // Each fault goes to the first burst of the given length whose number, counted
+  // from the last core reset, lies in the window. The window is checked, so a
+  // change of the fetch order shows up as a failure and not as a weaker run.
+  typedef struct packed {
+    logic [15:0] first;
+    logic [15:0] last;
+    logic [7:0]  beats;
+    logic        early;                                // rlast also on an earlier beat, else missing on the last
+    logic [7:0]  beat;
+    logic        after_cut;                            // only after the reset that cuts a burst
+  } rlast_fault_t;
+
+  // first, last, beats, early, beat, after_cut
+  function automatic rlast_fault_t rlast_fault(input int unsigned index);
+    case (index)
+      0: return '{16'd16, 16'd99, 8'd3, 1'b1, 8'd1, 1'b0};
+      1: return '{16'd100, 16'd199, 8'd3, 1'b0, 8'd0, 1'b0};
+      2: return '{16'd200, 16'd299, 8'd3, 1'b1, 8'd0, 1'b0};
+      3: return '{16'd300, 16'd399, 8'd1, 1'b0, 8'd0, 1'b0};
+      4: return '{16'd365, 16'd499, 8'd2, 1'b1, 8'd0, 1'b0};
+      5: return '{16'd400, 16'd599, 8'd2, 1'b0, 8'd0, 1'b0};
+      6: return '{16'd1200, 16'd1299, 8'd3, 1'b1, 8'd1, 1'b0};
+      7: return '{16'd1500, 16'd1999, 8'd1, 1'b0, 8'd0, 1'b0};
+      default: return '{16'd0, 16'd0, 8'd3, 1'b1, 8'd1, 1'b1};
+    endcase
+  endfunction
+
+  function automatic string describe_fault(input logic early, input logic [7:0] beat);
+    if (early) begin
+      return $sformatf("rlast also high on beat %0d", beat);
+    end
+    return "rlast low on its last beat";
+  endfunction
+
+  function automatic void print_rlast_plan();
+    rlast_fault_t rule;
+
+    for (int unsigned i = 0; i < RLAST_FAULTS; i++) begin
+      rule = rlast_fault(i);
+      if (rule.after_cut) begin
+        $display("rlast fault %0d planned: %0d-beat burst numbered %0d to %0d after the cutting reset, %s",
+                 i, rule.beats, rule.first, rule.last, describe_fault(rule.early, rule.beat));
+      end else begin
+        $display("rlast fault %0d planned: %0d-beat burst numbered %0d to %0d, %s",
+                 i, rule.beats, rule.first, rule.last, describe_fault(rule.early, rule.beat));
+      end
+    end
+  endfunction
+
+  // LAST-BEAT FAULT STATE
+  // Two checks belong to each fault, numbered 2f before it and 2f + 1 after it.
+  // The slave holds the read data while a check it needs is still open.
+  int unsigned  burst_number;                          // bursts accepted since the last core reset
+  int unsigned  next_fault;
+  int unsigned  fault_bursts[$];                       // burst number of each placed fault
+  int unsigned  faults_delivered;
+  int unsigned  delivered_pclk;                        // pclk_cycle at the last beat of the latest fault
+  int unsigned  checks_wanted;
+  int unsigned  checks_done;
+  bit           rlast_holding;
+  int unsigned  bursts_completed;
+  bit           cut_armed;                             // stop the slave at the next cut point
+  bit           cut_reached;
+  bit           cut_done;
+  int unsigned  replay_min_beats;                      // burst lengths after the cutting reset
+  int unsigned  replay_max_beats;
+
+  task automatic place_fault(inout burst_t burst);
+    rlast_fault_t rule;
+
+    if (next_fault >= RLAST_FAULTS) begin
+      return;
+    end
+    rule = rlast_fault(next_fault);
+    if (rule.after_cut != cut_done) begin
+      return;
+    end
+    if (burst_number > int'(rule.last)) begin
+      fail($sformatf("rlast fault %0d found no %0d-beat burst among bursts %0d to %0d",
+                     next_fault, rule.beats, rule.first, rule.last));
+      next_fault = RLAST_FAULTS;
+    end else if (burst_number >= int'(rule.first) && int'(burst.length) + 1 == int'(rule.beats)) begin
+      burst.fault = 8'(next_fault + 1);
+      burst.early = rule.early;
+      burst.early_beat = rule.beat;
+      fault_bursts.push_back(burst_number);
+      $display("cycle %0d: rlast fault %0d placed on burst %0d at %h, %0d beats, %s", cycle, next_fault,
+               burst_number, burst.address, rule.beats, describe_fault(rule.early, rule.beat));
+      next_fault = next_fault + 1;
+    end
+  endtask
+
+  function automatic void update_rlast_hold();
+    int unsigned fault;
+
+    rlast_holding = 1'b0;
+    if (!rlast_run) begin
+      return;
+    end
+    fault = bursts.size() != 0 ? int'(bursts[0].fault) : 0;
+    if (checks_done < 2 * faults_delivered) begin
+      checks_wanted = 2 * faults_delivered;
+      rlast_holding = 1'b1;
+    end else if (fault != 0 && burst_beat == 0 && checks_done < 2 * fault - 1) begin
+      checks_wanted = 2 * fault - 1;
+      rlast_holding = 1'b1;
+    end
+
+    // A pointer of the length store that the reset misses keeps its count
+    // from time zero. The cut waits, in the middle of a burst, until the bursts
+    // accepted and completed are both odd, so such a pointer cannot land on its
+    // partner in a store of a power-of-two depth.
+    if (cut_armed && !cut_reached && !next_rvalid && burst_beat != 0
+        && bursts_accepted % 2 == 1 && bursts_completed % 2 == 1) begin
+      cut_reached = 1'b1;
+      $display("cycle %0d: read data stopped after beat %0d of burst %0d, %0d bursts accepted and %0d completed since time zero",
+               cycle, burst_beat - 1, burst_number - bursts.size(), bursts_accepted, bursts_completed);
+    end
+    if (cut_reached) begin
+      rlast_holding = 1'b1;
+    end
+  endfunction
+
   function automatic void choose_axi_profile();
     int unsigned pick;
 
@@ -814,11 +956,22 @@
     end
     burst.address = axi_araddr;
     burst.length = axi_arlen;
+    burst.fault = 8'd0;
+    burst.early = 1'b0;
+    burst.early_beat = 8'd0;
     if (workload_run) begin
       burst.due = cycle + WORKLOAD_AXI_LATENCY;
     end else begin
       burst.due = cycle + $urandom_range(latency_max, latency_min);
     end
+    if (rlast_run) begin
+      place_fault(burst);
+    end
+    if (cut_done) begin
+      replay_min_beats = int'(axi_arlen) + 1 < replay_min_beats ? int'(axi_arlen) + 1 : replay_min_beats;
+      replay_max_beats = int'(axi_arlen) + 1 > replay_max_beats ? int'(axi_arlen) + 1 : replay_max_beats;
+    end
+    burst_number = burst_number + 1;
     bursts.push_back(burst);
     bursts_accepted = bursts_accepted + 1;
     beats_requested = beats_requested + int'(axi_arlen) + 1;
@@ -841,6 +994,9 @@
     next_rresp = entry[257:256];
     next_rdata = entry[255:0];
     next_rlast = burst_beat == int'(bursts[0].length);
+    if (bursts[0].fault != 0) begin
+      next_rlast = bursts[0].early ? next_rlast || burst_beat == int'(bursts[0].early_beat) : 1'b0;
+    end
   endtask
 
   always begin
@@ -848,6 +1004,12 @@
     if (rst_n !== 1'b1) begin
       bursts.delete();
       burst_beat = 0;
+      burst_number = 0;
+      if (cut_reached) begin
+        cut_armed = 1'b0;
+        cut_reached = 1'b0;
+        cut_done = 1'b1;
+      end
       ar_waiting = 1'b0;
       next_arready = 1'b0;
       next_rvalid = 1'b0;
@@ -879,14 +1041,20 @@
       if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
         next_rvalid = 1'b0;
         if (burst_beat == int'(bursts[0].length)) begin
+          bursts_completed = bursts_completed + 1;
+          if (bursts[0].fault != 0) begin
+            faults_delivered = faults_delivered + 1;
+            delivered_pclk = pclk_cycle;
+          end
           void'(bursts.pop_front());
           burst_beat = 0;
         end else begin
           burst_beat = burst_beat + 1;
         end
       end
+      update_rlast_hold();
       if (!next_rvalid) begin
-        if (bursts.size() != 0 && bursts[0].due <= cycle && cycle >= read_stall_end
+        if (bursts.size() != 0 && bursts[0].due <= cycle && cycle >= read_stall_end && !rlast_holding
             && (workload_run || $urandom_range(99) >= rgap_percent)) begin
           choose_read_beat();
         end else begin
@@ -911,6 +1079,9 @@
         next_arready = 1'b0;
       end
     end
+    if (cut_reached) begin
+      next_arready = 1'b0;
+    end
 
     @(negedge clk);
     slave_arready = next_arready;
@@ -923,14 +1094,15 @@
   // APB MASTER
   logic [31:0] apb_read_data;                          // last completed access
   logic        apb_error;
+  bit          bus_stimulus;                           // an access of the stimulus thread is under way
+  bit          bus_checker;                            // the rlast checker holds the bus
 
-  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data);
+  // Starts at a falling pclk edge and ends at the falling edge after the access.
+  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
+                              output logic [31:0] read_data, output logic error);
     int unsigned waits;
     bit          recovering;
 
-    if (!at_pclk_drive) begin
-      @(negedge pclk);
-    end
     recovering = pclk_cycle - apb_release_pclk <= APB_RECOVERY;
     apb_psel = 1'b1;
     apb_penable = 1'b0;
@@ -952,12 +1124,28 @@
     end else if (waits != 0 && !recovering) begin
       fail($sformatf("APB access to %h took %0d wait states", address, waits));
     end
-    apb_read_data = apb_prdata;
-    apb_error = apb_pslverr;
+    read_data = apb_prdata;
+    error = apb_pslverr;
 
     @(negedge pclk);
     apb_psel = 1'b0;
     apb_penable = 1'b0;
+  endtask
+
+  // The checker takes the bus only between accesses of the stimulus thread.
+  // Time passes while it holds the bus, so the stimulus thread then waits for
+  // a falling pclk edge of its own.
+  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data);
+    if (bus_checker) begin
+      wait (!bus_checker);
+      at_pclk_drive = 1'b0;
+    end
+    bus_stimulus = 1'b1;
+    if (!at_pclk_drive) begin
+      @(negedge pclk);
+    end
+    apb_transfer(write, address, write_data, apb_read_data, apb_error);
+    bus_stimulus = 1'b0;
     at_pclk_drive = 1'b1;
     at_clk_drive = 1'b0;
   endtask
@@ -998,6 +1186,90 @@
     end
   endtask
 
+  // RLAST CHECKER
+  // The slave holds the read data while a check runs, so no beat arrives
+  // between a fault and the reads of STATUS around it.
+  task automatic checker_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
+                                output logic [31:0] read_data);
+    logic error;
+
+    apb_transfer(write, address, write_data, read_data, error);
+    if (error !== 1'b0) begin
+      fail($sformatf("APB %s of %h: pslverr %b, expected 0", write ? "write" : "read", address, error));
+    end
+  endtask
+
+  // A flag may reach STATUS up to FLAG_DELAY_PCLK cycles after its beat, so
+  // the read waits that long behind the last clean beat.
+  task automatic check_before_fault(input int unsigned fault);
+    logic [31:0] status;
+
+    repeat (FLAG_DELAY_PCLK) @(negedge pclk);
+    checker_access(1'b0, STATUS_ADDRESS, 32'd0, status);
+    if (status[6:4] !== 3'b000) begin
+      fail($sformatf("STATUS error flags %b before rlast fault %0d on burst %0d, expected 000 (STATUS %h)",
+                     status[6:4], fault, fault_bursts[fault], status));
+    end else begin
+      $display("cycle %0d: STATUS error flags 000 before rlast fault %0d on burst %0d",
+               cycle, fault, fault_bursts[fault]);
+    end
+  endtask
+
+  task automatic check_after_fault(input int unsigned fault);
+    logic [31:0] status;
+    int unsigned start;
+
+    do begin
+      checker_access(1'b0, STATUS_ADDRESS, 32'd0, status);
+    end while (status[5] !== 1'b1 && pclk_cycle - delivered_pclk < FLAG_DELAY_PCLK);
+    if (status[5] !== 1'b1) begin
+      fail($sformatf("AXI flag not set %0d pclk cycles after rlast fault %0d on burst %0d, STATUS %h",
+                     pclk_cycle - delivered_pclk, fault, fault_bursts[fault], status));
+    end else if (status[6:4] !== FLAGS_AXI) begin
+      fail($sformatf("STATUS error flags %b after rlast fault %0d on burst %0d, expected %b",
+                     status[6:4], fault, fault_bursts[fault], FLAGS_AXI));
+    end else begin
+      $display("cycle %0d: AXI flag set by rlast fault %0d, seen %0d pclk cycles after its last beat",
+               cycle, fault, pclk_cycle - delivered_pclk);
+    end
+
+    checker_access(1'b1, CTRL_ADDRESS, CTRL_ERR_CLEAR, status);
+    start = pclk_cycle;
+    do begin
+      checker_access(1'b0, STATUS_ADDRESS, 32'd0, status);
+    end while ((status[0] !== 1'b0 || status[6:4] !== 3'b000) && pclk_cycle - start < CLEAR_TIMEOUT_PCLK);
+    if (status[0] !== 1'b0 || status[6:4] !== 3'b000) begin
+      fail($sformatf("STATUS %h %0d pclk cycles after ERR_CLEAR, expected COMMIT_BUSY 0 and error flags 000",
+                     status, pclk_cycle - start));
+    end
+
+    repeat (FLAG_DELAY_PCLK) @(negedge pclk);
+    checker_access(1'b0, STATUS_ADDRESS, 32'd0, status);
+    if (status[6:4] !== 3'b000) begin
+      fail($sformatf("STATUS error flags %b after ERR_CLEAR with the read data held, expected 000",
+                     status[6:4]));
+    end
+  endtask
+
+  initial begin
+    @(negedge clk);
+    if (rlast_run) begin
+      forever begin
+        wait (checks_wanted > checks_done);
+        wait (!bus_stimulus);
+        bus_checker = 1'b1;
+        @(negedge pclk);
+        if (checks_done % 2 == 0) begin
+          check_before_fault(checks_done / 2);
+        end else begin
+          check_after_fault(checks_done / 2);
+        end
+        bus_checker = 1'b0;
+        checks_done = checks_done + 1;
+      end
+    end
+  end
+
   // COMMAND PORT
   task automatic send_command_beat(input int index, input int unsigned idle, input logic last,
                                    input logic [255:0] data);
@@ -1561,6 +1833,92 @@
     endcase
   endtask
 
+  // REPLAY AFTER A CUT BURST
+  // The configuration ops of the case and one of its commands are played again
+  // twice. A core reset cuts the first time short in the middle of a burst, and
+  // the first burst after that reset carries the last rlast fault. The command
+  // is given frame_start, because a core reset clears the active configuration.
+  task automatic replay_command();
+    bit           ended;
+    bit           first_beat;
+    logic [255:0] data;
+
+    for (int unsigned i = 0; i < case_beats; i++) begin
+      if (int'(expected[i].command) == REPLAY_COMMAND) begin
+        expected.push_back(expected[i]);
+        expected_position.push_back(expected_position[i]);
+      end
+    end
+
+    ended = 1'b0;
+    for (int i = 0; i < ops.size() && ops[i][319:312] != OP_COMMAND && !ended; i++) begin
+      run_op(i, ended);
+    end
+    first_beat = 1'b1;
+    foreach (ops[i]) begin
+      if (ops[i][319:312] == OP_COMMAND && int'(ops[i][311:296]) == REPLAY_COMMAND) begin
+        data = ops[i][255:0];
+        data[5] = data[5] | first_beat;
+        send_command_beat(REPLAY_COMMAND, int'(ops[i][287:272]), ops[i][256], data);
+        first_beat = 1'b0;
+      end
+    end
+    if (first_beat) begin
+      fail($sformatf("case %s has no command %0d to replay", case_name, REPLAY_COMMAND));
+    end
+  endtask
+
+  task automatic check_rlast_after_reset();
+    int unsigned waited;
+
+    $display("cycle %0d: replaying command %0d, to be cut by a core reset", cycle, REPLAY_COMMAND);
+    cut_armed = 1'b1;
+    replay_command();
+    waited = 0;
+    while (!cut_reached && waited < END_TIMEOUT) begin
+      @(clk_sample);
+      waited = waited + 1;
+    end
+    if (!cut_reached) begin
+      fail($sformatf("the replay reached no cut point in %0d cycles", END_TIMEOUT));
+      return;
+    end
+    at_clk_drive = 1'b0;
+    at_pclk_drive = 1'b0;
+    core_reset(RESET_CLK_CYCLES, 1'b0, 1'b1);
+
+    $display("cycle %0d: replaying command %0d again", cycle, REPLAY_COMMAND);
+    replay_command();
+    drain(0);
+    waited = 0;
+    while (checks_done < checks_wanted && waited < END_TIMEOUT) begin
+      @(clk_sample);
+      waited = waited + 1;
+    end
+    repeat (END_QUIET_CYCLES) @(clk_sample);
+    at_clk_drive = 1'b0;
+    at_pclk_drive = 1'b0;
+
+    // A length store that slips by a burst goes unseen while every burst has the same length.
+    if (replay_min_beats >= replay_max_beats) begin
+      fail($sformatf("the bursts after the cutting reset all have %0d beats", replay_max_beats));
+    end
+  endtask
+
+  task automatic check_rlast_end();
+    apb_access(1'b0, STATUS_ADDRESS, 32'd0);
+    if (apb_read_data[6:4] !== 3'b000) begin
+      fail($sformatf("STATUS error flags %b at the end of the run, expected 000", apb_read_data[6:4]));
+    end
+    if (next_fault != RLAST_FAULTS || checks_done != 2 * RLAST_FAULTS) begin
+      fail($sformatf("%0d of %0d rlast faults placed, %0d of %0d STATUS checks done",
+                     next_fault, RLAST_FAULTS, checks_done, 2 * RLAST_FAULTS));
+    end
+    $display("rlast faults %0d of %0d placed and delivered %0d, STATUS checks %0d, error flags %b at the end",
+             next_fault, RLAST_FAULTS, faults_delivered, checks_done, apb_read_data[6:4]);
+    $display("bursts after the cutting reset: %0d to %0d beats", replay_min_beats, replay_max_beats);
+  endtask
+
   // CASES
   // A run plays one case, or two in turn when +then names the second. Both
   // resets are then asserted between them for as long as at time zero, and
@@ -1577,7 +1935,12 @@
     test_name = name;
     workload_run = test_name == "workload";
     ring_run = test_name == "ring";
+    rlast_run = test_name == "rlast";
+    case_name = rlast_run ? RLAST_CASE : test_name;
     $display("test %s, clk period %0.4f ns", test_name, clk_period_ns);
+    if (rlast_run) begin
+      print_rlast_plan();
+    end
   endfunction
 
   function automatic void forget_case();
@@ -1696,6 +2059,12 @@
     if (mid_resets != 0 && mid_resets_ready == 0) begin
       fail($sformatf("cmd_ready was low at every one of the %0d resets between edges", mid_resets));
     end
+
+    // last-beat faults after the case
+    if (rlast_run) begin
+      check_rlast_after_reset();
+      check_rlast_end();
+    end
   endtask
 
   // STIMULUS
@@ -1767,6 +2136,22 @@
     offer_ready = 1'b0;
     offer_axi = 1'b0;
     hold_arready = 1'b0;
+    rlast_run = 1'b0;
+    bus_stimulus = 1'b0;
+    bus_checker = 1'b0;
+    burst_number = 0;
+    next_fault = 0;
+    faults_delivered = 0;
+    delivered_pclk = 0;
+    checks_wanted = 0;
+    checks_done = 0;
+    rlast_holding = 1'b0;
+    cut_armed = 1'b0;
+    cut_reached = 1'b0;
+    cut_done = 1'b0;
+    bursts_completed = 0;
+    replay_min_beats = 256;
+    replay_max_beats = 0;
 
     // resets asserted from time zero
     set_rst_n(1'b0);
