// Top level of BITTERN-MC: resets, port gating and the connections between the units.
module bittern_mc
  import bmc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // COMMANDS
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_last,
  input  logic [255:0] cmd_data,

  // PREDICTION
  output logic         pred_valid,
  input  logic         pred_ready,
  output logic         pred_last,
  output logic [3:0]   pred_strb,
  output logic [63:0]  pred_data,

  // AXI READ MASTER
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  // Scan chains are stitched in the layout flow, so scan_in has no load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  // RESET LEAVES
  localparam int LEAF_CMD = 0;
  localparam int LEAF_FOOTPRINT = 1;
  localparam int LEAF_AXI = 2;
  localparam int LEAF_TILE_DEC = 3;
  localparam int LEAF_TILE_BUF = 4;
  localparam int LEAF_WINDOW_SEQ = 5;
  localparam int LEAF_AFFINE = 6;
  localparam int LEAF_ALIGN = 7;
  localparam int LEAF_OBMC = 8;
  localparam int LEAF_OUT = 9;
  localparam int LEAF_APB = 10;
  localparam int LEAF_LANE = 11;            // lanes take LEAF_LANE to LEAF_LANE + LANES - 1
  localparam int CORE_LEAVES = LEAF_LANE + LANES;

  localparam int GROUPS = 16 / LANES;
  localparam int HOLD_ADDR = 4 + ((GROUPS > 1) ? $clog2(GROUPS) : 1);
  localparam int WARP_GROUPS = 8 / LANES;
  localparam int WARP_GROUP_BITS = (WARP_GROUPS > 1) ? $clog2(WARP_GROUPS) : 1;

  logic [CORE_LEAVES-1:0]      core_rst;
  logic                        core_rst_early;
  logic [0:0]                  apb_rst;

  // CONFIGURATION AND ERRORS
  bmc_cfg_t                    cfg;
  logic                        cfg_activate;
  logic                        core_idle;
  logic                        err_cmd;
  logic                        err_axi;
  logic                        err_tile;

  // COMMAND QUEUE
  logic                        cmd_ready_unit;
  logic                        fp_cmd_valid;
  logic                        fp_cmd_ready;
  bmc_hdr_t                    fp_cmd_hdr;
  bmc_ext_t                    fp_cmd_ext;
  logic                        seq_cmd_valid;
  logic                        seq_cmd_ready;
  bmc_hdr_t                    seq_cmd_hdr;
  bmc_ext_t                    seq_cmd_ext;

  // FOOTPRINTS AND FETCHES
  logic                        fp_valid;
  logic                        fp_ready;
  bmc_fp_t                     fp_desc;
  logic                        fp_release;
  logic                        fetch_valid;
  logic                        fetch_ready;
  logic [34:0]                 fetch_addr;
  logic [3:0]                  fetch_count;
  logic [7:0]                  fetch_slot;
  logic [1:0]                  fetch_tile;
  logic                        fetch_fp_last;

  // AXI TO DECOMPRESSOR
  logic                        axi_arvalid_unit;
  logic                        axi_rready_unit;
  logic                        beat_valid;
  logic [255:0]                beat_data;
  logic                        beat_error;
  logic                        tile_free;
  logic                        row_valid;
  logic                        row_ready;
  logic [7:0]                  row_slot;
  logic [1:0]                  row_tile;
  logic [3:0]                  row_count;
  logic                        row_fp_last;

  // FILL PORT AND PROGRESS
  logic                        wr_valid;
  logic                        wr_ready;
  logic [1:0]                  wr_row_bank;
  logic [3:0]                  wr_bank_en;
  logic [7:0]                  wr_slot;
  logic [119:0]                wr_even;
  logic [119:0]                wr_odd;
  logic                        wr_row_end;
  logic [3:0]                  wr_done;
  logic [4:0]                  fill_done_count;
  logic [5:0]                  fill_rows;

  // READ PORT
  logic                        rd_req;
  logic [1:0]                  rd_row_bank;
  logic [3:0]                  rd_cb_en;
  logic [3:0][7:0]             rd_cb_slot;
  logic                        rd_hold;
  logic [3:0][127:0]           rd_data_s02;

  // AFFINE PHASES
  logic                        proj_start;
  logic [14:0]                 proj_src_x;
  logic [14:0]                 proj_src_y;
  logic                        proj_sub;
  bmc_warp_t                   proj_warp;
  logic                        proj_valid;
  logic                        proj_take;
  logic signed [15:0]          proj_ix4;
  logic signed [15:0]          proj_iy4;
  logic signed [17:0]          proj_hbase;
  logic signed [17:0]          proj_vbase;
  logic                        step_issue;
  logic                        step_first;
  logic                        step_row_end;
  logic                        step_vrow;
  logic [WARP_GROUP_BITS-1:0]  step_group;
  logic signed [17:0]          step_hbase;
  logic signed [17:0]          step_vbase;
  logic signed [15:0]          step_alpha;
  logic signed [15:0]          step_beta;
  logic signed [15:0]          step_gamma;
  logic signed [15:0]          step_delta;
  logic [LANES-1:0][7:0]       aff_hidx_s02;
  logic [LANES-1:0][7:0]       aff_vidx_s02;

  // ALIGNMENT
  logic                        aln_valid_s01;
  logic [1:0]                  aln_bank_s01;
  logic [3:0]                  aln_offset_s01;
  logic [3:0]                  aln_left_s01;
  logic [3:0]                  aln_span_s01;
  logic [LANES-1:0][7:0][9:0]  taps_s04;

  // LANES
  logic [LANES-1:0]            ctl_valid_s03;
  logic [LANES-1:0]            ctl_hwarp_s03;
  logic [LANES-1:0][7:0]       ctl_hidx_s03;
  logic [LANES-1:0]            ctl_vwarp_s03;
  logic [LANES-1:0][7:0]       ctl_vidx_s03;
  logic [LANES-1:0][2:0]       ctl_slot_s03;
  logic [LANES-1:0]            ctl_ven_s03;
  logic [LANES-1:0]            ctl_compound_s03;
  logic [LANES-1:0]            ctl_bd10_s03;
  logic [LANES-1:0]            out_valid_s12;
  logic [LANES-1:0][15:0]      out_sample_s12;

  // OBMC AND OUTPUT
  logic                        beat_valid_s10;
  logic                        beat_write_s10;
  logic [LANES-1:0]            beat_strb_s10;
  logic                        beat_last_s10;
  logic [1:0]                  beat_blend_s10;
  logic                        beat_hold_wr_s10;
  logic [HOLD_ADDR-1:0]        beat_hold_addr_s10;
  logic [2:0]                  beat_depth_s10;
  logic [4:0]                  beat_mask_s10;
  logic                        beat_valid_s14;
  logic [LANES-1:0]            beat_strb_s14;
  logic                        beat_last_s14;
  logic [LANES-1:0][15:0]      beat_data_s14;
  logic                        launch_beat;
  logic                        credit_return;
  logic                        pred_valid_unit;

  // IDLE
  logic                        cmd_idle;
  logic                        footprint_idle;
  logic                        axi_idle;
  logic                        tile_dec_idle;
  logic                        tile_buf_idle;
  logic                        window_seq_idle;
  logic                        affine_idle;
  logic                        align_idle;
  logic                        obmc_idle;
  logic                        out_idle;
  logic [LANES-1:0]            lane_idle;

  // RESETS
  bmc_reset #(
    .LEAVES (CORE_LEAVES)
  ) u_reset_core (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .rst_early (core_rst_early),
    .rst       (core_rst)
  );

  bmc_reset #(
    .LEAVES (1)
  ) u_reset_apb (
    .clk       (pclk),
    .reset_n   (presetn),
    .test_mode (test_mode),
    .rst_early (),
    .rst       (apb_rst)
  );

  // PORT GATING
  // The command and prediction ports close on the clk edge that raises the
  // reset root, one cycle before the leaves, and open with the leaves. Their
  // peers do not share rst_n, so they must never see a change between edges.
  // AXI and APB peers share the reset by protocol and take the raw pins.
  assign cmd_ready = cmd_ready_unit & ~core_rst_early & ~core_rst[LEAF_CMD];
  assign axi_arvalid = axi_arvalid_unit & rst_n & ~core_rst[LEAF_AXI];
  assign axi_rready = axi_rready_unit & rst_n & ~core_rst[LEAF_AXI];
  assign pred_valid = pred_valid_unit & ~core_rst_early & ~core_rst[LEAF_OUT];
  assign apb_pready = presetn & ~apb_rst[0];

  assign scan_out = '0;

  // FRAME-START DRAIN
  assign core_idle = cmd_idle & footprint_idle & axi_idle & tile_dec_idle & tile_buf_idle & window_seq_idle & affine_idle & align_idle & obmc_idle & out_idle & (&lane_idle);

  // REGISTER FILE
  bmc_apb u_apb (
    .pclk         (pclk),
    .apb_rst      (apb_rst[0]),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pslverr  (apb_pslverr),
    .clk          (clk),
    .rst          (core_rst[LEAF_APB]),
    .scan_en      (scan_en),
    .cfg_activate (cfg_activate),
    .err_cmd      (err_cmd),
    .err_axi      (err_axi),
    .err_tile     (err_tile),
    .cfg          (cfg)
  );

  // COMMAND INTAKE
  bmc_cmd u_cmd (
    .clk           (clk),
    .rst           (core_rst[LEAF_CMD]),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready_unit),
    .cmd_last      (cmd_last),
    .cmd_data      (cmd_data),
    .core_idle     (core_idle),
    .cfg_activate  (cfg_activate),
    .err_cmd       (err_cmd),
    .fp_cmd_valid  (fp_cmd_valid),
    .fp_cmd_ready  (fp_cmd_ready),
    .fp_cmd_hdr    (fp_cmd_hdr),
    .fp_cmd_ext    (fp_cmd_ext),
    .seq_cmd_valid (seq_cmd_valid),
    .seq_cmd_ready (seq_cmd_ready),
    .seq_cmd_hdr   (seq_cmd_hdr),
    .seq_cmd_ext   (seq_cmd_ext),
    .idle          (cmd_idle)
  );

  // FOOTPRINT GENERATOR
  bmc_footprint u_footprint (
    .clk           (clk),
    .rst           (core_rst[LEAF_FOOTPRINT]),
    .cfg           (cfg),
    .fp_cmd_valid  (fp_cmd_valid),
    .fp_cmd_ready  (fp_cmd_ready),
    .fp_cmd_hdr    (fp_cmd_hdr),
    .fp_cmd_ext    (fp_cmd_ext),
    .fp_valid      (fp_valid),
    .fp_ready      (fp_ready),
    .fp_desc       (fp_desc),
    .fp_release    (fp_release),
    .fetch_valid   (fetch_valid),
    .fetch_ready   (fetch_ready),
    .fetch_addr    (fetch_addr),
    .fetch_count   (fetch_count),
    .fetch_slot    (fetch_slot),
    .fetch_tile    (fetch_tile),
    .fetch_fp_last (fetch_fp_last),
    .idle          (footprint_idle)
  );

  // AXI READ MASTER
  bmc_axi_rd u_axi_rd (
    .clk           (clk),
    .rst           (core_rst[LEAF_AXI]),
    .fetch_valid   (fetch_valid),
    .fetch_ready   (fetch_ready),
    .fetch_addr    (fetch_addr),
    .fetch_count   (fetch_count),
    .fetch_slot    (fetch_slot),
    .fetch_tile    (fetch_tile),
    .fetch_fp_last (fetch_fp_last),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arvalid   (axi_arvalid_unit),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready_unit),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_error    (beat_error),
    .tile_free     (tile_free),
    .row_valid     (row_valid),
    .row_ready     (row_ready),
    .row_slot      (row_slot),
    .row_tile      (row_tile),
    .row_count     (row_count),
    .row_fp_last   (row_fp_last),
    .err_axi       (err_axi),
    .idle          (axi_idle)
  );

  // TILE DECOMPRESSOR
  bmc_tile_dec u_tile_dec (
    .clk             (clk),
    .rst             (core_rst[LEAF_TILE_DEC]),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_error      (beat_error),
    .tile_free       (tile_free),
    .row_valid       (row_valid),
    .row_ready       (row_ready),
    .row_slot        (row_slot),
    .row_tile        (row_tile),
    .row_count       (row_count),
    .row_fp_last     (row_fp_last),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_row_bank     (wr_row_bank),
    .wr_bank_en      (wr_bank_en),
    .wr_slot         (wr_slot),
    .wr_even         (wr_even),
    .wr_odd          (wr_odd),
    .wr_row_end      (wr_row_end),
    .wr_done         (wr_done),
    .fill_done_count (fill_done_count),
    .fill_rows       (fill_rows),
    .err_tile        (err_tile),
    .idle            (tile_dec_idle)
  );

  // TILE BUFFER
  bmc_tile_buf u_tile_buf (
    .clk         (clk),
    .rst         (core_rst[LEAF_TILE_BUF]),
    .scan_en     (scan_en),
    .rd_req      (rd_req),
    .rd_row_bank (rd_row_bank),
    .rd_cb_en    (rd_cb_en),
    .rd_cb_slot  (rd_cb_slot),
    .rd_hold     (rd_hold),
    .rd_data_s02 (rd_data_s02),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_row_bank (wr_row_bank),
    .wr_bank_en  (wr_bank_en),
    .wr_slot     (wr_slot),
    .wr_even     (wr_even),
    .wr_odd      (wr_odd),
    .wr_row_end  (wr_row_end),
    .wr_done     (wr_done),
    .idle        (tile_buf_idle)
  );

  // WINDOW SEQUENCER
  bmc_window_seq u_window_seq (
    .clk                (clk),
    .rst                (core_rst[LEAF_WINDOW_SEQ]),
    .scan_en            (scan_en),
    .cfg                (cfg),
    .seq_cmd_valid      (seq_cmd_valid),
    .seq_cmd_ready      (seq_cmd_ready),
    .seq_cmd_hdr        (seq_cmd_hdr),
    .seq_cmd_ext        (seq_cmd_ext),
    .fp_valid           (fp_valid),
    .fp_ready           (fp_ready),
    .fp_desc            (fp_desc),
    .fill_done_count    (fill_done_count),
    .fill_rows          (fill_rows),
    .fp_release         (fp_release),
    .rd_req             (rd_req),
    .rd_row_bank        (rd_row_bank),
    .rd_cb_en           (rd_cb_en),
    .rd_cb_slot         (rd_cb_slot),
    .rd_hold            (rd_hold),
    .proj_start         (proj_start),
    .proj_src_x         (proj_src_x),
    .proj_src_y         (proj_src_y),
    .proj_sub           (proj_sub),
    .proj_warp          (proj_warp),
    .proj_valid         (proj_valid),
    .proj_take          (proj_take),
    .proj_ix4           (proj_ix4),
    .proj_iy4           (proj_iy4),
    .proj_hbase         (proj_hbase),
    .proj_vbase         (proj_vbase),
    .step_issue         (step_issue),
    .step_first         (step_first),
    .step_row_end       (step_row_end),
    .step_vrow          (step_vrow),
    .step_group         (step_group),
    .step_hbase         (step_hbase),
    .step_vbase         (step_vbase),
    .step_alpha         (step_alpha),
    .step_beta          (step_beta),
    .step_gamma         (step_gamma),
    .step_delta         (step_delta),
    .aff_hidx_s02       (aff_hidx_s02),
    .aff_vidx_s02       (aff_vidx_s02),
    .aln_valid_s01      (aln_valid_s01),
    .aln_bank_s01       (aln_bank_s01),
    .aln_offset_s01     (aln_offset_s01),
    .aln_left_s01       (aln_left_s01),
    .aln_span_s01       (aln_span_s01),
    .ctl_valid_s03      (ctl_valid_s03),
    .ctl_hwarp_s03      (ctl_hwarp_s03),
    .ctl_hidx_s03       (ctl_hidx_s03),
    .ctl_vwarp_s03      (ctl_vwarp_s03),
    .ctl_vidx_s03       (ctl_vidx_s03),
    .ctl_slot_s03       (ctl_slot_s03),
    .ctl_ven_s03        (ctl_ven_s03),
    .ctl_compound_s03   (ctl_compound_s03),
    .ctl_bd10_s03       (ctl_bd10_s03),
    .beat_valid_s10     (beat_valid_s10),
    .beat_write_s10     (beat_write_s10),
    .beat_strb_s10      (beat_strb_s10),
    .beat_last_s10      (beat_last_s10),
    .beat_blend_s10     (beat_blend_s10),
    .beat_hold_wr_s10   (beat_hold_wr_s10),
    .beat_hold_addr_s10 (beat_hold_addr_s10),
    .beat_depth_s10     (beat_depth_s10),
    .beat_mask_s10      (beat_mask_s10),
    .credit_return      (credit_return),
    .launch_beat        (launch_beat),
    .idle               (window_seq_idle)
  );

  // AFFINE PHASE UNIT
  bmc_affine u_affine (
    .clk          (clk),
    .rst          (core_rst[LEAF_AFFINE]),
    .proj_start   (proj_start),
    .proj_src_x   (proj_src_x),
    .proj_src_y   (proj_src_y),
    .proj_sub     (proj_sub),
    .proj_warp    (proj_warp),
    .proj_valid   (proj_valid),
    .proj_take    (proj_take),
    .proj_ix4     (proj_ix4),
    .proj_iy4     (proj_iy4),
    .proj_hbase   (proj_hbase),
    .proj_vbase   (proj_vbase),
    .step_issue   (step_issue),
    .step_first   (step_first),
    .step_row_end (step_row_end),
    .step_vrow    (step_vrow),
    .step_group   (step_group),
    .step_hbase   (step_hbase),
    .step_vbase   (step_vbase),
    .step_alpha   (step_alpha),
    .step_beta    (step_beta),
    .step_gamma   (step_gamma),
    .step_delta   (step_delta),
    .aff_hidx_s02 (aff_hidx_s02),
    .aff_vidx_s02 (aff_vidx_s02),
    .idle         (affine_idle)
  );

  // ALIGNMENT
  bmc_align u_align (
    .clk            (clk),
    .rst            (core_rst[LEAF_ALIGN]),
    .aln_valid_s01  (aln_valid_s01),
    .aln_bank_s01   (aln_bank_s01),
    .aln_offset_s01 (aln_offset_s01),
    .aln_left_s01   (aln_left_s01),
    .aln_span_s01   (aln_span_s01),
    .rd_data_s02    (rd_data_s02),
    .taps_s04       (taps_s04),
    .idle           (align_idle)
  );

  // FILTER LANES
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    bmc_lane u_lane (
      .clk              (clk),
      .rst              (core_rst[LEAF_LANE + j]),
      .ctl_valid_s03    (ctl_valid_s03[j]),
      .ctl_hwarp_s03    (ctl_hwarp_s03[j]),
      .ctl_hidx_s03     (ctl_hidx_s03[j]),
      .ctl_vwarp_s03    (ctl_vwarp_s03[j]),
      .ctl_vidx_s03     (ctl_vidx_s03[j]),
      .ctl_slot_s03     (ctl_slot_s03[j]),
      .ctl_ven_s03      (ctl_ven_s03[j]),
      .ctl_compound_s03 (ctl_compound_s03[j]),
      .ctl_bd10_s03     (ctl_bd10_s03[j]),
      .taps_s04         (taps_s04[j]),
      .out_valid_s12    (out_valid_s12[j]),
      .out_sample_s12   (out_sample_s12[j]),
      .idle             (lane_idle[j])
    );
  end

  // OBMC BLENDER
  bmc_obmc u_obmc (
    .clk                (clk),
    .rst                (core_rst[LEAF_OBMC]),
    .scan_en            (scan_en),
    .beat_valid_s10     (beat_valid_s10),
    .beat_write_s10     (beat_write_s10),
    .beat_strb_s10      (beat_strb_s10),
    .beat_last_s10      (beat_last_s10),
    .beat_blend_s10     (beat_blend_s10),
    .beat_hold_wr_s10   (beat_hold_wr_s10),
    .beat_hold_addr_s10 (beat_hold_addr_s10),
    .beat_depth_s10     (beat_depth_s10),
    .beat_mask_s10      (beat_mask_s10),
    .out_valid_s12      (out_valid_s12),
    .out_sample_s12     (out_sample_s12),
    .beat_valid_s14     (beat_valid_s14),
    .beat_strb_s14      (beat_strb_s14),
    .beat_last_s14      (beat_last_s14),
    .beat_data_s14      (beat_data_s14),
    .idle               (obmc_idle)
  );

  // OUTPUT BUFFER
  bmc_out u_out (
    .clk            (clk),
    .rst            (core_rst[LEAF_OUT]),
    .scan_en        (scan_en),
    .beat_valid_s14 (beat_valid_s14),
    .beat_strb_s14  (beat_strb_s14),
    .beat_last_s14  (beat_last_s14),
    .beat_data_s14  (beat_data_s14),
    .launch_beat    (launch_beat),
    .pred_valid     (pred_valid_unit),
    .pred_ready     (pred_ready),
    .pred_last      (pred_last),
    .pred_strb      (pred_strb),
    .pred_data      (pred_data),
    .credit_return  (credit_return),
    .idle           (out_idle)
  );

endmodule
