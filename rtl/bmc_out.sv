// Output buffer of 32 beats that drives the prediction port and returns credits.
module bmc_out
  import bmc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       beat_valid_s14,
  input  logic [LANES-1:0]           beat_strb_s14,
  input  logic                       beat_last_s14,
  input  logic [LANES-1:0][15:0]     beat_data_s14,
  input  logic                       launch_beat,       // a read that completes a beat leaves this cycle

  output logic                       pred_valid,
  input  logic                       pred_ready,
  output logic                       pred_last,
  output logic [3:0]                 pred_strb,
  output logic [63:0]                pred_data,

  output logic                       credit_return,
  output logic                       idle
);

  localparam int PTR_WIDTH = $clog2(OUT_DEPTH);

  typedef struct packed {
    logic                   last;
    logic [LANES-1:0]       strb;
    logic [LANES-1:0][15:0] data;
  } beat_t;

  // BUFFER WRITE (s14 -> s15)
  beat_t                  entry [OUT_DEPTH];
  logic [PTR_WIDTH-1:0]   write_ptr;
  logic [PTR_WIDTH-1:0]   read_ptr;
  logic [PTR_WIDTH:0]     count;
  beat_t                  beat_s14;
  logic                   take_s15;

  assign beat_s14 = '{last: beat_last_s14, strb: beat_strb_s14, data: beat_data_s14};

  for (genvar i = 0; i < OUT_DEPTH; i++) begin : g_entry
    logic entry_clk;
    bmc_clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_valid_s14 && (write_ptr == PTR_WIDTH'(i))),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );
    beat_t held;
    always_ff @(posedge entry_clk) begin
      held <= beat_s14;
    end
    assign entry[i] = held;
  end

  // TRANSPORT (s15 -> s16) AND PORT REGISTER (s16 -> s17)
  // The s16 register refills in the cycle that pred_data takes its beat, so a
  // waiting beat loads at the edge that accepts the one ahead of it.
  logic  valid_s16;
  beat_t beat_s16;
  logic  load_s16;
  logic  load_s17;
  logic                   last_s17;
  logic [LANES-1:0]       strb_s17;
  logic [LANES-1:0][15:0] data_s17;

  // pred_ready arrives late in the cycle, so the buffer's next state is
  // formed for both of its values and it only selects.
  logic                 buffered;
  logic                 take_if_ready;
  logic                 take_if_held;
  logic [PTR_WIDTH:0]   count_if_ready;
  logic [PTR_WIDTH:0]   count_if_held;

  assign buffered = count != '0;
  assign take_if_ready = buffered;
  assign take_if_held = buffered && (!valid_s16 || !pred_valid);
  assign count_if_ready = count + (PTR_WIDTH+1)'(beat_valid_s14) - (PTR_WIDTH+1)'(take_if_ready);
  assign count_if_held = count + (PTR_WIDTH+1)'(beat_valid_s14) - (PTR_WIDTH+1)'(take_if_held);
  assign load_s17 = valid_s16 && (!pred_valid || pred_ready);
  assign take_s15 = pred_ready ? take_if_ready : take_if_held;
  assign load_s16 = take_s15;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      valid_s16 <= 1'b0;
      pred_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (beat_valid_s14) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (take_s15) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= pred_ready ? count_if_ready : count_if_held;
      if (load_s16) begin
        valid_s16 <= 1'b1;
      end else if (load_s17) begin
        valid_s16 <= 1'b0;
      end
      if (load_s17) begin
        pred_valid <= 1'b1;
      end else if (pred_ready) begin
        pred_valid <= 1'b0;
      end
      credit_return <= pred_valid && pred_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (load_s16) begin
      beat_s16 <= entry[read_ptr];
    end
    if (load_s17) begin
      data_s17 <= beat_s16.data;
    end
  end

  // Last and strobe are control outputs, so they are known from reset on.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_s17 <= 1'b0;
      strb_s17 <= '0;
    end else if (load_s17) begin
      last_s17 <= beat_s16.last;
      strb_s17 <= beat_s16.strb;
    end
  end

  assign pred_last = last_s17;
  assign pred_strb = 4'(strb_s17);
  assign pred_data = 64'(data_s17);

  assign idle = (count == '0) && !valid_s16 && !pred_valid;

  // LATENCY CHECK
  // Simulation bookkeeping only: each beat must load into pred_data 17 edges
  // after its last read launched, or at the edge that accepts the beat ahead
  // of it when the port held that one back.
  int unsigned edge_count;
  int unsigned launch_edge [2*OUT_DEPTH];
  int unsigned accept_edge;
  int unsigned launch_head;
  int unsigned launch_tail;
  int unsigned earliest;
  int unsigned expected;

  always_comb begin
    earliest = launch_edge[launch_head % (2*OUT_DEPTH)] + LATENCY;
    if (pred_valid && pred_ready) begin
      expected = (edge_count > earliest) ? edge_count : earliest;
    end else begin
      expected = (accept_edge > earliest) ? accept_edge : earliest;
    end
  end

  // The check starts after the first reset of 8 cycles or more, because the
  // reset synchronizer itself starts from an unknown state.
  bit          reset_seen = 1'b0;
  int unsigned reset_run = 0;

  always_ff @(posedge clk) begin
    reset_run <= rst ? reset_run + 1 : 0;
    if (reset_run >= 8) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      edge_count <= 0;
      accept_edge <= 0;
      launch_head <= 0;
      launch_tail <= 0;
    end else begin
      edge_count <= edge_count + 1;
      if (launch_beat) begin
        launch_edge[launch_tail % (2*OUT_DEPTH)] <= edge_count;
        launch_tail <= launch_tail + 1;
      end
      if (pred_valid && pred_ready) begin
        accept_edge <= edge_count;
      end
      if (load_s17) begin
        launch_head <= launch_head + 1;
        assert (!reset_seen || (launch_head != launch_tail && edge_count == expected))
          else $error("bmc_out: beat %0d loaded into pred_data at edge %0d, expected edge %0d", launch_head, edge_count, expected);
      end
    end
  end

endmodule
