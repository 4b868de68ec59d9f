// Overlapped block motion compensation blend, with the hold of one 16x16 unit by position.
module bmc_obmc
  import bmc_pkg::*;
#(
  localparam int HOLD_GROUPS = 16 / LANES,
  localparam int HOLD_ADDR = 4 + $clog2(HOLD_GROUPS)
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       beat_valid_s10,    // the read completes an output row
  input  logic                       beat_write_s10,    // some lane leaves for the output buffer
  input  logic [LANES-1:0]           beat_strb_s10,
  input  logic                       beat_last_s10,
  input  logic [1:0]                 beat_blend_s10,
  input  logic                       beat_hold_wr_s10,
  input  logic [HOLD_ADDR-1:0]       beat_hold_addr_s10,
  input  logic [2:0]                 beat_depth_s10,    // log2 of the overlap depth
  input  logic [4:0]                 beat_mask_s10,     // mask index of lane 0

  input  logic [LANES-1:0]           out_valid_s12,
  input  logic [LANES-1:0][15:0]     out_sample_s12,

  output logic                       beat_valid_s14,
  output logic [LANES-1:0]           beat_strb_s14,
  output logic                       beat_last_s14,
  output logic [LANES-1:0][15:0]     beat_data_s14,
  output logic                       idle
);

  localparam int HOLD_ENTRIES = 16 * HOLD_GROUPS;

  localparam logic [1:0] BLEND_NONE = 2'd0;
  localparam logic [1:0] BLEND_ABOVE = 2'd1;
  localparam logic [1:0] BLEND_LEFT = 2'd2;

  typedef struct packed {
    logic             write;
    logic [LANES-1:0] strb;
    logic             last;
    logic             blend;
    logic             hold_wr;
  } beat_t;

  // CONTROL (s10 -> s11)
  // A left neighbor's mask runs along the row, an above neighbor's down the column.
  logic                 valid_s11;
  beat_t                beat_s11;
  logic [HOLD_ADDR-1:0] hold_addr_s11_dup [LANES];     // one copy per lane's read
  logic [2:0]           depth_s11;
  logic [4:0]           mask_s11 [LANES];              // mask index of each lane

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s11 <= 1'b0;
    end else begin
      valid_s11 <= beat_valid_s10;
    end
  end

  always_ff @(posedge clk) begin
    beat_s11 <= '{write: beat_write_s10,
                  strb: beat_strb_s10,
                  last: beat_last_s10,
                  blend: beat_blend_s10 != BLEND_NONE,
                  hold_wr: beat_hold_wr_s10};
    for (int j = 0; j < LANES; j++) begin
      hold_addr_s11_dup[j] <= beat_hold_addr_s10;
      mask_s11[j] <= beat_mask_s10 + ((beat_blend_s10 == BLEND_LEFT) ? 5'(j) : 5'd0);
    end
    depth_s11 <= beat_depth_s10;
  end

  // HOLD READ AND MASKS (s11 -> s12)
  logic [LANES-1:0][9:0] hold [HOLD_ENTRIES];
  logic                  valid_s12;
  beat_t                 beat_s12;
  logic [9:0]            hold_s12 [LANES];
  logic [6:0]            mask_s12 [LANES];
  logic [4:0]            weight_s12 [LANES];     // 64 - mask, the neighbor's weight

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s12 <= 1'b0;
    end else begin
      valid_s12 <= valid_s11;
    end
  end

  always_ff @(posedge clk) begin
    beat_s12 <= beat_s11;
  end

  for (genvar j = 0; j < LANES; j++) begin : g_read
    logic [6:0] mask;
    assign mask = bmc_coef_pkg::obmc_mask(depth_s11, mask_s11[j]);
    always_ff @(posedge clk) begin
      hold_s12[j] <= hold[hold_addr_s11_dup[j]][j];
      mask_s12[j] <= mask;
      weight_s12[j] <= 5'(7'd64 - mask);
    end
  end

  // MASK PRODUCTS (s12 -> s13)
  // m hold + (64 - m) pred + 32 as one set of rows, kept in carry-save form at s13.
  localparam int SUM_WIDTH = 16;
  localparam int MASK_ROWS = 7;
  localparam int WEIGHT_ROWS = 5;                       // 64 - m is at most 31
  localparam int BLEND_ROWS = MASK_ROWS + WEIGHT_ROWS + 1;
  localparam int BLEND_LEVELS = 5;

  logic                  valid_s13;
  beat_t                 beat_s13;
  logic [1:0][SUM_WIDTH-1:0] blend_s13 [LANES];
  logic [15:0]           sample_s13 [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s13 <= 1'b0;
    end else begin
      valid_s13 <= valid_s12;
    end
  end

  always_ff @(posedge clk) begin
    beat_s13 <= beat_s12;
  end

  for (genvar j = 0; j < LANES; j++) begin : g_product
    logic [BLEND_ROWS-1:0][SUM_WIDTH-1:0] rows;
    logic [1:0][SUM_WIDTH-1:0]            reduced;
    for (genvar k = 0; k < MASK_ROWS; k++) begin : g_mask_row
      assign rows[k] = mask_s12[j][k] ? (SUM_WIDTH'(hold_s12[j]) << k) : '0;
    end
    for (genvar k = 0; k < WEIGHT_ROWS; k++) begin : g_weight_row
      assign rows[MASK_ROWS+k] = weight_s12[j][k] ? (SUM_WIDTH'(out_sample_s12[j][9:0]) << k) : '0;
    end
    assign rows[BLEND_ROWS-1] = SUM_WIDTH'(32);
    bmc_csa_tree #(
      .WIDTH    (SUM_WIDTH),
      .IN_ROWS  (BLEND_ROWS),
      .LEVELS   (BLEND_LEVELS),
      .OUT_ROWS (2)
    ) u_tree (
      .rows_in  (rows),
      .rows_out (reduced)
    );
    always_ff @(posedge clk) begin
      blend_s13[j] <= reduced;
      sample_s13[j] <= out_sample_s12[j];
    end
  end

  // ADD AND ROUND2 BY 6 (s13 -> s14)
  logic                  valid_s14;
  logic [LANES-1:0]      strb_s14;
  logic                  last_s14;
  logic                  hold_wr_s14;
  logic [15:0]           result_s14 [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s14 <= 1'b0;
      beat_valid_s14 <= 1'b0;
    end else begin
      valid_s14 <= valid_s13;
      beat_valid_s14 <= valid_s13 && beat_s13.write;
    end
  end

  always_ff @(posedge clk) begin
    strb_s14 <= beat_s13.strb;
    last_s14 <= beat_s13.last;
    hold_wr_s14 <= beat_s13.hold_wr;
  end

  for (genvar j = 0; j < LANES; j++) begin : g_blend
    logic [9:0] blended;
    assign blended = 10'((blend_s13[j][0] + blend_s13[j][1]) >> 6);
    always_ff @(posedge clk) begin
      if (beat_s13.blend) begin
        result_s14[j] <= 16'(blended);
      end else begin
        result_s14[j] <= sample_s13[j];
      end
    end
    assign beat_data_s14[j] = strb_s14[j] ? result_s14[j] : 16'd0;
  end

  assign beat_strb_s14 = strb_s14;
  assign beat_last_s14 = last_s14;

  // HOLD WRITE (s14 -> s15)
  logic [HOLD_ADDR-1:0]  hold_addr_s12;
  logic [HOLD_ADDR-1:0]  hold_addr_s13;
  logic [HOLD_ADDR-1:0]  hold_addr_s14;
  logic [LANES-1:0][9:0] hold_data_s14;

  always_ff @(posedge clk) begin
    hold_addr_s12 <= hold_addr_s11_dup[0];
    hold_addr_s13 <= hold_addr_s12;
    hold_addr_s14 <= hold_addr_s13;
  end

  for (genvar j = 0; j < LANES; j++) begin : g_hold_data
    assign hold_data_s14[j] = result_s14[j][9:0];
  end

  for (genvar e = 0; e < HOLD_ENTRIES; e++) begin : g_hold
    logic                  entry_clk;
    logic [LANES-1:0][9:0] held;
    bmc_clock_gate u_gate (
      .clk       (clk),
      .enable    (valid_s14 && hold_wr_s14 && (hold_addr_s14 == HOLD_ADDR'(e))),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );
    always_ff @(posedge entry_clk) begin
      held <= hold_data_s14;
    end
    assign hold[e] = held;
  end

  assign idle = !(valid_s11 || valid_s12 || valid_s13 || valid_s14);

  // Every sample that leaves came out of its lane at s12.
  // The check starts after the first reset of 8 cycles or more, since the
  // pipeline holds power-up garbage until the reset tree reaches it.
  bit          reset_seen = 1'b0;
  int unsigned reset_run = 0;

  always_ff @(posedge clk) begin
    reset_run <= rst ? reset_run + 1 : 0;
    if (reset_run >= 8) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !rst && valid_s12) begin
      assert ((beat_s12.strb & ~out_valid_s12) == '0)
        else $error("bmc_obmc: strobed lane without a lane result at s12");
    end
  end

endmodule
