// Walks each command's windows in output order and issues one tile-buffer read per lane cycle.
module bmc_window_seq
  import bmc_pkg::*;
#(
  localparam int GROUPS = 16 / LANES,                    // column groups of a 16-wide unit
  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1,
  localparam int HOLD_ADDR = 4 + GROUP_BITS,
  localparam int WARP_GROUPS = 8 / LANES,
  localparam int WARP_GROUP_BITS = (WARP_GROUPS > 1) ? $clog2(WARP_GROUPS) : 1
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  bmc_cfg_t                    cfg,

  // COMMANDS
  input  logic                        seq_cmd_valid,
  output logic                        seq_cmd_ready,
  input  bmc_hdr_t                    seq_cmd_hdr,
  input  bmc_ext_t                    seq_cmd_ext,

  // FOOTPRINTS AND FILL PROGRESS
  input  logic                        fp_valid,
  output logic                        fp_ready,
  input  bmc_fp_t                     fp_desc,
  input  logic [4:0]                  fill_done_count,
  input  logic [5:0]                  fill_rows,
  output logic                        fp_release,

  // TILE-BUFFER READ PORT
  output logic                        rd_req,
  output logic [1:0]                  rd_row_bank,
  output logic [3:0]                  rd_cb_en,
  output logic [3:0][7:0]             rd_cb_slot,
  input  logic                        rd_hold,

  // AFFINE PHASE UNIT
  output logic                        proj_start,
  output logic [14:0]                 proj_src_x,
  output logic [14:0]                 proj_src_y,
  output logic                        proj_sub,
  output bmc_warp_t                   proj_warp,
  input  logic                        proj_valid,
  output logic                        proj_take,
  input  logic signed [15:0]          proj_ix4,
  input  logic signed [15:0]          proj_iy4,
  input  logic signed [17:0]          proj_hbase,
  input  logic signed [17:0]          proj_vbase,
  output logic                        step_issue,
  output logic                        step_first,
  output logic                        step_row_end,
  output logic                        step_vrow,
  output logic [WARP_GROUP_BITS-1:0]  step_group,
  output logic signed [17:0]          step_hbase,
  output logic signed [17:0]          step_vbase,
  output logic signed [15:0]          step_alpha,
  output logic signed [15:0]          step_beta,
  output logic signed [15:0]          step_gamma,
  output logic signed [15:0]          step_delta,
  input  logic [LANES-1:0][7:0]       aff_hidx_s02,
  input  logic [LANES-1:0][7:0]       aff_vidx_s02,

  // ALIGNMENT
  output logic                        aln_valid_s01,
  output logic [1:0]                  aln_bank_s01,
  output logic [3:0]                  aln_offset_s01,
  output logic [3:0]                  aln_left_s01,
  output logic [3:0]                  aln_span_s01,

  // FILTER LANES
  output logic [LANES-1:0]            ctl_valid_s03,
  output logic [LANES-1:0]            ctl_hwarp_s03,
  output logic [LANES-1:0][7:0]       ctl_hidx_s03,
  output logic [LANES-1:0]            ctl_vwarp_s03,
  output logic [LANES-1:0][7:0]       ctl_vidx_s03,
  output logic [LANES-1:0][2:0]       ctl_slot_s03,
  output logic [LANES-1:0]            ctl_ven_s03,
  output logic [LANES-1:0]            ctl_compound_s03,
  output logic [LANES-1:0]            ctl_bd10_s03,

  // OBMC BLENDER
  output logic                        beat_valid_s10,
  output logic                        beat_write_s10,
  output logic [LANES-1:0]            beat_strb_s10,
  output logic                        beat_last_s10,
  output logic [1:0]                  beat_blend_s10,
  output logic                        beat_hold_wr_s10,
  output logic [HOLD_ADDR-1:0]        beat_hold_addr_s10,
  output logic [2:0]                  beat_depth_s10,
  output logic [4:0]                  beat_mask_s10,

  // OUTPUT BUFFER
  input  logic                        credit_return,
  output logic                        launch_beat,       // simulation bookkeeping of the latency check

  output logic                        idle
);

  localparam logic [1:0] BLEND_NONE = 2'd0;
  localparam logic [1:0] BLEND_ABOVE = 2'd1;
  localparam logic [1:0] BLEND_LEFT = 2'd2;
  localparam int SERVES = 10;
  localparam int RING = 16;                  // footprints held, the current part's and later ones
  localparam int CREDIT_BITS = $clog2(OUT_DEPTH) + 1;

  typedef enum logic [2:0] {
    K_SIMPLE,
    K_WARP,
    K_OWN,
    K_ABOVE,
    K_LEFT
  } kind_t;

  // An allocated footprint, kept from its arrival until its part is built.
  typedef struct packed {
    logic [7:0]        slot_base;
    logic [3:0]        st_x0;                 // low bits: slots and columns wrap at 256
    logic [5:0]        tile_y0;
    logic [2:0]        st_w;
    logic [SERVES-1:0] serves;
    logic              last_of_part;
  } footprint_t;

  // A window as the enumerator hands it to the builder.
  typedef struct packed {
    kind_t                            kind;
    logic [3:0]                       source;       // SERVE_* bit of the window
    logic [6:0]                       col;          // block column of output column 0
    logic [6:0]                       row;          // block row of output row 0
    logic [6:0]                       rows_m1;      // window rows minus 1
    logic [4:0]                       width;        // lanes valid where their column is below this
    logic [GROUP_BITS-1:0]            groups_m1;
    logic [GROUPS-1:0][GROUP_BITS-1:0] group_list;  // column group of each read of a row
    logic [3:0]                       unit_row0;    // unit row of output row 0
    logic [2:0]                       depth;        // log2 of the blend's overlap depth
    logic [4:0]                       mask_base;
    logic                             last_part;
    logic                             last_cmd;
  } spec_t;

  // Window fields that the reads use. Warp and OBMC fields share their bits.
  typedef struct packed {
    logic signed [17:0]    hbase;
    logic signed [17:0]    vbase;
    logic signed [15:0]    alpha;
    logic signed [15:0]    beta;
    logic signed [15:0]    gamma;
    logic signed [15:0]    delta;
  } warp_fields_t;

  localparam int OBMC_BITS = 26 + GROUPS;

  typedef struct packed {
    logic [$bits(warp_fields_t)-OBMC_BITS-1:0] spare;
    logic [4:0]            above_rows;   // unit rows with an above overlap
    logic [GROUPS-1:0]     above_groups; // column groups with an above overlap
    logic [3:0]            left_quads;   // 4-row quads of the unit with a left overlap
    logic [4:0]            left_cols;    // unit columns with a left overlap
    logic [3:0]            unit_row0;
    logic [2:0]            depth;
    logic [4:0]            mask_base;
  } obmc_fields_t;

  typedef union packed {
    warp_fields_t warp;
    obmc_fields_t obmc;
  } mode_fields_t;

  typedef struct packed {
    kind_t                 kind;
    logic                  compound;
    logic [6:0]            rows_m1;
    logic [GROUP_BITS-1:0] groups_m1;
    logic [4:0]            width;
    logic                  last_cmd;
    logic [3:0]            releases;     // footprints freed after the last read
    mode_fields_t          mode;
  } window_t;

  // One column group of a window: where its reads go, fixed for the window.
  typedef struct packed {
    logic [GROUP_BITS-1:0] group;
    logic [8:0]            seq;          // footprint that it reads
    logic [1:0]            bank;         // column bank of the first word
    logic                  two_words;
    logic [3:0]            offset;
    logic [3:0]            left;
    logic [3:0]            span;
    logic [6:0]            hidx;
    logic [6:0]            vidx;
  } group_t;

  // Row walk of a column group. Rows above the plane repeat row 0 and rows
  // below it repeat the last row, so the walk counts the reads still to come
  // before it enters the plane and the steps left before it reaches the last row.
  typedef struct packed {
    logic [6:0]            rows_before;
    logic [6:0]            rows_inside;
    logic [2:0]            st_w;
    logic [1:0]            row_bank;
    logic [5:0]            tile_row;     // tile row within the footprint
    logic [7:0]            first_slot;   // slot of the first word in this row
    logic [7:0]            second_slot;  // slot of the second word
  } walk_t;

  // One read, as it waits to issue.
  typedef struct packed {
    logic                  window_bank;
    logic [1:0]            row_bank;
    logic [3:0]            cb_en;
    logic [3:0][7:0]       cb_slot;
    logic [8:0]            seq;
    logic [5:0]            tile_row;
    logic                  beat_write;
    logic                  first;
    logic                  row_end;
    logic                  last_read;
    logic [LANES-1:0]      lanes;
    logic                  warp;
    logic [6:0]            hidx;
    logic [6:0]            vidx;
    logic [GROUP_BITS-1:0] group;
    logic                  ven;
    logic                  compound;
    logic [1:0]            aln_bank;
    logic [3:0]            offset;
    logic [3:0]            left;
    logic [3:0]            span;
    logic [LANES-1:0]      strb;
    logic                  last;
    logic [1:0]            blend;
    logic                  hold_wr;
    logic [HOLD_ADDR-1:0]  hold_addr;
    logic [2:0]            depth;
    logic [4:0]            mask;
  } read_t;

  typedef struct packed {
    logic [LANES-1:0]      lanes;
    logic                  warp;
    logic [6:0]            hidx;
    logic [6:0]            vidx;
    logic [GROUP_BITS-1:0] group;
    logic                  ven;
    logic                  compound;
  } lane_ctl_t;

  typedef struct packed {
    logic [1:0] bank;
    logic [3:0] offset;
    logic [3:0] left;
    logic [3:0] span;
  } align_ctl_t;

  typedef struct packed {
    logic                 write;
    logic [LANES-1:0]     strb;
    logic                 last;
    logic [1:0]           blend;
    logic                 hold_wr;
    logic [HOLD_ADDR-1:0] hold_addr;
    logic [2:0]           depth;
    logic [4:0]           mask;
  } beat_ctl_t;

  function automatic logic [GROUP_BITS:0] groups_of(input logic [4:0] width);
    return (GROUP_BITS+1)'((width + 5'(LANES - 1)) / 5'(LANES));
  endfunction

  // Word of a column within a footprint (at most 199), from its column / 4.
  function automatic logic [4:0] word_of(input logic [5:0] quad);
    logic [4:0] word;
    word = '0;
    for (int i = 1; i < 17; i++) begin
      if (quad >= 6'(3 * i)) begin
        word = 5'(i);
      end
    end
    return word;
  endfunction

  function automatic logic [2:0] filter_index(input logic [1:0] filter, input logic narrow);
    if (narrow && (filter == 2'd0 || filter == 2'd2)) begin
      return 3'd4;
    end
    if (narrow && filter == 2'd1) begin
      return 3'd5;
    end
    return {1'b0, filter};
  endfunction

  function automatic logic [12:0] clamp13(input logic signed [15:0] value, input logic [12:0] last);
    if (value < 0) begin
      return '0;
    end
    if (value > $signed({3'b0, last})) begin
      return last;
    end
    return value[12:0];
  endfunction

  // COMMAND FIELDS
  // The loops and the builder's sums take their fields from registers loaded
  // as the command is accepted, because the queue's read port arrives late in
  // the cycle. Motion vectors and filters are taken from the port by the
  // builder's select stage, and the warp model by the affine unit.
  typedef struct packed {
    logic [1:0]            mode;
    logic                  compound;
    logic                  sub;                // chroma plane
    logic [2:0]            log2w;
    logic [2:0]            log2h;
    logic [12:0]           x;
    logic [12:0]           y;
    logic [2:0]            above_depth_log2;
    logic [2:0]            left_depth_log2;
    logic [3:0]            above_valid;
    logic [3:0][4:0]       above_first4;       // first column of each region / 4
    logic [3:0][5:0]       above_last4;        // last column / 4
    logic [3:0]            left_valid;
    logic [3:0][4:0]       left_first4;        // first row of each region / 4
    logic [3:0][5:0]       left_end4;          // row after the region / 4
  } command_t;

  bmc_hdr_t   hdr;
  bmc_obmc_t  nbr;
  bmc_warp_t  warp;
  command_t   cmd;
  command_t   cmd_next;
  logic [2:0] part_log2w;
  logic [2:0] part_log2h;
  logic [2:0] unit_log2w;
  logic [2:0] unit_log2h;
  logic [6:0] unit_w;
  logic [6:0] unit_h;
  logic [6:0] part_w;
  logic [6:0] part_h;
  logic       wide;                         // two parts across
  logic       tall;
  logic [5:0] above_depth;
  logic [5:0] left_depth;
  logic       any_above;
  logic       any_left;

  assign hdr = seq_cmd_hdr;
  assign nbr = bmc_obmc_t'(seq_cmd_ext);
  assign warp = bmc_warp_t'(seq_cmd_ext[$bits(bmc_warp_t)-1:0]);

  always_comb begin
    cmd_next.mode = hdr.mode;
    cmd_next.compound = hdr.compound;
    cmd_next.sub = hdr.plane != 2'd0;
    cmd_next.log2w = hdr.log2w;
    cmd_next.log2h = hdr.log2h;
    cmd_next.x = hdr.x;
    cmd_next.y = hdr.y;
    cmd_next.above_depth_log2 = hdr.above_depth_log2;
    cmd_next.left_depth_log2 = hdr.left_depth_log2;
    for (int i = 0; i < 4; i++) begin
      cmd_next.above_valid[i] = nbr.above[i].valid;
      cmd_next.above_first4[i] = nbr.above[i].offset4;
      cmd_next.above_last4[i] = 6'(nbr.above[i].offset4) + 6'(nbr.above[i].length4_m1);
      cmd_next.left_valid[i] = nbr.left[i].valid;
      cmd_next.left_first4[i] = nbr.left[i].offset4;
      cmd_next.left_end4[i] = 6'(nbr.left[i].offset4) + 6'(nbr.left[i].length4_m1) + 6'd1;
    end
  end

  assign part_log2w = (cmd.log2w > 3'd6) ? 3'd6 : cmd.log2w;
  assign part_log2h = (cmd.log2h > 3'd6) ? 3'd6 : cmd.log2h;
  assign unit_log2w = (cmd.log2w > 3'd4) ? 3'd4 : cmd.log2w;
  assign unit_log2h = (cmd.log2h > 3'd4) ? 3'd4 : cmd.log2h;
  assign unit_w = 7'd1 << unit_log2w;
  assign unit_h = 7'd1 << unit_log2h;
  assign part_w = 7'd1 << part_log2w;
  assign part_h = 7'd1 << part_log2h;
  assign wide = cmd.log2w == 3'd7;
  assign tall = cmd.log2h == 3'd7;
  assign above_depth = 6'd1 << cmd.above_depth_log2;
  assign left_depth = 6'd1 << cmd.left_depth_log2;
  assign any_above = cmd.above_valid != '0;
  assign any_left = cmd.left_valid != '0;

  // ENUMERATOR
  // Parts, then strips, sub-blocks or units and their passes, one window at a
  // time. The command stays at the port until its last window has passed the
  // builder's first stage.
  typedef enum logic [2:0] {
    E_IDLE,
    E_LOAD,
    E_UNIT,
    E_OVERLAP,
    E_SEARCH,
    E_SEGMENT,
    E_CALC,
    E_SPEC
  } enum_state_t;

  enum_state_t e_state;
  logic [12:0] last_x;                      // of the command's plane
  logic [12:0] last_y;
  logic        part_x;
  logic        part_y;
  logic [1:0]  strip;
  logic        ref1;
  logic [2:0]  sub_row;
  logic [2:0]  sub_col;
  logic [1:0]  unit_row;
  logic [1:0]  unit_col;
  logic [1:0]  pass;
  logic [7:0]  cursor;                      // first block row the left pass has not covered
  logic [3:0]  part_fps;                    // footprints of the part
  logic [8:0]  alloc_seq;                   // footprints received
  logic [8:0]  scan_seq;                    // next footprint to take into a part
  logic [8:0]  part_seq;                    // first footprint of the current part
  logic        part_first;                  // no footprint of the part taken yet
  logic [3:0]  serve_entry [SERVES];        // ring entry of the footprint serving each window
  spec_t       spec;
  logic        consume;
  logic        builder_drained;
  logic [7:0]  left_end;                    // end row of the current left segment
  footprint_t  ring [RING];
  logic [SERVES-1:0] scan_serves;
  logic        scan_last;
  logic        scan_take;

  localparam logic [1:0] PASS_OWN = 2'd0;
  localparam logic [1:0] PASS_ABOVE = 2'd1;
  localparam logic [1:0] PASS_LEFT = 2'd2;

  // Unit overlaps, found once per OBMC unit.
  logic [6:0]                        unit_x;
  logic [6:0]                        unit_y;
  logic [GROUPS-1:0]                 above_groups;
  logic [GROUPS-1:0][1:0]            above_nbr;
  logic [4:0]                        above_rows;
  logic [4:0]                        left_cols;
  logic [3:0]                        left_quads;
  logic                              above_exists;
  logic                              left_exists;

  assign above_exists = (above_rows != '0) && (above_groups != '0);
  assign left_exists = (left_cols != '0) && (left_quads != '0);

  logic [6:0]             next_unit_x;
  logic [6:0]             next_unit_y;
  logic [GROUPS-1:0]      next_above_groups;
  logic [GROUPS-1:0][1:0] next_above_nbr;
  logic [4:0]             next_above_rows;
  logic [4:0]             next_left_cols;
  logic [3:0]             next_left_quads;

  always_comb begin
    logic [5:0] col4;
    logic [5:0] quad;
    logic [6:0] depth_rows;
    logic [6:0] depth_cols;
    next_unit_x = {part_x, 6'd0} + 7'(unit_col) * unit_w;
    next_unit_y = {part_y, 6'd0} + 7'(unit_row) * unit_h;
    next_above_groups = '0;
    next_above_nbr = '0;
    for (int g = 0; g < GROUPS; g++) begin
      col4 = 6'((unit_x + 7'(LANES * g)) >> 2);
      for (int i = 3; i >= 0; i--) begin
        if (cmd.above_valid[i] && col4 >= 6'(cmd.above_first4[i]) && col4 <= cmd.above_last4[i]
            && 7'(LANES * g) < unit_w) begin
          next_above_groups[g] = 1'b1;
          next_above_nbr[g] = 2'(i);
        end
      end
    end
    depth_rows = 7'(above_depth) - unit_y;
    if (!any_above || unit_y >= 7'(above_depth)) begin
      next_above_rows = '0;
    end else if (depth_rows > unit_h) begin
      next_above_rows = 5'(unit_h);
    end else begin
      next_above_rows = 5'(depth_rows);
    end
    depth_cols = 7'(left_depth) - unit_x;
    if (!any_left || unit_x >= 7'(left_depth)) begin
      next_left_cols = '0;
    end else if (depth_cols > unit_w) begin
      next_left_cols = 5'(unit_w);
    end else begin
      next_left_cols = 5'(depth_cols);
    end
    next_left_quads = '0;
    for (int q = 0; q < 4; q++) begin
      quad = 6'(unit_y >> 2) + 6'(q);
      for (int i = 0; i < 4; i++) begin
        if (cmd.left_valid[i] && quad >= 6'(cmd.left_first4[i]) && quad < cmd.left_end4[i]
            && 7'(4 * q) < unit_h) begin
          next_left_quads[q] = 1'b1;
        end
      end
    end
  end

  // The next left segment: the neighbor that starts first among those that
  // end below the cursor and start inside the unit. Left regions never
  // overlap, so at most one neighbor is picked. The pick is registered in
  // E_SEARCH and the segment's rows follow from it in E_CALC.
  logic [7:0] unit_bottom;
  logic [5:0] first_quad [4];
  logic [5:0] end_quad [4];
  logic [3:0] left_pick;
  logic [3:0] left_pick_q;
  logic [1:0] left_index;
  logic [7:0] left_start;
  logic [7:0] left_stop;
  logic [1:0] left_index_q;
  logic [6:0] left_start_q;
  logic [7:0] left_stop_q;


  always_comb begin
    logic [3:0] candidate;
    for (int i = 0; i < 4; i++) begin
      first_quad[i] = 6'(cmd.left_first4[i]);
      end_quad[i] = cmd.left_end4[i];
      candidate[i] = cmd.left_valid[i] && (end_quad[i] > cursor[7:2]) && (first_quad[i] < unit_bottom[7:2]);
    end
    for (int i = 0; i < 4; i++) begin
      left_pick[i] = candidate[i];
      for (int k = 0; k < 4; k++) begin
        if (k != i && candidate[k] && first_quad[k] < first_quad[i]) begin
          left_pick[i] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    left_pick_q <= left_pick;
  end

  always_comb begin
    left_index = '0;
    left_start = '0;
    left_stop = '0;
    for (int i = 0; i < 4; i++) begin
      if (left_pick_q[i]) begin
        left_index = 2'(i);
        left_start = {first_quad[i], 2'b00};
        left_stop = {end_quad[i], 2'b00};
      end
    end
    if (left_start < cursor) begin
      left_start = cursor;
    end
    if (left_stop > unit_bottom) begin
      left_stop = unit_bottom;
    end
  end

  // Loop ends of the current part.
  logic last_strip;
  logic last_sub;
  logic last_unit;
  logic last_part_of_cmd;

  assign last_strip = strip == 2'((part_w >> unit_log2w) - 7'd1);
  assign last_sub = (sub_row == 3'((part_h >> 3) - 7'd1)) && (sub_col == 3'((part_w >> 3) - 7'd1));
  assign last_unit = (unit_row == 2'((part_h >> unit_log2h) - 7'd1)) && (unit_col == 2'((part_w >> unit_log2w) - 7'd1));
  assign last_part_of_cmd = (part_x == wide) && (part_y == tall);

  // Whether a left neighbor covers unit rows from block row end on.
  function automatic logic more_left(input logic [7:0] end_row);
    return (left_quads >> ((end_row - 8'(unit_y)) >> 2)) != '0;
  endfunction

  // Window of the current loop position.
  spec_t next_spec;

  always_comb begin
    logic [GROUP_BITS:0] count;
    next_spec = '0;
    next_spec.group_list = '0;
    for (int g = 0; g < GROUPS; g++) begin
      next_spec.group_list[g] = GROUP_BITS'(g);
    end
    case (cmd.mode)
      MODE_WARP: begin
        next_spec.kind = K_WARP;
        next_spec.col = {part_x, 6'd0} + {1'b0, sub_col, 3'd0};
        next_spec.row = {part_y, 6'd0} + {1'b0, sub_row, 3'd0};
        next_spec.rows_m1 = 7'd14;
        next_spec.width = 5'd8;
        next_spec.groups_m1 = GROUP_BITS'(WARP_GROUPS - 1);
        next_spec.last_part = last_sub;
      end
      MODE_OBMC: begin
        next_spec.col = unit_x;
        next_spec.row = unit_y;
        next_spec.width = 5'(unit_w);
        next_spec.groups_m1 = GROUP_BITS'(groups_of(5'(unit_w)) - 1'b1);
        case (pass)
          PASS_OWN: begin
            next_spec.kind = K_OWN;
            next_spec.rows_m1 = unit_h + 7'd6;
            next_spec.last_part = last_unit && !above_exists && !left_exists;
          end
          PASS_ABOVE: begin
            next_spec.kind = K_ABOVE;
            next_spec.rows_m1 = 7'(above_rows) + 7'd6;
            next_spec.depth = cmd.above_depth_log2;
            next_spec.mask_base = unit_y[4:0];
            count = '0;
            for (int g = 0; g < GROUPS; g++) begin
              if (above_groups[g]) begin
                next_spec.group_list[count[GROUP_BITS-1:0]] = GROUP_BITS'(g);
                count = count + 1'b1;
              end
            end
            next_spec.groups_m1 = GROUP_BITS'(count - 1'b1);
            next_spec.last_part = last_unit && !left_exists;
          end
          default: begin
            next_spec.kind = K_LEFT;
            next_spec.source = 4'(SERVE_LEFT) + 4'(left_index_q);
            next_spec.row = 7'(left_start_q);
            next_spec.rows_m1 = 7'(left_stop_q - 8'(left_start_q)) + 7'd6;
            next_spec.width = left_cols;
            next_spec.groups_m1 = GROUP_BITS'(groups_of(left_cols) - 1'b1);
            next_spec.unit_row0 = 4'(left_start_q - unit_y);
            next_spec.depth = cmd.left_depth_log2;
            next_spec.mask_base = unit_x[4:0];
            next_spec.last_part = last_unit && !more_left(left_stop_q);
          end
        endcase
      end
      default: begin
        next_spec.kind = K_SIMPLE;
        next_spec.source = ref1 ? 4'(SERVE_REF1) : 4'(SERVE_REF0);
        next_spec.col = {part_x, 6'd0} + 7'(strip) * unit_w;
        next_spec.row = {part_y, 6'd0};
        next_spec.rows_m1 = part_h + 7'd6;
        next_spec.width = 5'(unit_w);
        next_spec.groups_m1 = GROUP_BITS'(groups_of(5'(unit_w)) - 1'b1);
        next_spec.last_part = last_strip && (ref1 == cmd.compound);
      end
    endcase
    next_spec.last_cmd = next_spec.last_part && last_part_of_cmd;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e_state <= E_IDLE;
    end else begin
      case (e_state)
        E_IDLE: begin
          if (seq_cmd_valid && builder_drained) begin
            e_state <= E_LOAD;
          end
        end
        E_LOAD: begin
          if (scan_take && scan_last) begin
            e_state <= (cmd.mode == MODE_OBMC) ? E_UNIT : E_CALC;
          end
        end
        E_UNIT: begin
          e_state <= E_OVERLAP;
        end
        E_OVERLAP: begin
          e_state <= E_CALC;
        end
        E_SEARCH: begin
          e_state <= E_SEGMENT;
        end
        E_SEGMENT: begin
          e_state <= E_CALC;
        end
        E_CALC: begin
          e_state <= E_SPEC;
        end
        default: begin
          if (consume) begin
            if (spec.last_cmd) begin
              e_state <= E_IDLE;
            end else if (spec.last_part) begin
              e_state <= E_LOAD;
            end else if (cmd.mode != MODE_OBMC) begin
              e_state <= E_CALC;
            end else if (pass == PASS_OWN && above_exists) begin
              e_state <= E_CALC;
            end else if ((pass != PASS_LEFT && left_exists) || (pass == PASS_LEFT && more_left(left_end))) begin
              e_state <= E_SEARCH;
            end else begin
              e_state <= E_UNIT;
            end
          end
        end
      endcase
    end
  end

  // Loop counters.
  always_ff @(posedge clk) begin
    if (rst) begin
      part_x <= 1'b0;
      part_y <= 1'b0;
      part_fps <= '0;
      strip <= '0;
      ref1 <= 1'b0;
      sub_row <= '0;
      sub_col <= '0;
      unit_row <= '0;
      unit_col <= '0;
      pass <= PASS_OWN;
    end else begin
      case (e_state)
        E_IDLE: begin
          part_x <= 1'b0;
          part_y <= 1'b0;
          part_fps <= '0;
        end
        E_LOAD: begin
          strip <= '0;
          ref1 <= 1'b0;
          sub_row <= '0;
          sub_col <= '0;
          unit_row <= '0;
          unit_col <= '0;
          if (scan_take) begin
            part_fps <= part_fps + 1'b1;
          end
        end
        E_UNIT: begin
          pass <= PASS_OWN;
        end
        E_SPEC: begin
          if (consume) begin
            if (spec.last_part) begin
              part_fps <= '0;
              part_x <= !part_x && wide;
              if (part_x == wide) begin
                part_y <= 1'b1;
              end
            end
            case (cmd.mode)
              MODE_WARP: begin
                if (sub_col == 3'((part_w >> 3) - 7'd1)) begin
                  sub_col <= '0;
                  sub_row <= sub_row + 1'b1;
                end else begin
                  sub_col <= sub_col + 1'b1;
                end
              end
              MODE_OBMC: begin
                if (pass == PASS_OWN && above_exists) begin
                  pass <= PASS_ABOVE;
                end else if (pass != PASS_LEFT && left_exists) begin
                  pass <= PASS_LEFT;
                end else if (pass != PASS_LEFT || !more_left(left_end)) begin
                  if (unit_col == 2'((part_w >> unit_log2w) - 7'd1)) begin
                    unit_col <= '0;
                    unit_row <= unit_row + 1'b1;
                  end else begin
                    unit_col <= unit_col + 1'b1;
                  end
                end
              end
              default: begin
                if (cmd.compound && !ref1) begin
                  ref1 <= 1'b1;
                end else begin
                  ref1 <= 1'b0;
                  strip <= strip + 1'b1;
                end
              end
            endcase
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Plane limits, unit overlaps, the left segment and the window.
  always_ff @(posedge clk) begin
    case (e_state)
      E_IDLE: begin
        // Groups of the previous command may still be in the builder until it drains.
        if (seq_cmd_valid && builder_drained) begin
          cmd <= cmd_next;
        end
      end
      E_LOAD: begin
        last_x <= cmd.sub ? 13'((14'(cfg.width_m1) + 14'd2) >> 1) - 13'd1 : cfg.width_m1;
        last_y <= cmd.sub ? 13'((14'(cfg.height_m1) + 14'd2) >> 1) - 13'd1 : cfg.height_m1;
      end
      E_UNIT: begin
        unit_x <= next_unit_x;
        unit_y <= next_unit_y;
        unit_bottom <= 8'(next_unit_y) + 8'(unit_h);
        cursor <= 8'(next_unit_y);
      end
      E_OVERLAP: begin
        above_groups <= next_above_groups;
        above_nbr <= next_above_nbr;
        above_rows <= next_above_rows;
        left_cols <= next_left_cols;
        left_quads <= next_left_quads;
      end
      E_SEGMENT: begin
        left_index_q <= left_index;
        left_start_q <= 7'(left_start);
        left_stop_q <= left_stop;
      end
      E_CALC: begin
        spec <= next_spec;
        left_end <= left_stop_q;
      end
      E_SPEC: begin
        if (consume && pass == PASS_LEFT) begin
          cursor <= left_end;
        end
      end
      default: begin
      end
    endcase
  end

  // FOOTPRINT RING
  // Footprints are taken as soon as they are allocated, so that the fill can
  // run ahead. A part's footprints stay until the builder has drained it.
  assign fp_ready = (alloc_seq - part_seq) < 9'(RING);
  assign scan_serves = ring[scan_seq[3:0]].serves;
  assign scan_last = ring[scan_seq[3:0]].last_of_part;
  assign scan_take = (e_state == E_LOAD) && builder_drained && (scan_seq != alloc_seq);

  for (genvar i = 0; i < RING; i++) begin : g_ring
    logic       ring_clk;
    footprint_t held;
    bmc_clock_gate u_gate (
      .clk       (clk),
      .enable    (fp_valid && fp_ready && (alloc_seq[3:0] == 4'(i))),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (ring_clk)
    );
    always_ff @(posedge ring_clk) begin
      held <= '{slot_base: fp_desc.slot_base,
                st_x0: fp_desc.st_x0[3:0],
                tile_y0: fp_desc.tile_y0[5:0],
                st_w: fp_desc.st_w,
                serves: fp_desc.serves,
                last_of_part: fp_desc.last_of_part};
    end
    assign ring[i] = held;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_seq <= '0;
      scan_seq <= '0;
      part_seq <= '0;
      part_first <= 1'b1;
    end else begin
      if (fp_valid && fp_ready) begin
        alloc_seq <= alloc_seq + 1'b1;
      end
      if (scan_take) begin
        scan_seq <= scan_seq + 1'b1;
        part_first <= scan_last;
        if (part_first) begin
          part_seq <= scan_seq;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SERVES; s++) begin
      if (scan_take && scan_serves[s]) begin
        serve_entry[s] <= scan_seq[3:0];
      end
    end
  end

  function automatic logic [3:0] entry_of(input logic [3:0] source);
    logic [3:0] value;
    value = serve_entry[0];
    for (int s = 1; s < SERVES; s++) begin
      if (source == 4'(s)) begin
        value = serve_entry[s];
      end
    end
    return value;
  endfunction

  // The warp projection of a sub-block starts as its window is set up.
  logic spec_new;

  always_ff @(posedge clk) begin
    if (rst) begin
      spec_new <= 1'b0;
      proj_start <= 1'b0;
    end else begin
      spec_new <= e_state == E_CALC;
      proj_start <= spec_new && (spec.kind == K_WARP);
    end
  end

  always_ff @(posedge clk) begin
    proj_src_x <= 15'({1'b0, cmd.x} + 14'(spec.col) + 14'd4) << cmd.sub;
    proj_src_y <= 15'({1'b0, cmd.y} + 14'(spec.row) + 14'd4) << cmd.sub;
  end

  assign proj_sub = cmd.sub;
  assign proj_warp = warp;
  assign seq_cmd_ready = consume && spec.last_cmd;
  assign proj_take = consume && (spec.kind == K_WARP);

  // BUILDER
  // Each column group of a window runs through four stages into its entry,
  // one group per cycle. The two banks hold the window being read and the next.
  window_t          window [2];
  group_t           entry [2][GROUPS];
  walk_t            walk [2][GROUPS];
  logic [1:0]       ready;
  logic             build_bank;
  logic [GROUP_BITS-1:0] build_group;
  logic             build_issue;

  assign build_issue = (e_state == E_SPEC) && !ready[build_bank]
                       && ((spec.kind != K_WARP) || proj_valid);
  assign consume = build_issue && (build_group == spec.groups_m1);

  always_ff @(posedge clk) begin
    if (rst) begin
      build_bank <= 1'b0;
      build_group <= '0;
    end else if (build_issue) begin
      if (consume) begin
        build_group <= '0;
        build_bank <= !build_bank;
      end else begin
        build_group <= build_group + 1'b1;
      end
    end
  end

  window_t window_next;

  always_comb begin
    window_next = '{kind: spec.kind,
                    compound: cmd.compound,
                    rows_m1: spec.rows_m1,
                    groups_m1: spec.groups_m1,
                    width: spec.width,
                    last_cmd: spec.last_cmd,
                    releases: spec.last_part ? part_fps : 4'd0,
                    mode: '0};
    if (spec.kind == K_WARP) begin
      window_next.mode.warp = '{hbase: proj_hbase,
                                vbase: proj_vbase,
                                alpha: warp.alpha,
                                beta: warp.beta,
                                gamma: warp.gamma,
                                delta: warp.delta};
    end else begin
      window_next.mode.obmc = '{spare: '0,
                                above_rows: above_rows,
                                above_groups: above_groups,
                                left_quads: left_quads,
                                left_cols: left_cols,
                                unit_row0: spec.unit_row0,
                                depth: spec.depth,
                                mask_base: spec.mask_base};
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_window
    logic    window_clk;
    window_t held;
    bmc_clock_gate u_gate (
      .clk       (clk),
      .enable    (build_issue && (build_group == '0) && (build_bank == 1'(w))),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (window_clk)
    );
    always_ff @(posedge window_clk) begin
      held <= window_next;
    end
    assign window[w] = held;
  end

  // bs: source of the group, its motion vector and filters, and its position.
  logic                  bs_valid_q;
  logic                  bs_last_q;
  logic                  bs_bank_q;
  logic [GROUP_BITS-1:0] bs_index_q;
  logic [GROUP_BITS-1:0] bs_group_q;
  logic [3:0]            bs_source_q;
  logic signed [15:0]    bs_col_q;       // first column of the read at zero motion
  logic signed [15:0]    bs_row_q;       // first window row at zero motion
  logic signed [15:0]    bs_mv_row_q;
  logic signed [15:0]    bs_mv_col_q;
  logic [2:0]            bs_filter_x_q;
  logic [2:0]            bs_filter_y_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bs_valid_q <= 1'b0;
    end else begin
      bs_valid_q <= build_issue;
    end
  end

  always_ff @(posedge clk) begin
    logic [GROUP_BITS-1:0] group;
    logic [3:0]            source;
    logic signed [15:0]    mv_row;
    logic signed [15:0]    mv_col;
    logic [1:0]            filter_x;
    logic [1:0]            filter_y;
    logic                  narrow_x;
    logic                  narrow_y;
    group = spec.group_list[build_group];
    source = (spec.kind == K_ABOVE) ? 4'(SERVE_ABOVE) + 4'(above_nbr[group]) : spec.source;
    mv_row = hdr.mv0_row;
    mv_col = hdr.mv0_col;
    filter_x = hdr.filter_x;
    filter_y = hdr.filter_y;
    narrow_x = cmd.log2w <= 3'd2;
    narrow_y = cmd.log2h <= 3'd2;
    if (source == 4'(SERVE_REF1)) begin
      mv_row = hdr.mv1_row;
      mv_col = hdr.mv1_col;
    end
    for (int i = 0; i < 4; i++) begin
      if (source == 4'(SERVE_ABOVE + i)) begin
        mv_row = nbr.above[i].mv_row;
        mv_col = nbr.above[i].mv_col;
        filter_x = nbr.above[i].filter_x;
        filter_y = nbr.above[i].filter_y;
        narrow_x = cmd.above_last4[i] == 6'(cmd.above_first4[i]);
        narrow_y = cmd.above_depth_log2 <= 3'd2;
      end
      if (source == 4'(SERVE_LEFT + i)) begin
        mv_row = nbr.left[i].mv_row;
        mv_col = nbr.left[i].mv_col;
        filter_x = nbr.left[i].filter_x;
        filter_y = nbr.left[i].filter_y;
        narrow_x = cmd.left_depth_log2 <= 3'd2;
        narrow_y = cmd.left_end4[i] == 6'(cmd.left_first4[i]) + 6'd1;
      end
    end
    bs_last_q <= consume;
    bs_bank_q <= build_bank;
    bs_index_q <= build_group;
    bs_group_q <= group;
    bs_source_q <= source;
    bs_filter_x_q <= filter_index(filter_x, narrow_x);
    bs_filter_y_q <= filter_index(filter_y, narrow_y);
    if (spec.kind == K_WARP) begin
      bs_col_q <= proj_ix4 + 16'(LANES) * 16'(group) - 16'sd7;
      bs_row_q <= proj_iy4 - 16'sd7;
      bs_mv_row_q <= '0;
      bs_mv_col_q <= '0;
    end else begin
      bs_col_q <= 16'(cmd.x) + 16'(spec.col) + 16'(LANES) * 16'(group) - 16'sd3;
      bs_row_q <= 16'(cmd.y) + 16'(spec.row) - 16'sd3;
      bs_mv_row_q <= mv_row;
      bs_mv_col_q <= mv_col;
    end
  end

  // b0: integer position and phase of the motion vector.
  logic                  b0_valid_q;
  logic                  b0_last_q;
  logic                  b0_bank_q;
  logic [GROUP_BITS-1:0] b0_index_q;
  logic [GROUP_BITS-1:0] b0_group_q;
  logic [3:0]            b0_source_q;
  logic signed [15:0]    b0_col_q;
  logic signed [15:0]    b0_row_q;
  logic [6:0]            b0_hidx_q;
  logic [6:0]            b0_vidx_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      b0_valid_q <= 1'b0;
    end else begin
      b0_valid_q <= bs_valid_q;
    end
  end

  // (2 mv) >> subX in 1/16 sample gives the integer offset and the phase.
  always_ff @(posedge clk) begin
    logic signed [16:0] step_x;
    logic signed [16:0] step_y;
    step_x = cmd.sub ? 17'(bs_mv_col_q) : {bs_mv_col_q, 1'b0};
    step_y = cmd.sub ? 17'(bs_mv_row_q) : {bs_mv_row_q, 1'b0};
    b0_last_q <= bs_last_q;
    b0_bank_q <= bs_bank_q;
    b0_index_q <= bs_index_q;
    b0_group_q <= bs_group_q;
    b0_source_q <= bs_source_q;
    b0_col_q <= bs_col_q + 16'(step_x >>> 4);
    b0_row_q <= bs_row_q + 16'(step_y >>> 4);
    b0_hidx_q <= {bs_filter_x_q, step_x[3:0]};
    b0_vidx_q <= {bs_filter_y_q, step_y[3:0]};
  end

  // b1: clamp to the plane.
  logic                  b1_valid_q;
  logic                  b1_last_q;
  logic                  b1_bank_q;
  logic [GROUP_BITS-1:0] b1_index_q;
  logic [GROUP_BITS-1:0] b1_group_q;
  logic [3:0]            b1_source_q;
  logic [7:0]            b1_cmin_q;      // clamped columns, modulo 256 like the slots
  logic [7:0]            b1_cmax_q;
  logic [3:0]            b1_left_q;
  logic [6:0]            b1_rows_before_q;
  logic [12:0]           b1_row_q;
  logic [6:0]            b1_hidx_q;
  logic [6:0]            b1_vidx_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      b1_valid_q <= 1'b0;
    end else begin
      b1_valid_q <= b0_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    b1_last_q <= b0_last_q;
    b1_bank_q <= b0_bank_q;
    b1_index_q <= b0_index_q;
    b1_group_q <= b0_group_q;
    b1_source_q <= b0_source_q;
    b1_cmin_q <= 8'(clamp13(b0_col_q, last_x));
    b1_cmax_q <= 8'(clamp13(b0_col_q + 16'sd10, last_x));
    if (b0_col_q >= 0) begin
      b1_left_q <= '0;
    end else if (b0_col_q < -16'sd11) begin
      b1_left_q <= 4'd11;
    end else begin
      b1_left_q <= 4'(-b0_col_q);
    end
    if (b0_row_q >= 0) begin
      b1_rows_before_q <= '0;
    end else if (b0_row_q < -16'sd127) begin
      b1_rows_before_q <= 7'd127;
    end else begin
      b1_rows_before_q <= 7'(-b0_row_q);
    end
    b1_row_q <= clamp13(b0_row_q, last_y);
    b1_hidx_q <= b0_hidx_q;
    b1_vidx_q <= b0_vidx_q;
  end

  // b2: columns and tile row within the footprint.
  logic                  b2_valid_q;
  logic                  b2_last_q;
  logic                  b2_bank_q;
  logic [GROUP_BITS-1:0] b2_index_q;
  logic [GROUP_BITS-1:0] b2_group_q;
  logic [7:0]            b2_first_q;
  logic [5:0]            b2_last_quad_q;
  logic [3:0]            b2_span_q;
  logic [3:0]            b2_left_q;
  logic [6:0]            b2_rows_before_q;
  logic [6:0]            b2_rows_inside_q;
  logic [1:0]            b2_row_bank_q;
  logic [5:0]            b2_tile_row_q;
  logic [6:0]            b2_hidx_q;
  logic [6:0]            b2_vidx_q;
  logic [3:0]            b1_entry_index;
  logic [3:0]            b1_st_x0;
  logic [5:0]            b1_tile_y0;
  logic [7:0]            b1_fp_col;
  logic [3:0]            b2_entry_index_q;
  logic [7:0]            b2_slot_base_q;
  logic [2:0]            b2_st_w_q;

  assign b1_entry_index = entry_of(b1_source_q);
  assign b1_st_x0 = ring[b1_entry_index].st_x0;
  assign b1_tile_y0 = ring[b1_entry_index].tile_y0;
  assign b1_fp_col = 8'({b1_st_x0, 5'd0}) + {b1_st_x0, 4'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      b2_valid_q <= 1'b0;
    end else begin
      b2_valid_q <= b1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    b2_last_q <= b1_last_q;
    b2_bank_q <= b1_bank_q;
    b2_index_q <= b1_index_q;
    b2_group_q <= b1_group_q;
    b2_first_q <= b1_cmin_q - b1_fp_col;
    b2_last_quad_q <= 6'((b1_cmax_q - b1_fp_col) >> 2);
    b2_span_q <= 4'(b1_cmax_q - b1_cmin_q);
    b2_left_q <= b1_left_q;
    b2_rows_before_q <= b1_rows_before_q;
    b2_rows_inside_q <= ((last_y - b1_row_q) > 13'd127) ? 7'd127 : 7'(last_y - b1_row_q);
    b2_row_bank_q <= b1_row_q[1:0];
    b2_tile_row_q <= 6'(b1_row_q[12:2]) - b1_tile_y0;
    b2_hidx_q <= b1_hidx_q;
    b2_vidx_q <= b1_vidx_q;
    b2_entry_index_q <= b1_entry_index;
    b2_slot_base_q <= ring[b1_entry_index].slot_base;
    b2_st_w_q <= ring[b1_entry_index].st_w;
  end

  // Words, banks and slots, written into the entry.
  group_t     b2_entry;
  walk_t      b2_walk;

  always_comb begin
    logic [4:0] first_word;
    logic [4:0] last_word;
    logic [7:0] row_slot;
    first_word = word_of(b2_first_q[7:2]);
    last_word = word_of(b2_last_quad_q);
    row_slot = b2_slot_base_q + 8'(b2_tile_row_q * b2_st_w_q);
    b2_entry.group = b2_group_q;
    b2_entry.seq = part_seq + 9'(4'(b2_entry_index_q - part_seq[3:0]));
    b2_entry.bank = first_word[1:0];
    b2_entry.two_words = first_word != last_word;
    b2_entry.offset = 4'(b2_first_q - 8'(12 * first_word));
    b2_entry.left = b2_left_q;
    b2_entry.span = b2_span_q;
    b2_entry.hidx = b2_hidx_q;
    b2_entry.vidx = b2_vidx_q;
    b2_walk.rows_before = b2_rows_before_q;
    b2_walk.rows_inside = b2_rows_inside_q;
    b2_walk.st_w = b2_st_w_q;
    b2_walk.row_bank = b2_row_bank_q;
    b2_walk.tile_row = b2_tile_row_q;
    b2_walk.first_slot = row_slot + 8'(first_word[3:2]);
    b2_walk.second_slot = row_slot + 8'(last_word[3:2]);
  end

  assign builder_drained = !(bs_valid_q || b0_valid_q || b1_valid_q || b2_valid_q);

  // LOADER
  // The next read comes from the entry of its column group, whose walk then
  // steps to the next row.
  logic                  load_bank;
  logic [6:0]            load_row;
  logic [GROUP_BITS-1:0] load_index;
  logic                  load_bank_dup [2];        // selects of the entry and walk reads
  logic [GROUP_BITS-1:0] load_index_dup [2];
  logic                  ir_valid;
  read_t                 ir;
  logic                  ir_fill_ok;
  logic                  ir_load;
  logic                  issued;
  read_t                 next_read;
  logic                  next_valid;
  logic                  next_fill_ok;
  group_t                cur;
  walk_t                 cur_walk;
  logic [8:0]            fills_total;
  logic [4:0]            fill_done_q;
  logic [5:0]            fill_rows_q;

  assign cur = entry[load_bank_dup[0]][load_index_dup[0]];
  assign cur_walk = walk[load_bank_dup[1]][load_index_dup[1]];
  assign next_valid = ready[load_bank];

  function automatic logic fill_ready(input logic [8:0] seq, input logic [5:0] tile_row,
                                      input logic [8:0] total, input logic [5:0] rows);
    logic [8:0] ahead;
    ahead = total - seq;
    return ((ahead != '0) && !ahead[8]) || ((ahead == '0) && (tile_row < rows));
  endfunction

  always_comb begin
    logic [4:0]            out_row;
    logic [3:0]            unit_row_now;
    logic [LANES-1:0]      lanes;
    logic [LANES-1:0]      left_over;
    logic                  above_over;
    logic [1:0]            second_bank;
    out_row = 5'(load_row - 7'd7);
    unit_row_now = window[load_bank].mode.obmc.unit_row0 + out_row[3:0];
    for (int j = 0; j < LANES; j++) begin
      lanes[j] = 5'(LANES) * 5'(cur.group) + 5'(j) < window[load_bank].width;
      left_over[j] = window[load_bank].mode.obmc.left_quads[unit_row_now[3:2]]
                     && (5'(LANES) * 5'(cur.group) + 5'(j) < window[load_bank].mode.obmc.left_cols);
    end
    above_over = (5'(unit_row_now) < window[load_bank].mode.obmc.above_rows)
                 && window[load_bank].mode.obmc.above_groups[cur.group];
    second_bank = cur.bank + 2'd1;

    next_read = '0;
    next_read.window_bank = load_bank;
    next_read.row_bank = cur_walk.row_bank;
    for (int c = 0; c < 4; c++) begin
      next_read.cb_en[c] = (2'(c) == cur.bank) || (cur.two_words && 2'(c) == second_bank);
      next_read.cb_slot[c] = (2'(c) == cur.bank) ? cur_walk.first_slot : cur_walk.second_slot;
    end
    next_read.seq = cur.seq;
    next_read.tile_row = cur_walk.tile_row;
    next_read.first = (load_row == '0) && (load_index == '0);
    next_read.row_end = load_index == window[load_bank].groups_m1;
    next_read.last_read = next_read.row_end && (load_row == window[load_bank].rows_m1);
    next_read.lanes = lanes;
    next_read.warp = window[load_bank].kind == K_WARP;
    next_read.hidx = cur.hidx;
    next_read.vidx = cur.vidx;
    next_read.group = cur.group;
    next_read.ven = load_row >= 7'd7;
    next_read.compound = window[load_bank].compound;
    next_read.aln_bank = cur.bank;
    next_read.offset = cur.offset;
    next_read.left = cur.left;
    next_read.span = cur.span;
    next_read.hold_addr = {unit_row_now, cur.group};
    next_read.depth = window[load_bank].mode.obmc.depth;
    if (window[load_bank].kind == K_ABOVE) begin
      next_read.mask = window[load_bank].mode.obmc.mask_base + out_row[4:0];
    end else begin
      next_read.mask = window[load_bank].mode.obmc.mask_base + 5'(LANES) * 5'(cur.group);
    end
    case (window[load_bank].kind)
      K_OWN: begin
        next_read.strb = lanes & ~(above_over ? '1 : left_over);
        next_read.hold_wr = (lanes & ~next_read.strb) != '0;
      end
      K_ABOVE: begin
        next_read.strb = lanes & ~left_over;
        next_read.blend = BLEND_ABOVE;
        next_read.hold_wr = (lanes & left_over) != '0;
      end
      K_LEFT: begin
        next_read.strb = lanes;
        next_read.blend = BLEND_LEFT;
      end
      default: begin
        next_read.strb = lanes;
      end
    endcase
    if (!next_read.ven) begin
      next_read.strb = '0;
      next_read.hold_wr = 1'b0;
    end
    next_read.beat_write = next_read.strb != '0;
    next_read.last = next_read.last_read && window[load_bank].last_cmd;
  end

  assign next_fill_ok = fill_ready(cur.seq, cur_walk.tile_row, fills_total, fill_rows_q);

  // Row walk of an entry: the row steps only between the rows above and below the plane.
  walk_t stepped;

  always_comb begin
    stepped = cur_walk;
    if (cur_walk.rows_before != '0) begin
      stepped.rows_before = cur_walk.rows_before - 7'd1;
    end else if (cur_walk.rows_inside != '0) begin
      stepped.rows_inside = cur_walk.rows_inside - 7'd1;
      stepped.row_bank = cur_walk.row_bank + 2'd1;
      if (cur_walk.row_bank == 2'd3) begin
        stepped.tile_row = cur_walk.tile_row + 6'd1;
        stepped.first_slot = cur_walk.first_slot + 8'(cur_walk.st_w);
        stepped.second_slot = cur_walk.second_slot + 8'(cur_walk.st_w);
      end
    end
  end

  assign ir_load = !ir_valid || issued;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_bank <= 1'b0;
      load_row <= '0;
      load_index <= '0;
      for (int d = 0; d < 2; d++) begin
        load_bank_dup[d] <= 1'b0;
        load_index_dup[d] <= '0;
      end
      ir_valid <= 1'b0;
      ready <= '0;
    end else begin
      if (ir_load) begin
        ir_valid <= next_valid;
        if (next_valid) begin
          if (next_read.last_read) begin
            load_bank <= !load_bank;
            load_row <= '0;
            load_index <= '0;
            for (int d = 0; d < 2; d++) begin
              load_bank_dup[d] <= !load_bank;
              load_index_dup[d] <= '0;
            end
          end else if (next_read.row_end) begin
            load_row <= load_row + 1'b1;
            load_index <= '0;
            for (int d = 0; d < 2; d++) begin
              load_index_dup[d] <= '0;
            end
          end else begin
            load_index <= load_index + 1'b1;
            for (int d = 0; d < 2; d++) begin
              load_index_dup[d] <= load_index + 1'b1;
            end
          end
        end
      end
      if (b2_valid_q && b2_last_q) begin
        ready[b2_bank_q] <= 1'b1;
      end
      if (issued && ir.last_read) begin
        ready[ir.window_bank] <= 1'b0;
      end
    end
  end

  // An entry loads from the builder. Its walk also steps as the loader takes a read from it.
  for (genvar w = 0; w < 2; w++) begin : g_bank
    for (genvar g = 0; g < GROUPS; g++) begin : g_entry
      logic   entry_clk;
      logic   walk_clk;
      logic   build;
      logic   step;
      group_t held;
      walk_t  held_walk;
      assign build = b2_valid_q && (b2_bank_q == 1'(w)) && (b2_index_q == GROUP_BITS'(g));
      assign step = ir_load && next_valid && (load_bank == 1'(w)) && (load_index == GROUP_BITS'(g));
      bmc_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (build),
        .reset     (rst),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );
      bmc_clock_gate u_walk_gate (
        .clk       (clk),
        .enable    (build || step),
        .reset     (rst),
        .scan_en   (scan_en),
        .gated_clk (walk_clk)
      );
      always_ff @(posedge entry_clk) begin
        held <= b2_entry;
      end
      always_ff @(posedge walk_clk) begin
        held_walk <= build ? b2_walk : stepped;
      end
      assign entry[w][g] = held;
      assign walk[w][g] = held_walk;
    end
  end

  always_ff @(posedge clk) begin
    if (ir_load) begin
      ir <= next_read;
      ir_fill_ok <= next_fill_ok;
    end else begin
      ir_fill_ok <= fill_ready(ir.seq, ir.tile_row, fills_total, fill_rows_q);
    end
  end

  // ISSUE
  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_ok;
  logic [CREDIT_BITS-1:0] credits_next;

  assign issued = ir_valid && ir_fill_ok && (!ir.beat_write || credit_ok) && !rd_hold;
  assign rd_req = issued;
  assign rd_row_bank = ir.row_bank;
  assign rd_cb_en = ir.cb_en;
  assign rd_cb_slot = ir.cb_slot;
  assign launch_beat = issued && ir.beat_write;
  assign credits_next = credits - CREDIT_BITS'(launch_beat) + CREDIT_BITS'(credit_return);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(OUT_DEPTH);
      credit_ok <= 1'b1;
      fills_total <= '0;
      fill_done_q <= '0;
      fill_rows_q <= '0;
    end else begin
      credits <= credits_next;
      credit_ok <= credits_next != '0;
      fill_done_q <= fill_done_count;
      fills_total <= fills_total + 9'(5'(fill_done_count - fill_done_q));
      fill_rows_q <= fill_rows;
    end
  end

  // Footprints are released one a cycle once their part's last read has issued.
  logic [4:0] releases_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      releases_pending <= '0;
      fp_release <= 1'b0;
    end else begin
      releases_pending <= releases_pending
                          + ((issued && ir.last_read) ? 5'(window[ir.window_bank].releases) : 5'd0)
                          - 5'(releases_pending != '0);
      fp_release <= releases_pending != '0;
    end
  end

  // Phase stepping of warp reads, in the affine unit.
  assign step_issue = issued && ir.warp;
  assign step_first = ir.first;
  assign step_row_end = ir.row_end;
  assign step_vrow = ir.ven;
  assign step_group = WARP_GROUP_BITS'(ir.group);
  assign step_hbase = window[ir.window_bank].mode.warp.hbase;
  assign step_vbase = window[ir.window_bank].mode.warp.vbase;
  assign step_alpha = window[ir.window_bank].mode.warp.alpha;
  assign step_beta = window[ir.window_bank].mode.warp.beta;
  assign step_gamma = window[ir.window_bank].mode.warp.gamma;
  assign step_delta = window[ir.window_bank].mode.warp.delta;

  // READ PIPELINE (s00 to s10)
  logic       valid_s00;
  logic       valid_s01;
  logic       valid_s02;
  lane_ctl_t  lane_s00;
  lane_ctl_t  lane_s01;
  lane_ctl_t  lane_s02;
  align_ctl_t align_s00;
  align_ctl_t align_s01;
  logic       beat_valid_s00;
  logic       beat_valid_s01;
  logic       beat_valid_s02;
  logic       beat_valid_s03;
  logic       beat_valid_s04;
  logic       beat_valid_s05;
  logic       beat_valid_s06;
  logic       beat_valid_s07;
  logic       beat_valid_s08;
  logic       beat_valid_s09;
  beat_ctl_t  beat_s00;
  beat_ctl_t  beat_s01;
  beat_ctl_t  beat_s02;
  beat_ctl_t  beat_s03;
  beat_ctl_t  beat_s04;
  beat_ctl_t  beat_s05;
  beat_ctl_t  beat_s06;
  beat_ctl_t  beat_s07;
  beat_ctl_t  beat_s08;
  beat_ctl_t  beat_s09;
  beat_ctl_t  beat_s10;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s00 <= 1'b0;
      valid_s01 <= 1'b0;
      valid_s02 <= 1'b0;
      beat_valid_s00 <= 1'b0;
      beat_valid_s01 <= 1'b0;
      beat_valid_s02 <= 1'b0;
      beat_valid_s03 <= 1'b0;
      beat_valid_s04 <= 1'b0;
      beat_valid_s05 <= 1'b0;
      beat_valid_s06 <= 1'b0;
      beat_valid_s07 <= 1'b0;
      beat_valid_s08 <= 1'b0;
      beat_valid_s09 <= 1'b0;
      beat_valid_s10 <= 1'b0;
    end else begin
      valid_s00 <= issued;
      valid_s01 <= valid_s00;
      valid_s02 <= valid_s01;
      beat_valid_s00 <= issued && ir.ven;
      beat_valid_s01 <= beat_valid_s00;
      beat_valid_s02 <= beat_valid_s01;
      beat_valid_s03 <= beat_valid_s02;
      beat_valid_s04 <= beat_valid_s03;
      beat_valid_s05 <= beat_valid_s04;
      beat_valid_s06 <= beat_valid_s05;
      beat_valid_s07 <= beat_valid_s06;
      beat_valid_s08 <= beat_valid_s07;
      beat_valid_s09 <= beat_valid_s08;
      beat_valid_s10 <= beat_valid_s09;
    end
  end

  always_ff @(posedge clk) begin
    lane_s00 <= '{lanes: ir.lanes,
                  warp: ir.warp,
                  hidx: ir.hidx,
                  vidx: ir.vidx,
                  group: ir.group,
                  ven: ir.ven,
                  compound: ir.compound};
    lane_s01 <= lane_s00;
    lane_s02 <= lane_s01;
    align_s00 <= '{bank: ir.aln_bank, offset: ir.offset, left: ir.left, span: ir.span};
    align_s01 <= align_s00;
    beat_s00 <= '{write: ir.beat_write,
                  strb: ir.strb,
                  last: ir.last,
                  blend: ir.blend,
                  hold_wr: ir.hold_wr,
                  hold_addr: ir.hold_addr,
                  depth: ir.depth,
                  mask: ir.mask};
    beat_s01 <= beat_s00;
    beat_s02 <= beat_s01;
    beat_s03 <= beat_s02;
    beat_s04 <= beat_s03;
    beat_s05 <= beat_s04;
    beat_s06 <= beat_s05;
    beat_s07 <= beat_s06;
    beat_s08 <= beat_s07;
    beat_s09 <= beat_s08;
    beat_s10 <= beat_s09;
  end

  assign aln_valid_s01 = valid_s01;
  assign aln_bank_s01 = align_s01.bank;
  assign aln_offset_s01 = align_s01.offset;
  assign aln_left_s01 = align_s01.left;
  assign aln_span_s01 = align_s01.span;

  // Lane control, one copy per lane.
  logic                  bd10;
  logic [GROUP_BITS-1:0] group_s03 [LANES];

  always_ff @(posedge clk) begin
    bd10 <= cfg.bit_depth_10;
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    always_ff @(posedge clk) begin
      if (rst) begin
        ctl_valid_s03[j] <= 1'b0;
      end else begin
        ctl_valid_s03[j] <= valid_s02 && lane_s02.lanes[j];
      end
    end
    always_ff @(posedge clk) begin
      ctl_hwarp_s03[j] <= lane_s02.warp;
      ctl_vwarp_s03[j] <= lane_s02.warp;
      ctl_hidx_s03[j] <= lane_s02.warp ? aff_hidx_s02[j] : {1'b0, lane_s02.hidx};
      ctl_vidx_s03[j] <= lane_s02.warp ? aff_vidx_s02[j] : {1'b0, lane_s02.vidx};
      group_s03[j] <= lane_s02.group;
      ctl_ven_s03[j] <= lane_s02.ven;
      ctl_compound_s03[j] <= lane_s02.compound;
      ctl_bd10_s03[j] <= bd10;
    end
  end

  // The history slot is the column group.
  for (genvar j = 0; j < LANES; j++) begin : g_slot
    assign ctl_slot_s03[j] = 3'(group_s03[j]);
  end

  assign beat_write_s10 = beat_s10.write;
  assign beat_strb_s10 = beat_s10.strb;
  assign beat_last_s10 = beat_s10.last;
  assign beat_blend_s10 = beat_s10.blend;
  assign beat_hold_wr_s10 = beat_s10.hold_wr;
  assign beat_hold_addr_s10 = beat_s10.hold_addr;
  assign beat_depth_s10 = beat_s10.depth;
  assign beat_mask_s10 = beat_s10.mask;

  // Fields that the read side has no use for: references and sizes are in the footprints.
  logic unused_fields;

  assign unused_fields = ^{cfg.ref_base, cfg.luma_pitch, cfg.chroma_pitch, cfg.cb_offset, cfg.cr_offset,
                           fp_desc.tile_h, fp_desc.st_x0[7:4], fp_desc.tile_y0[10:6],
                           hdr.frame_start, hdr.ref0, hdr.ref1};

  // IDLE
  logic pipe_busy;

  always_comb begin
    pipe_busy = valid_s00 || valid_s01 || valid_s02 || (ctl_valid_s03 != '0)
                || beat_valid_s00 || beat_valid_s01 || beat_valid_s02 || beat_valid_s03
                || beat_valid_s04 || beat_valid_s05 || beat_valid_s06 || beat_valid_s07
                || beat_valid_s08 || beat_valid_s09 || beat_valid_s10;
  end

  assign idle = (e_state == E_IDLE) && builder_drained && (ready == '0) && !ir_valid
                && !pipe_busy && (releases_pending == '0) && !fp_release;

endmodule
