--- a/rtl/bmc_axi_rd.sv
+++ b/rtl/bmc_axi_rd.sv
@@ -143,24 +143,98 @@
 
   assign axi_araddr = {ar_addr, 5'd0};
 
-  // DATA CHANNEL
-  // Every issued burst has room reserved, so read data is never refused.
-  logic unused_rlast;
+  // BURST LENGTHS
+  // Every issued burst holds at least one beat of room until its beats have
+  // been taken, so at most ROOM bursts are outstanding and the store of
+  // LEN_DEPTH lengths can never overflow. An entry is written in the cycle
+  // after the burst is issued, from axi_arlen, which keeps the port's late
+  // axi_arready off the store's enables. Read data follows the address
+  // handshake by a cycle at least, so the entry is always in place first.
+  localparam int LEN_DEPTH = 16;
+
+  logic [1:0] len_mem [LEN_DEPTH];          // beats minus one
+  logic [3:0] len_write_ptr;
+  logic [3:0] len_read_ptr;
+  logic       len_write;
+  logic [1:0] burst_beat;                   // beats of the oldest burst already checked
+  logic       beat_taken;
+  logic       beat_last;
+  logic       last_expected;
+  logic       last_error;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      len_write <= 1'b0;
+    end else begin
+      len_write <= issue;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (len_write) begin
+      len_mem[len_write_ptr] <= axi_arlen[1:0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      len_write_ptr <= 4'd0;
+    end else if (len_write) begin
+      len_write_ptr <= len_write_ptr + 4'd1;
+    end
+  end
 
+  // LAST-BEAT CHECK
+  // Each beat is checked in the cycle after it is taken, from registered
+  // copies of the handshake and the flag, because the AXI inputs arrive too
+  // late for the store's read. The master's own count places every beat,
+  // whatever axi_rlast says.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      beat_taken <= 1'b0;
+    end else begin
+      beat_taken <= beat_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    beat_last <= axi_rlast;
+  end
+
+  assign last_expected = (burst_beat == len_mem[len_read_ptr]);
+  assign last_error = beat_taken && (beat_last != last_expected);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      len_read_ptr <= 4'd0;
+      burst_beat <= 2'd0;
+    end else if (beat_taken) begin
+      if (last_expected) begin
+        len_read_ptr <= len_read_ptr + 4'd1;
+        burst_beat <= 2'd0;
+      end else begin
+        burst_beat <= burst_beat + 2'd1;
+      end
+    end
+  end
+
+  // DATA CHANNEL
+  // Every issued burst has room reserved, so read data is never refused. An
+  // error response and a last flag that disagrees with the count both set
+  // the AXI error flag.
   always_ff @(posedge clk) begin
     if (rst) begin
       axi_rready <= 1'b0;
       err_axi <= 1'b0;
     end else begin
       axi_rready <= 1'b1;
-      err_axi <= beat_valid && beat_error;
+      err_axi <= (beat_valid && beat_error) || last_error;
     end
   end
 
   assign beat_valid = axi_rvalid && axi_rready;
   assign beat_data = axi_rdata;
   assign beat_error = (axi_rresp != 2'b00);
-  assign unused_rlast = axi_rlast;
 
   // ROW DESCRIPTORS FOR THE DECOMPRESSOR
   typedef struct packed {
