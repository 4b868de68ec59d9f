// Shared parameters, command fields and unit interfaces of BITTERN-MC.
package bmc_pkg;

  // SIZING
  localparam int LANES = 4;                 // filter lanes
  localparam int TAPS = LANES + 7;          // samples per lane-cycle read
  localparam int SLOTS = 256;               // tile-buffer slots, one super-tile each
  localparam int FP_MAX_SLOTS = 128;        // largest footprint
  localparam int CMD_DEPTH = 8;             // queued commands
  localparam int OUT_DEPTH = 32;            // output buffer beats
  localparam int LATENCY = 17;              // last read address to pred_data

  // COMMAND FIELDS
  localparam logic [1:0] MODE_SIMPLE = 2'd0;
  localparam logic [1:0] MODE_OBMC = 2'd1;
  localparam logic [1:0] MODE_WARP = 2'd2;

  typedef struct packed {
    logic        valid;
    logic [2:0]  ref_slot;
    logic [1:0]  filter_x;
    logic [1:0]  filter_y;
    logic [4:0]  offset4;                   // offset along the edge, in units of 4 samples
    logic [4:0]  length4_m1;                // overlap length along the edge / 4, minus 1
    logic signed [15:0] mv_row;
    logic signed [15:0] mv_col;
  } bmc_nbr_t;                              // 50 bits

  typedef struct packed {
    logic [1:0]  mode;
    logic        compound;
    logic [1:0]  plane;                     // 0 Y, 1 Cb, 2 Cr
    logic        frame_start;
    logic [2:0]  ref0;
    logic [2:0]  ref1;
    logic [2:0]  log2w;                     // 1 to 7
    logic [2:0]  log2h;
    logic [1:0]  filter_x;
    logic [1:0]  filter_y;
    logic [12:0] x;                         // plane samples
    logic [12:0] y;
    logic signed [15:0] mv0_row;            // 1/8 luma sample
    logic signed [15:0] mv0_col;
    logic signed [15:0] mv1_row;
    logic signed [15:0] mv1_col;
    logic [2:0]  above_depth_log2;          // OBMC overlap depth, 1 to 5
    logic [2:0]  left_depth_log2;
  } bmc_hdr_t;

  typedef struct packed {
    logic signed [31:0] wm0;                // LocalWarpParams[0..5]
    logic signed [31:0] wm1;
    logic signed [31:0] wm2;
    logic signed [31:0] wm3;
    logic signed [31:0] wm4;
    logic signed [31:0] wm5;
    logic signed [15:0] alpha;
    logic signed [15:0] beta;
    logic signed [15:0] gamma;
    logic signed [15:0] delta;
  } bmc_warp_t;                             // 256 bits

  typedef struct packed {
    bmc_nbr_t [3:0] above;
    bmc_nbr_t [3:0] left;
  } bmc_obmc_t;                             // 400 bits

  // Extension of a warp or OBMC command. Warp uses the low 256 bits.
  typedef logic [399:0] bmc_ext_t;

  // ACTIVE CONFIGURATION (clk domain)
  typedef struct packed {
    logic [7:0][39:0] ref_base;             // byte address of each reference slot
    logic [23:0] luma_pitch;                // bytes between tile rows
    logic [23:0] chroma_pitch;
    logic [31:0] cb_offset;                 // plane offsets from the slot base
    logic [31:0] cr_offset;
    logic [12:0] width_m1;                  // luma samples, minus 1
    logic [12:0] height_m1;
    logic        bit_depth_10;
  } bmc_cfg_t;

  // FOOTPRINTS (footprint generator to window sequencer, in allocation order)
  localparam int SERVE_REF0 = 0;            // own window, reference 0
  localparam int SERVE_REF1 = 1;            // own window, reference 1 (compound)
  localparam int SERVE_ABOVE = 2;           // bits 2 to 5, above neighbors 0 to 3
  localparam int SERVE_LEFT = 6;            // bits 6 to 9, left neighbors 0 to 3

  typedef struct packed {
    logic [7:0]  slot_base;                 // slot of the top-left super-tile
    logic [7:0]  st_x0;                     // super-tile column of the left edge (x / 48)
    logic [10:0] tile_y0;                   // tile row of the top edge (y / 4)
    logic [2:0]  st_w;                      // super-tiles across, 1 to 4
    logic [5:0]  tile_h;                    // tile rows, 1 to 35
    logic [9:0]  serves;                    // windows read from this footprint
    logic        last_of_part;              // last footprint of a 64x64 part
  } bmc_fp_t;

  // ERROR FLAGS
  localparam int ERR_CMD = 0;               // command framing or field error
  localparam int ERR_AXI = 1;               // AXI error response
  localparam int ERR_TILE = 2;              // malformed tile header

endpackage
