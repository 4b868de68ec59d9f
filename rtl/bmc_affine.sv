// Warp projection of each 8x8 sub-block and the per-sample filter phases of its reads.
module bmc_affine
  import bmc_pkg::*;
#(
  localparam int GROUP_BITS = (8 / LANES > 1) ? $clog2(8 / LANES) : 1
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        proj_start,
  input  logic [14:0]                 proj_src_x,        // (x + 8 j8 + 4) << subX
  input  logic [14:0]                 proj_src_y,
  input  logic                        proj_sub,          // chroma plane
  input  bmc_warp_t                   proj_warp,         // held until proj_take
  output logic                        proj_valid,
  input  logic                        proj_take,
  output logic signed [15:0]          proj_ix4,          // saturated to the reach of the plane
  output logic signed [15:0]          proj_iy4,
  output logic signed [17:0]          proj_hbase,        // H phase sum of window row 0, lane 0
  output logic signed [17:0]          proj_vbase,        // V phase sum of output row 0, lane 0

  input  logic                        step_issue,        // a warp read issues this cycle
  input  logic                        step_first,        // first read of the sub-block
  input  logic                        step_row_end,      // last read of a window row
  input  logic                        step_vrow,         // the row completes an output row
  input  logic [GROUP_BITS-1:0]       step_group,
  input  logic signed [17:0]          step_hbase,
  input  logic signed [17:0]          step_vbase,
  input  logic signed [15:0]          step_alpha,
  input  logic signed [15:0]          step_beta,
  input  logic signed [15:0]          step_gamma,
  input  logic signed [15:0]          step_delta,
  output logic [LANES-1:0][7:0]       aff_hidx_s02,
  output logic [LANES-1:0][7:0]       aff_vidx_s02,

  output logic                        idle
);

  localparam int SRC_BITS = 15;
  localparam int ACC_WIDTH = 48;
  localparam int IX_LIMIT = 16383;

  // Round2(sum, 10) + 64 is (sum + 512 + (64 << 10)) >> 10, at most 192. The
  // phase sums are kept modulo 2^18, which is all that the index needs.
  localparam int SUM_WIDTH = 18;
  localparam logic signed [SUM_WIDTH-1:0] PHASE_OFFSET = 18'sd66048;

  // PROJECTION
  // dstX = wm2 srcX + wm3 srcY + wm0 is formed one bit of srcX and srcY per
  // cycle, most significant first, ahead of the sub-block's reads.
  typedef enum logic [2:0] {
    P_IDLE,
    P_MULTIPLY,
    P_OFFSET,
    P_SPLIT,
    P_ROUND,
    P_BASE,
    P_BASE2,
    P_DONE
  } proj_state_t;

  localparam int SLICE = 16;
  localparam int SLICES = ACC_WIDTH / SLICE;

  proj_state_t                  proj_state;
  proj_state_t                  proj_next;
  proj_state_t                  state_x_dup [SLICES];   // operand selects of each 16-bit slice
  proj_state_t                  state_y_dup [SLICES];
  logic [3:0]                   bit_count;
  logic [SRC_BITS-2:0]          src_x;                  // bits still to come below the current one
  logic [SRC_BITS-2:0]          src_y;
  logic                         sub;
  logic signed [ACC_WIDTH-1:0]  acc_x;
  logic signed [ACC_WIDTH-1:0]  acc_y;

  always_comb begin
    proj_next = proj_state;
    case (proj_state)
      P_IDLE: begin
        if (proj_start) begin
          proj_next = P_MULTIPLY;
        end
      end
      P_MULTIPLY: begin
        if (bit_count == '0) begin
          proj_next = P_OFFSET;
        end
      end
      P_OFFSET: begin
        proj_next = P_SPLIT;
      end
      P_SPLIT: begin
        proj_next = P_ROUND;
      end
      P_ROUND: begin
        proj_next = P_BASE;
      end
      P_BASE: begin
        proj_next = P_BASE2;
      end
      P_BASE2: begin
        proj_next = P_DONE;
      end
      default: begin
        if (proj_take) begin
          proj_next = P_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      proj_state <= P_IDLE;
      bit_count <= '0;
      for (int c = 0; c < SLICES; c++) begin
        state_x_dup[c] <= P_IDLE;
        state_y_dup[c] <= P_IDLE;
      end
    end else begin
      proj_state <= proj_next;
      for (int c = 0; c < SLICES; c++) begin
        state_x_dup[c] <= proj_next;
        state_y_dup[c] <= proj_next;
      end
      if (proj_state == P_IDLE) begin
        bit_count <= 4'(SRC_BITS - 1);
      end else begin
        bit_count <= bit_count - 1'b1;
      end
    end
  end

  assign proj_valid = proj_state == P_DONE;

  always_ff @(posedge clk) begin
    if (proj_state == P_IDLE) begin
      src_x <= proj_src_x[SRC_BITS-2:0];
      src_y <= proj_src_y[SRC_BITS-2:0];
      sub <= proj_sub;
    end else begin
      src_x <= src_x << 1;
      src_y <= src_y << 1;
    end
  end

  // x4 = dstX >> subX; ix4 and sx4 are its integer and fraction.
  logic signed [ACC_WIDTH-1:0]  x4;
  logic signed [ACC_WIDTH-1:0]  y4;
  logic signed [ACC_WIDTH-17:0] ix4_full;
  logic signed [ACC_WIDTH-17:0] iy4_full;

  assign x4 = acc_x >>> sub;
  assign y4 = acc_y >>> sub;
  assign ix4_full = x4[ACC_WIDTH-1:16];
  assign iy4_full = y4[ACC_WIDTH-1:16];

  function automatic logic signed [15:0] saturate(input logic signed [ACC_WIDTH-17:0] value);
    if (value > IX_LIMIT) begin
      return 16'(IX_LIMIT);
    end
    if (value < -IX_LIMIT - 1) begin
      return 16'(-IX_LIMIT - 1);
    end
    return 16'(value);
  endfunction

  always_ff @(posedge clk) begin
    if (proj_state == P_SPLIT) begin
      proj_ix4 <= saturate(ix4_full);
      proj_iy4 <= saturate(iy4_full);
    end
  end

  // Steps of the sums, each the accumulator plus one addend and a carry-in:
  //   P_MULTIPLY  2 acc + bit of srcX * wm2 + bit of srcY * wm3 (acc_y: wm4, wm5)
  //   P_OFFSET    acc + wm0 (acc_y: wm1), then dstX
  //   P_SPLIT     sx4 - 4 alpha (acc_y: sy4 - 4 gamma)
  //   P_ROUND     acc - 4 beta (acc_y: - 4 delta), rounded down to WARP_PARAM_REDUCE_BITS
  //   P_BASE      acc + Round2 offset - beta (acc_y: + Round2 offset)
  //   P_BASE2     acc - 2 beta; window row 0 is three rows above the i1 + 4 = 0 of the sum
  // The addend is registered a cycle ahead, because the warp model comes from
  // the command queue's read port late in the cycle. A negated term is its
  // complement with a carry-in of 1.
  localparam int ADD_WIDTH = 34;

  proj_state_t                 plan;                   // state of the next cycle, before proj_take
  logic                        next_bit_x;
  logic                        next_bit_y;
  logic signed [ADD_WIDTH-1:0] addend_x;
  logic signed [ADD_WIDTH-1:0] addend_y;
  logic                        carry_x;
  logic                        carry_y;

  assign plan = (proj_state == P_DONE) ? P_DONE : proj_next;
  assign next_bit_x = (proj_state == P_IDLE) ? proj_src_x[SRC_BITS-1] : src_x[SRC_BITS-2];
  assign next_bit_y = (proj_state == P_IDLE) ? proj_src_y[SRC_BITS-1] : src_y[SRC_BITS-2];

  always_ff @(posedge clk) begin
    addend_x <= '0;
    addend_y <= '0;
    carry_x <= 1'b0;
    carry_y <= 1'b0;
    case (plan)
      P_MULTIPLY: begin
        addend_x <= (next_bit_x ? ADD_WIDTH'(proj_warp.wm2) : '0) + (next_bit_y ? ADD_WIDTH'(proj_warp.wm3) : '0);
        addend_y <= (next_bit_x ? ADD_WIDTH'(proj_warp.wm4) : '0) + (next_bit_y ? ADD_WIDTH'(proj_warp.wm5) : '0);
      end
      P_OFFSET: begin
        addend_x <= ADD_WIDTH'(proj_warp.wm0);
        addend_y <= ADD_WIDTH'(proj_warp.wm1);
      end
      P_SPLIT: begin
        addend_x <= ~(ADD_WIDTH'(proj_warp.alpha) <<< 2);
        addend_y <= ~(ADD_WIDTH'(proj_warp.gamma) <<< 2);
        carry_x <= 1'b1;
        carry_y <= 1'b1;
      end
      P_ROUND: begin
        addend_x <= ~(ADD_WIDTH'(proj_warp.beta) <<< 2);
        addend_y <= ~(ADD_WIDTH'(proj_warp.delta) <<< 2);
        carry_x <= 1'b1;
        carry_y <= 1'b1;
      end
      P_BASE: begin
        addend_x <= ADD_WIDTH'(PHASE_OFFSET) + ~ADD_WIDTH'(proj_warp.beta);
        addend_y <= ADD_WIDTH'(PHASE_OFFSET);
        carry_x <= 1'b1;
      end
      P_BASE2: begin
        addend_x <= ~(ADD_WIDTH'(proj_warp.beta) <<< 1);
        carry_x <= 1'b1;
      end
      default: begin
      end
    endcase
  end

  logic signed [ACC_WIDTH-1:0] base_x;
  logic signed [ACC_WIDTH-1:0] base_y;
  logic signed [ACC_WIDTH-1:0] sum_x;
  logic signed [ACC_WIDTH-1:0] sum_y;

  for (genvar c = 0; c < SLICES; c++) begin : g_slice
    localparam int LOW = c * SLICE;
    // P_ROUND clears the six fraction bits below WARP_PARAM_REDUCE_BITS.
    localparam logic [SLICE-1:0] ROUND_BITS = (c == 0) ? SLICE'(6'h3f) : '0;

    always_comb begin
      case (state_x_dup[c])
        P_MULTIPLY: base_x[LOW +: SLICE] = acc_x[LOW +: SLICE] << 1 | ((c > 0) ? SLICE'(acc_x[LOW-1]) : '0);
        P_SPLIT: base_x[LOW +: SLICE] = (c == 0) ? x4[15:0] : '0;
        default: base_x[LOW +: SLICE] = acc_x[LOW +: SLICE];
      endcase
      case (state_y_dup[c])
        P_MULTIPLY: base_y[LOW +: SLICE] = acc_y[LOW +: SLICE] << 1 | ((c > 0) ? SLICE'(acc_y[LOW-1]) : '0);
        P_SPLIT: base_y[LOW +: SLICE] = (c == 0) ? y4[15:0] : '0;
        default: base_y[LOW +: SLICE] = acc_y[LOW +: SLICE];
      endcase
    end

    always_ff @(posedge clk) begin
      if (state_x_dup[c] == P_IDLE) begin
        acc_x[LOW +: SLICE] <= '0;
      end else if (state_x_dup[c] == P_ROUND) begin
        acc_x[LOW +: SLICE] <= sum_x[LOW +: SLICE] & ~ROUND_BITS;
      end else begin
        acc_x[LOW +: SLICE] <= sum_x[LOW +: SLICE];
      end
      if (state_y_dup[c] == P_IDLE) begin
        acc_y[LOW +: SLICE] <= '0;
      end else if (state_y_dup[c] == P_ROUND) begin
        acc_y[LOW +: SLICE] <= sum_y[LOW +: SLICE] & ~ROUND_BITS;
      end else begin
        acc_y[LOW +: SLICE] <= sum_y[LOW +: SLICE];
      end
    end
  end

  assign sum_x = base_x + ACC_WIDTH'(addend_x) + ACC_WIDTH'(carry_x);
  assign sum_y = base_y + ACC_WIDTH'(addend_y) + ACC_WIDTH'(carry_y);

  assign proj_hbase = acc_x[SUM_WIDTH-1:0];
  assign proj_vbase = acc_y[SUM_WIDTH-1:0];

  // PHASE STEPPING
  // The H sum steps by beta per window row and alpha per column, the V sum by
  // delta per output row and gamma per column.
  logic signed [SUM_WIDTH-1:0] h_row;
  logic signed [SUM_WIDTH-1:0] v_row;
  logic signed [SUM_WIDTH-1:0] h_now;
  logic signed [SUM_WIDTH-1:0] v_now;

  assign h_now = step_first ? step_hbase : h_row;
  assign v_now = step_first ? step_vbase : v_row;

  always_ff @(posedge clk) begin
    if (step_issue) begin
      h_row <= h_now + ((step_row_end) ? SUM_WIDTH'(step_beta) : '0);
      v_row <= v_now + ((step_row_end && step_vrow) ? SUM_WIDTH'(step_delta) : '0);
    end
  end

  // Lane j of group g is column LANES g + j of the sub-block.
  logic signed [SUM_WIDTH-1:0] h_s00;
  logic signed [SUM_WIDTH-1:0] v_s00;
  logic signed [15:0]          alpha_s00;
  logic signed [15:0]          gamma_s00;
  logic [LANES-1:0][7:0]       hidx_s01;
  logic [LANES-1:0][7:0]       vidx_s01;
  logic                        valid_s00;
  logic                        valid_s01;
  logic                        valid_s02;

  always_ff @(posedge clk) begin
    h_s00 <= h_now + SUM_WIDTH'(LANES) * SUM_WIDTH'(step_group) * SUM_WIDTH'(step_alpha);
    v_s00 <= v_now + SUM_WIDTH'(LANES) * SUM_WIDTH'(step_group) * SUM_WIDTH'(step_gamma);
    alpha_s00 <= step_alpha;
    gamma_s00 <= step_gamma;
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    always_ff @(posedge clk) begin
      hidx_s01[j] <= 8'((h_s00 + SUM_WIDTH'(j) * SUM_WIDTH'(alpha_s00)) >>> 10);
      vidx_s01[j] <= 8'((v_s00 + SUM_WIDTH'(j) * SUM_WIDTH'(gamma_s00)) >>> 10);
    end
  end

  always_ff @(posedge clk) begin
    aff_hidx_s02 <= hidx_s01;
    aff_vidx_s02 <= vidx_s01;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s00 <= 1'b0;
      valid_s01 <= 1'b0;
      valid_s02 <= 1'b0;
    end else begin
      valid_s00 <= step_issue;
      valid_s01 <= valid_s00;
      valid_s02 <= valid_s01;
    end
  end

  assign idle = (proj_state == P_IDLE) && !(valid_s00 || valid_s01 || valid_s02);

endmodule
