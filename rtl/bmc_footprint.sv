// Footprint generator with slot allocation and tile-row fetch requests.
module bmc_footprint
  import bmc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  bmc_cfg_t    cfg,

  // COMMANDS
  input  logic        fp_cmd_valid,
  output logic        fp_cmd_ready,
  input  bmc_hdr_t    fp_cmd_hdr,
  input  bmc_ext_t    fp_cmd_ext,

  // FOOTPRINTS TO THE WINDOW SEQUENCER
  output logic        fp_valid,
  input  logic        fp_ready,
  output bmc_fp_t     fp_desc,
  input  logic        fp_release,

  // TILE-ROW FETCHES
  output logic        fetch_valid,
  input  logic        fetch_ready,
  output logic [34:0] fetch_addr,
  output logic [3:0]  fetch_count,
  output logic [7:0]  fetch_slot,
  output logic [1:0]  fetch_tile,
  output logic        fetch_fp_last,

  output logic        idle
);

  localparam int RELEASE_DEPTH = 16;        // footprints allocated and not released
  localparam int MAC_BITS = 15;             // width of a warp source position
  localparam int WIN_LATENCY = 3;           // window pipeline stages

  typedef enum logic [1:0] {
    K_OWN0,
    K_OWN1,
    K_NBR
  } kind_t;

  typedef enum logic [3:0] {
    S_IDLE,
    S_PART,
    S_CORNER,
    S_MAC,
    S_MAC_SUM,
    S_WINDOW,
    S_WINDOW_WAIT,
    S_JOIN,
    S_ALLOC,
    S_EMIT,
    S_NEXT
  } state_t;

  state_t state;

  bmc_hdr_t  hdr;
  bmc_warp_t warp;
  bmc_obmc_t obmc;

  assign hdr = fp_cmd_hdr;
  assign warp = bmc_warp_t'(fp_cmd_ext[255:0]);
  assign obmc = bmc_obmc_t'(fp_cmd_ext);

  // COMMAND GEOMETRY
  logic        sub;                         // 4:2:0 chroma plane
  logic [12:0] last_x;
  logic [12:0] last_y;
  logic [6:0]  part_w;
  logic [6:0]  part_h;
  logic        part_col;                    // 64x64 part column and row
  logic        part_row;
  logic        more_cols;
  logic        more_rows;
  logic [6:0]  col_base;                    // part origin within the block
  logic [6:0]  row_base;

  assign sub = (hdr.plane != 2'd0);
  assign part_w = (hdr.log2w >= 3'd6) ? 7'd64 : 7'(8'd1 << hdr.log2w);
  assign part_h = (hdr.log2h >= 3'd6) ? 7'd64 : 7'(8'd1 << hdr.log2h);
  assign more_cols = (hdr.log2w == 3'd7) && !part_col;
  assign more_rows = (hdr.log2h == 3'd7) && !part_row;
  assign col_base = {part_col, 6'd0};
  assign row_base = {part_row, 6'd0};

  always_ff @(posedge clk) begin
    if (state == S_IDLE) begin
      last_x <= sub ? {1'b0, cfg.width_m1[12:1]} : cfg.width_m1;
      last_y <= sub ? {1'b0, cfg.height_m1[12:1]} : cfg.height_m1;
    end
  end

  // WARP CORNERS
  // The corner sub-blocks give the extremes of an affine projection, so each
  // bound is one product sum whose corner is picked by the coefficient signs.
  logic [13:0] part_x;
  logic [13:0] part_y;
  logic [14:0] corner_x_first;              // source positions of the corner sub-blocks
  logic [14:0] corner_x_last;
  logic [14:0] corner_y_first;
  logic [14:0] corner_y_last;
  logic        mac_pass;                    // 0 for the low bounds, 1 for the high ones
  logic [3:0]  mac_bit;
  logic signed [48:0] acc_x;
  logic signed [48:0] acc_y;
  logic signed [15:0] ix4_low;
  logic signed [15:0] iy4_low;
  logic signed [15:0] ix4_high;
  logic signed [15:0] iy4_high;

  assign part_x = 14'(hdr.x) + 14'(col_base);
  assign part_y = 14'(hdr.y) + 14'(row_base);

  always_ff @(posedge clk) begin
    if (state == S_PART) begin
      corner_x_first <= 15'(part_x + 14'd4) << sub;
      corner_x_last <= 15'(part_x + 14'(part_w) - 14'd4) << sub;
      corner_y_first <= 15'(part_y + 14'd4) << sub;
      corner_y_last <= 15'(part_y + 14'(part_h) - 14'd4) << sub;
    end
  end

  // operands of the current pass, shifted out from the top bit
  logic [14:0] x_for_x;
  logic [14:0] y_for_x;
  logic [14:0] x_for_y;
  logic [14:0] y_for_y;

  always_ff @(posedge clk) begin
    if (state == S_CORNER || state == S_MAC_SUM) begin
      x_for_x <= (warp.wm2[31] ^ (state == S_MAC_SUM)) ? corner_x_last : corner_x_first;
      y_for_x <= (warp.wm3[31] ^ (state == S_MAC_SUM)) ? corner_y_last : corner_y_first;
      x_for_y <= (warp.wm4[31] ^ (state == S_MAC_SUM)) ? corner_x_last : corner_x_first;
      y_for_y <= (warp.wm5[31] ^ (state == S_MAC_SUM)) ? corner_y_last : corner_y_first;
    end else if (state == S_MAC) begin
      x_for_x <= x_for_x << 1;
      y_for_x <= y_for_x << 1;
      x_for_y <= x_for_y << 1;
      y_for_y <= y_for_y << 1;
    end
  end

  logic signed [48:0] term_x2;
  logic signed [48:0] term_x3;
  logic signed [48:0] term_y4;
  logic signed [48:0] term_y5;

  assign term_x2 = x_for_x[14] ? 49'(warp.wm2) : 49'sd0;
  assign term_x3 = y_for_x[14] ? 49'(warp.wm3) : 49'sd0;
  assign term_y4 = x_for_y[14] ? 49'(warp.wm4) : 49'sd0;
  assign term_y5 = y_for_y[14] ? 49'(warp.wm5) : 49'sd0;

  logic signed [48:0] dst_x;
  logic signed [48:0] dst_y;
  logic signed [15:0] ix4;
  logic signed [15:0] iy4;

  assign dst_x = acc_x + 49'(warp.wm0);
  assign dst_y = acc_y + 49'(warp.wm1);

  // Positions far outside the plane are saturated, as they clamp to an edge.
  function automatic logic signed [15:0] integer_part(input logic signed [48:0] dst, input logic half);
    logic signed [32:0] whole;
    whole = half ? 33'(dst >>> 17) : 33'(dst >>> 16);
    if (whole > 33'sd16383) begin
      return 16'sd16383;
    end else if (whole < -33'sd16384) begin
      return -16'sd16384;
    end else begin
      return 16'(whole);
    end
  endfunction

  assign ix4 = integer_part(dst_x, sub);
  assign iy4 = integer_part(dst_y, sub);

  always_ff @(posedge clk) begin
    if (state == S_PART) begin
      acc_x <= 49'sd0;
      acc_y <= 49'sd0;
    end else if (state == S_MAC) begin
      acc_x <= (acc_x <<< 1) + term_x2 + term_x3;
      acc_y <= (acc_y <<< 1) + term_y4 + term_y5;
    end else if (state == S_MAC_SUM) begin
      acc_x <= 49'sd0;
      acc_y <= 49'sd0;
      if (mac_pass) begin
        ix4_high <= ix4;
        iy4_high <= iy4;
      end else begin
        ix4_low <= ix4;
        iy4_low <= iy4;
      end
    end
  end

  // WINDOW PIPELINE, STAGE 0: REGION WITHIN THE PART AND MOTION VECTOR
  kind_t       win_kind;
  logic [2:0]  nbr;                         // neighbor index, left ones at 4 to 7
  bmc_nbr_t    nbr_sel;
  logic        win_issue;

  assign nbr_sel = nbr[2] ? obmc.left[nbr[1:0]] : obmc.above[nbr[1:0]];

  logic [7:0] edge_first;
  logic [7:0] edge_last;
  logic [7:0] depth_last;
  logic [6:0] reg_col0;
  logic [6:0] reg_col1;
  logic [6:0] reg_row0;
  logic [6:0] reg_row1;

  assign edge_first = {1'b0, nbr_sel.offset4, 2'd0};
  assign edge_last = {1'b0, nbr_sel.offset4 + nbr_sel.length4_m1, 2'd3};
  assign depth_last = nbr[2] ? 8'((9'd1 << hdr.left_depth_log2) - 9'd1)
                             : 8'((9'd1 << hdr.above_depth_log2) - 9'd1);

  // block-relative region of the window, cut to the part
  always_comb begin
    logic [7:0] col0;
    logic [7:0] col1;
    logic [7:0] row0;
    logic [7:0] row1;
    if (win_kind != K_NBR) begin
      col0 = 8'(col_base);
      col1 = 8'(col_base) + 8'(part_w) - 8'd1;
      row0 = 8'(row_base);
      row1 = 8'(row_base) + 8'(part_h) - 8'd1;
    end else if (nbr[2]) begin
      col0 = 8'd0;
      col1 = depth_last;
      row0 = edge_first;
      row1 = edge_last;
    end else begin
      col0 = edge_first;
      col1 = edge_last;
      row0 = 8'd0;
      row1 = depth_last;
    end
    if (col0 < 8'(col_base)) begin
      col0 = 8'(col_base);
    end
    if (col1 > 8'(col_base) + 8'(part_w) - 8'd1) begin
      col1 = 8'(col_base) + 8'(part_w) - 8'd1;
    end
    if (row0 < 8'(row_base)) begin
      row0 = 8'(row_base);
    end
    if (row1 > 8'(row_base) + 8'(part_h) - 8'd1) begin
      row1 = 8'(row_base) + 8'(part_h) - 8'd1;
    end
    reg_col0 = col0[6:0];
    reg_col1 = col1[6:0];
    reg_row0 = row0[6:0];
    reg_row1 = row1[6:0];
  end

  logic signed [15:0] mv_row;
  logic signed [15:0] mv_col;

  always_comb begin
    case (win_kind)
      K_OWN0: begin
        mv_row = hdr.mv0_row;
        mv_col = hdr.mv0_col;
      end
      K_OWN1: begin
        mv_row = hdr.mv1_row;
        mv_col = hdr.mv1_col;
      end
      default: begin
        mv_row = nbr_sel.mv_row;
        mv_col = nbr_sel.mv_col;
      end
    endcase
  end

  logic               valid_w0;
  logic               warp_w0;
  logic               empty_w0;
  logic [6:0]         col0_w0;
  logic [6:0]         col1_w0;
  logic [6:0]         row0_w0;
  logic [6:0]         row1_w0;
  logic signed [12:0] shift_x_w0;           // whole-sample motion
  logic signed [12:0] shift_y_w0;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_w0 <= 1'b0;
    end else begin
      valid_w0 <= win_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (win_issue) begin
      warp_w0 <= (hdr.mode == MODE_WARP);
      empty_w0 <= (reg_col0 > reg_col1) || (reg_row0 > reg_row1);
      col0_w0 <= reg_col0;
      col1_w0 <= reg_col1;
      row0_w0 <= reg_row0;
      row1_w0 <= reg_row1;
      shift_x_w0 <= sub ? 13'(mv_col >>> 4) : 13'(mv_col >>> 3);
      shift_y_w0 <= sub ? 13'(mv_row >>> 4) : 13'(mv_row >>> 3);
    end
  end

  // STAGE 1: SAMPLE BOUNDS
  // Eight taps reach 3 samples before and 4 after each output position; a
  // warp sub-block reads 7 either side of its centre.
  logic               valid_w1;
  logic               empty_w1;
  logic signed [16:0] xa_w1;
  logic signed [16:0] xb_w1;
  logic signed [16:0] ya_w1;
  logic signed [16:0] yb_w1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_w1 <= 1'b0;
    end else begin
      valid_w1 <= valid_w0;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_w0) begin
      empty_w1 <= empty_w0 && !warp_w0;
      if (warp_w0) begin
        xa_w1 <= 17'(ix4_low) - 17'sd7;
        xb_w1 <= 17'(ix4_high) + 17'sd7;
        ya_w1 <= 17'(iy4_low) - 17'sd7;
        yb_w1 <= 17'(iy4_high) + 17'sd7;
      end else begin
        xa_w1 <= 17'(hdr.x) + 17'(col0_w0) + 17'(shift_x_w0) - 17'sd3;
        xb_w1 <= 17'(hdr.x) + 17'(col1_w0) + 17'(shift_x_w0) + 17'sd4;
        ya_w1 <= 17'(hdr.y) + 17'(row0_w0) + 17'(shift_y_w0) - 17'sd3;
        yb_w1 <= 17'(hdr.y) + 17'(row1_w0) + 17'(shift_y_w0) + 17'sd4;
      end
    end
  end

  // STAGE 2: CLAMP TO THE PLANE, TILES AND SUPER-TILES
  function automatic logic [12:0] clamp(input logic signed [16:0] value, input logic [12:0] last);
    if (value < 17'sd0) begin
      return 13'd0;
    end else if (value > 17'(last)) begin
      return last;
    end else begin
      return value[12:0];
    end
  endfunction

  // exact for every tile column below 512
  function automatic logic [7:0] third(input logic [8:0] value);
    return 8'((18'(value) * 18'd171) >> 9);
  endfunction

  typedef struct packed {
    logic [8:0]  tx0;                       // tile columns
    logic [8:0]  tx1;
    logic [10:0] ty0;                       // tile rows
    logic [10:0] ty1;
    logic [7:0]  sx0;                       // super-tile columns
    logic [7:0]  sx1;
  } box_t;

  logic        valid_w2;
  logic        empty_w2;
  box_t        win_w2;
  logic [8:0]  tile_x0;
  logic [8:0]  tile_x1;
  logic [10:0] tile_y0;
  logic [10:0] tile_y1;

  assign tile_x0 = 9'(clamp(xa_w1, last_x) >> 4);
  assign tile_x1 = 9'(clamp(xb_w1, last_x) >> 4);
  assign tile_y0 = 11'(clamp(ya_w1, last_y) >> 2);
  assign tile_y1 = 11'(clamp(yb_w1, last_y) >> 2);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_w2 <= 1'b0;
    end else begin
      valid_w2 <= valid_w1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_w1) begin
      empty_w2 <= empty_w1;
      win_w2.tx0 <= tile_x0;
      win_w2.tx1 <= tile_x1;
      win_w2.ty0 <= tile_y0;
      win_w2.ty1 <= tile_y1;
      win_w2.sx0 <= third(tile_x0);
      win_w2.sx1 <= third(tile_x1);
    end
  end

  // FOOTPRINT UNDER CONSTRUCTION
  box_t       box;
  logic [2:0] ref_slot;
  logic [9:0] serves;
  logic [7:0] own_slots;                    // slots of the own window alone
  logic [7:0] sep_mask;                     // neighbors that get a footprint of their own
  logic [7:0] nbr_left;                     // neighbors still to visit

  // slot count of a box, with bit 9 set for one wider than 4 super-tiles or
  // taller than 128 tile rows, which never fits
  function automatic logic [9:0] slot_count(input logic [7:0] sx0, input logic [7:0] sx1,
                                            input logic [10:0] ty0, input logic [10:0] ty1);
    logic [7:0]  width;
    logic [10:0] height;
    width = sx1 - sx0 + 8'd1;
    height = ty1 - ty0 + 11'd1;
    return {(width > 8'd4) || (height > 11'd128), 9'(width[2:0]) * 9'(height[7:0])};
  endfunction

  box_t       grown;
  logic [8:0] grown_slots;
  logic       grown_too_big;
  logic       join_ok;

  always_comb begin
    grown.tx0 = (win_w2.tx0 < box.tx0) ? win_w2.tx0 : box.tx0;
    grown.tx1 = (win_w2.tx1 > box.tx1) ? win_w2.tx1 : box.tx1;
    grown.ty0 = (win_w2.ty0 < box.ty0) ? win_w2.ty0 : box.ty0;
    grown.ty1 = (win_w2.ty1 > box.ty1) ? win_w2.ty1 : box.ty1;
    grown.sx0 = (win_w2.sx0 < box.sx0) ? win_w2.sx0 : box.sx0;
    grown.sx1 = (win_w2.sx1 > box.sx1) ? win_w2.sx1 : box.sx1;
  end

  always_ff @(posedge clk) begin
    if (state == S_WINDOW_WAIT && valid_w2) begin
      {grown_too_big, grown_slots} <= slot_count(grown.sx0, grown.sx1, grown.ty0, grown.ty1);
    end
  end

  assign join_ok = !grown_too_big && (grown_slots <= 9'd128)
                && ({1'b0, grown_slots, 1'b0} <= 11'(own_slots) * 11'd3);

  // PHASES OF A PART
  typedef enum logic [1:0] {
    P_OWN0,                                 // own window, then the join scan
    P_JOIN,
    P_OWN1,
    P_SEP
  } phase_t;

  phase_t phase;
  logic [1:0] win_count;

  // first neighbor of a mask, above ones first
  function automatic logic [2:0] first_of(input logic [7:0] mask);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (mask[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  logic [7:0] nbr_valid;
  logic       same_ref;

  for (genvar i = 0; i < 4; i++) begin : g_valid
    assign nbr_valid[i] = obmc.above[i].valid;
    assign nbr_valid[4 + i] = obmc.left[i].valid;
  end

  assign same_ref = (nbr_sel.ref_slot == hdr.ref0);

  // ALLOCATION
  logic [8:0] free_slots;
  logic [7:0] alloc_ptr;
  logic [4:0] release_count;
  logic [7:0] release_mem [RELEASE_DEPTH];
  logic [3:0] release_head;
  logic [3:0] release_tail;
  logic [8:0] fp_slots;
  logic [2:0] fp_width;
  logic [5:0] fp_height;
  logic       alloc;
  logic       emitter_busy;
  logic       handoff;

  assign fp_slots = slot_count(box.sx0, box.sx1, box.ty0, box.ty1)[8:0];
  assign fp_width = 3'(box.sx1 - box.sx0 + 8'd1);
  assign fp_height = 6'(box.ty1 - box.ty0 + 11'd1);

  assign alloc = (state == S_ALLOC) && ({1'b0, free_slots} >= {1'b0, fp_slots})
              && (release_count != 5'(RELEASE_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      free_slots <= 9'd256;
      alloc_ptr <= 8'd0;
      release_count <= 5'd0;
      release_head <= 4'd0;
      release_tail <= 4'd0;
    end else begin
      free_slots <= free_slots - (alloc ? fp_slots : 9'd0)
                  + (fp_release ? {1'b0, release_mem[release_head]} : 9'd0);
      if (alloc) begin
        alloc_ptr <= alloc_ptr + fp_slots[7:0];
        release_tail <= release_tail + 4'd1;
      end
      if (fp_release) begin
        release_head <= release_head + 4'd1;
      end
      release_count <= release_count + 5'(alloc) - 5'(fp_release);
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      release_mem[release_tail] <= fp_slots[7:0];
    end
  end

  // DESCRIPTOR
  logic last_of_part;

  always_ff @(posedge clk) begin
    if (rst) begin
      fp_valid <= 1'b0;
    end else if (alloc) begin
      fp_valid <= 1'b1;
    end else if (fp_ready) begin
      fp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      fp_desc.slot_base <= alloc_ptr;
      fp_desc.st_x0 <= box.sx0;
      fp_desc.tile_y0 <= box.ty0;
      fp_desc.st_w <= fp_width;
      fp_desc.tile_h <= fp_height;
      fp_desc.serves <= serves;
      fp_desc.last_of_part <= last_of_part;
    end
  end

  // CONTROL
  logic [7:0] sep_after;                    // separate neighbors after the current one
  logic [7:0] nbr_next;                     // neighbors still to visit after the current one
  logic       rows_pending;

  assign sep_after = (phase == P_SEP) ? (sep_mask & ~((8'd2 << nbr) - 8'd1)) : sep_mask;
  assign nbr_next = (phase == P_JOIN) ? (nbr_left & ~(8'd1 << nbr)) : nbr_left;
  assign last_of_part = (phase == P_OWN1) || (!(hdr.compound && phase == P_OWN0) && (sep_after == 8'd0));
  assign handoff = rows_pending && !emitter_busy;
  assign win_issue = (state == S_WINDOW);
  assign fp_cmd_ready = (state == S_NEXT) && last_of_part && !more_cols && !more_rows;

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_pending <= 1'b0;
    end else if (alloc) begin
      rows_pending <= 1'b1;
    end else if (handoff) begin
      rows_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      part_col <= 1'b0;
      part_row <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          part_col <= 1'b0;
          part_row <= 1'b0;
          if (fp_cmd_valid) begin
            state <= S_PART;
          end
        end

        S_PART: begin
          phase <= P_OWN0;
          win_kind <= K_OWN0;
          sep_mask <= 8'd0;
          nbr_left <= (hdr.mode == MODE_OBMC) ? nbr_valid : 8'd0;
          mac_pass <= 1'b0;
          mac_bit <= 4'(MAC_BITS - 1);
          state <= (hdr.mode == MODE_WARP) ? S_CORNER : S_WINDOW;
        end

        S_CORNER: begin
          state <= S_MAC;
        end

        S_MAC: begin
          mac_bit <= mac_bit - 4'd1;
          if (mac_bit == 4'd0) begin
            state <= S_MAC_SUM;
          end
        end

        S_MAC_SUM: begin
          mac_pass <= 1'b1;
          mac_bit <= 4'(MAC_BITS - 1);
          state <= mac_pass ? S_WINDOW : S_MAC;
        end

        S_WINDOW: begin
          win_count <= 2'(WIN_LATENCY - 1);
          state <= S_WINDOW_WAIT;
        end

        S_WINDOW_WAIT: begin
          win_count <= win_count - 2'd1;
          if (win_count == 2'd0) begin
            case (phase)
              P_OWN0: begin
                box <= win_w2;
                own_slots <= slot_count(win_w2.sx0, win_w2.sx1, win_w2.ty0, win_w2.ty1)[7:0];
                ref_slot <= hdr.ref0;
                serves <= 10'd1 << SERVE_REF0;
                state <= S_JOIN;
              end
              P_JOIN: begin
                state <= S_JOIN;
              end
              P_OWN1: begin
                box <= win_w2;
                ref_slot <= hdr.ref1;
                serves <= 10'd1 << SERVE_REF1;
                state <= S_ALLOC;
              end
              default: begin
                box <= win_w2;
                ref_slot <= nbr_sel.ref_slot;
                serves <= 10'd1 << (SERVE_ABOVE + int'(nbr));
                state <= S_ALLOC;
              end
            endcase
          end
        end

        // Visits the valid neighbors in order. One on the own reference joins
        // when the grown box stays within 1.5 times the own window's slots.
        S_JOIN: begin
          if (phase == P_JOIN) begin
            nbr_left <= nbr_next;
            if (!empty_w2) begin
              if (same_ref && join_ok) begin
                box <= grown;
                serves[SERVE_ABOVE + int'(nbr)] <= 1'b1;
              end else begin
                sep_mask[nbr] <= 1'b1;
              end
            end
          end
          if (nbr_next != 8'd0) begin
            phase <= P_JOIN;
            nbr <= first_of(nbr_next);
            win_kind <= K_NBR;
            state <= S_WINDOW;
          end else begin
            phase <= P_OWN0;
            state <= S_ALLOC;
          end
        end

        S_ALLOC: begin
          if (alloc) begin
            state <= S_EMIT;
          end
        end

        S_EMIT: begin
          if (!rows_pending && !fp_valid) begin
            state <= S_NEXT;
          end
        end

        default: begin
          if (!last_of_part) begin
            if (phase == P_OWN0 && hdr.compound) begin
              phase <= P_OWN1;
              win_kind <= K_OWN1;
            end else begin
              phase <= P_SEP;
              nbr <= first_of(sep_after);
              win_kind <= K_NBR;
            end
            state <= S_WINDOW;
          end else if (more_cols) begin
            part_col <= 1'b1;
            state <= S_PART;
          end else if (more_rows) begin
            part_col <= 1'b0;
            part_row <= 1'b1;
            state <= S_PART;
          end else begin
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  // ROW EMITTER
  // Works through the rows of the last footprint handed over while the next
  // one is computed. The first row address needs tile_y0 * pitch, which is
  // formed by shift and add, one multiplier bit per cycle.
  typedef enum logic [1:0] {
    E_IDLE,
    E_MULTIPLY,
    E_ROWS
  } emit_state_t;

  emit_state_t emit_state;
  logic [34:0] emit_addr;
  logic [29:0] emit_multiplicand;
  logic [10:0] emit_multiplier;
  logic [18:0] emit_pitch;
  logic [5:0]  emit_rows;
  logic [2:0]  emit_width;
  logic [7:0]  emit_slot;
  logic [1:0]  emit_tile;
  logic [3:0]  emit_count;

  logic [34:0] plane_base;
  logic [18:0] plane_pitch;
  logic [26:0] plane_offset;

  always_comb begin
    case (hdr.plane)
      2'd1: plane_offset = cfg.cb_offset[31:5];
      2'd2: plane_offset = cfg.cr_offset[31:5];
      default: plane_offset = 27'd0;
    endcase
  end

  assign plane_pitch = (hdr.plane == 2'd0) ? cfg.luma_pitch[23:5] : cfg.chroma_pitch[23:5];
  assign plane_base = cfg.ref_base[ref_slot][39:5] + 35'(plane_offset) + 35'(box.tx0) * 35'd3;

  assign emitter_busy = (emit_state != E_IDLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_state <= E_IDLE;
    end else begin
      case (emit_state)
        E_IDLE: begin
          if (handoff) begin
            emit_state <= E_MULTIPLY;
          end
        end
        E_MULTIPLY: begin
          if (emit_multiplier == 11'd0) begin
            emit_state <= E_ROWS;
          end
        end
        default: begin
          if (fetch_ready && emit_rows == 6'd1) begin
            emit_state <= E_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      emit_addr <= plane_base;
      emit_multiplicand <= 30'(plane_pitch);
      emit_multiplier <= box.ty0;
      emit_pitch <= plane_pitch;
      emit_rows <= fp_height;
      emit_width <= fp_width;
      emit_slot <= fp_desc.slot_base;
      emit_tile <= 2'(box.tx0 - 9'(box.sx0) * 9'd3);
      emit_count <= 4'(box.tx1 - box.tx0 + 9'd1);
    end else if (emit_state == E_MULTIPLY) begin
      if (emit_multiplier[0]) begin
        emit_addr <= emit_addr + 35'(emit_multiplicand);
      end
      emit_multiplicand <= emit_multiplicand << 1;
      emit_multiplier <= emit_multiplier >> 1;
    end else if (emit_state == E_ROWS && fetch_ready) begin
      emit_addr <= emit_addr + 35'(emit_pitch);
      emit_rows <= emit_rows - 6'd1;
      emit_slot <= emit_slot + 8'(emit_width);
    end
  end

  assign fetch_valid = (emit_state == E_ROWS);
  assign fetch_addr = emit_addr;
  assign fetch_count = emit_count;
  assign fetch_slot = emit_slot;
  assign fetch_tile = emit_tile;
  assign fetch_fp_last = (emit_rows == 6'd1);

  assign idle = (state == S_IDLE) && !emitter_busy && !fp_valid;

  // fields that only the window sequencer reads
  logic unused_fields;

  assign unused_fields = ^{cfg.bit_depth_10, hdr.frame_start, hdr.filter_x, hdr.filter_y,
                           warp[63:0], nbr_sel.valid, nbr_sel.filter_x, nbr_sel.filter_y};

endmodule
