// Command intake with field checks and the eight-entry command queue.
module bmc_cmd
  import bmc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // COMMAND PORT
  input  logic         cmd_valid,
  output logic         cmd_ready,       // registered
  input  logic         cmd_last,
  input  logic [255:0] cmd_data,

  // FRAME START
  input  logic         core_idle,
  output logic         cfg_activate,
  output logic         err_cmd,

  // FOOTPRINT GENERATOR PORT
  output logic         fp_cmd_valid,
  input  logic         fp_cmd_ready,
  output bmc_hdr_t     fp_cmd_hdr,
  output bmc_ext_t     fp_cmd_ext,

  // WINDOW SEQUENCER PORT
  output logic         seq_cmd_valid,
  input  logic         seq_cmd_ready,
  output bmc_hdr_t     seq_cmd_hdr,
  output bmc_ext_t     seq_cmd_ext,

  output logic         idle
);

  localparam int EXT_DEPTH = 2;             // warp and OBMC extensions

  typedef enum logic [1:0] {
    S_BEATS,
    S_WAIT,
    S_ACTIVATE
  } state_t;

  state_t state;
  logic [1:0] beat_count;                   // beats taken of the command, saturating
  logic       beat_error;                   // field or framing error seen so far
  logic       commit_pending;               // frame-start command still to be queued
  logic       end_q;                        // the last beat was taken in the previous cycle
  logic       end_error_q;
  logic       end_frame_q;

  // fields of the command under assembly
  logic [1:0] asm_mode;
  logic [2:0] asm_log2w;
  logic [2:0] asm_log2h;
  logic [2:0] asm_above_depth;
  logic [2:0] asm_left_depth;

  // queue pointers, one wrap bit each
  logic [3:0] write_ptr;
  logic [3:0] fp_ptr;
  logic [3:0] seq_ptr;
  logic [1:0] ext_write_ptr;
  logic [1:0] ext_fp_ptr;
  logic [1:0] ext_seq_ptr;

  bmc_hdr_t hdr_mem [CMD_DEPTH];
  bmc_ext_t ext_mem [EXT_DEPTH];

  // BEAT 0 FIELDS
  bmc_hdr_t beat_hdr;

  assign beat_hdr.mode = cmd_data[1:0];
  assign beat_hdr.compound = cmd_data[2];
  assign beat_hdr.plane = cmd_data[4:3];
  assign beat_hdr.frame_start = cmd_data[5];
  assign beat_hdr.ref0 = cmd_data[8:6];
  assign beat_hdr.ref1 = cmd_data[11:9];
  assign beat_hdr.log2w = cmd_data[14:12];
  assign beat_hdr.log2h = cmd_data[17:15];
  assign beat_hdr.filter_x = cmd_data[19:18];
  assign beat_hdr.filter_y = cmd_data[21:20];
  assign beat_hdr.above_depth_log2 = cmd_data[24:22];
  assign beat_hdr.left_depth_log2 = cmd_data[27:25];
  assign beat_hdr.x = cmd_data[44:32];
  assign beat_hdr.y = cmd_data[60:48];
  assign beat_hdr.mv0_row = cmd_data[79:64];
  assign beat_hdr.mv0_col = cmd_data[95:80];
  assign beat_hdr.mv1_row = cmd_data[111:96];
  assign beat_hdr.mv1_col = cmd_data[127:112];

  logic header_error;

  always_comb begin
    header_error = 1'b0;
    if (beat_hdr.mode == 2'd3) begin
      header_error = 1'b1;
    end
    if (beat_hdr.plane == 2'd3) begin
      header_error = 1'b1;
    end
    if (beat_hdr.log2w == 3'd0 || beat_hdr.log2h == 3'd0) begin
      header_error = 1'b1;
    end
    if (beat_hdr.compound && beat_hdr.mode != MODE_SIMPLE) begin
      header_error = 1'b1;
    end
    if (beat_hdr.mode == MODE_WARP && (beat_hdr.log2w < 3'd3 || beat_hdr.log2h < 3'd3)) begin
      header_error = 1'b1;
    end
  end

  // EXTENSION BEATS
  bmc_warp_t beat_warp;
  bmc_nbr_t [3:0] beat_nbr;

  assign beat_warp.wm0 = cmd_data[31:0];
  assign beat_warp.wm1 = cmd_data[63:32];
  assign beat_warp.wm2 = cmd_data[95:64];
  assign beat_warp.wm3 = cmd_data[127:96];
  assign beat_warp.wm4 = cmd_data[159:128];
  assign beat_warp.wm5 = cmd_data[191:160];
  assign beat_warp.alpha = cmd_data[207:192];
  assign beat_warp.beta = cmd_data[223:208];
  assign beat_warp.gamma = cmd_data[239:224];
  assign beat_warp.delta = cmd_data[255:240];

  for (genvar i = 0; i < 4; i++) begin : g_nbr
    assign beat_nbr[i].valid = cmd_data[64*i];
    assign beat_nbr[i].ref_slot = cmd_data[64*i+3 -: 3];
    assign beat_nbr[i].filter_x = cmd_data[64*i+5 -: 2];
    assign beat_nbr[i].filter_y = cmd_data[64*i+7 -: 2];
    assign beat_nbr[i].offset4 = cmd_data[64*i+12 -: 5];
    assign beat_nbr[i].length4_m1 = cmd_data[64*i+17 -: 5];
    assign beat_nbr[i].mv_row = cmd_data[64*i+47 -: 16];
    assign beat_nbr[i].mv_col = cmd_data[64*i+63 -: 16];
  end

  // OBMC neighbor checks: beat 1 holds the above side, beat 2 the left side
  logic       side_is_left;
  logic [2:0] side_depth;
  logic [2:0] side_edge_log2;               // block size along the edge
  logic [2:0] side_across_log2;             // block size across the edge
  logic [5:0] edge_limit4;
  logic       neighbor_error;

  assign side_is_left = beat_count[1];
  assign side_depth = side_is_left ? asm_left_depth : asm_above_depth;
  assign side_edge_log2 = side_is_left ? asm_log2h : asm_log2w;
  assign side_across_log2 = side_is_left ? asm_log2w : asm_log2h;
  assign edge_limit4 = 6'((8'd1 << side_edge_log2) >> 2);

  always_comb begin
    logic [5:0] end4;
    logic       any_valid;
    neighbor_error = 1'b0;
    any_valid = 1'b0;
    for (int i = 0; i < 4; i++) begin
      end4 = 6'(beat_nbr[i].offset4) + 6'(beat_nbr[i].length4_m1) + 6'd1;
      if (beat_nbr[i].valid) begin
        any_valid = 1'b1;
        if (end4 > edge_limit4) begin
          neighbor_error = 1'b1;
        end
      end
    end
    if (any_valid && (side_depth == 3'd0 || side_depth > 3'd5 || side_depth > side_across_log2)) begin
      neighbor_error = 1'b1;
    end
  end

  // QUEUE STATE
  logic       hdr_full_next;
  logic       ext_full_next;
  logic       queue_empty;
  logic [3:0] write_ptr_next;
  logic [3:0] fp_ptr_next;
  logic [3:0] seq_ptr_next;
  logic [1:0] ext_write_ptr_next;
  logic [1:0] ext_fp_ptr_next;
  logic [1:0] ext_seq_ptr_next;

  function automatic logic full_of(input logic [3:0] write, input logic [3:0] read);
    return (write[3] != read[3]) && (write[2:0] == read[2:0]);
  endfunction

  function automatic logic ext_full_of(input logic [1:0] write, input logic [1:0] read);
    return (write[1] != read[1]) && (write[0] == read[0]);
  endfunction

  assign hdr_full_next = full_of(write_ptr_next, fp_ptr_next) || full_of(write_ptr_next, seq_ptr_next);
  assign ext_full_next = ext_full_of(ext_write_ptr_next, ext_fp_ptr_next)
                      || ext_full_of(ext_write_ptr_next, ext_seq_ptr_next);

  assign queue_empty = (write_ptr == fp_ptr) && (write_ptr == seq_ptr);

  // BEAT HANDSHAKE
  logic mode_has_ext;
  logic beat_take;
  logic take_first;
  logic take_ext_upper;
  logic take_ext_lower;

  assign mode_has_ext = (asm_mode == MODE_OBMC) || (asm_mode == MODE_WARP);

  // The command is queued in the cycle after its last beat, from registered
  // checks, because the port leaves little of the cycle for them. No beat is
  // taken in that cycle. cmd_ready is a register for the same reason, so it
  // is computed from the next state.
  logic       ready_next;
  logic [1:0] count_next;
  logic       beats_next;
  logic       ext_next;

  always_comb begin
    count_next = beat_count;
    if (beat_take) begin
      if (cmd_last) begin
        count_next = 2'd0;
      end else if (beat_count != 2'd3) begin
        count_next = beat_count + 2'd1;
      end
    end
    beats_next = (state == S_ACTIVATE) || (state == S_BEATS && !(end_q && end_frame_q));
    ext_next = take_first ? (beat_hdr.mode == MODE_OBMC || beat_hdr.mode == MODE_WARP) : mode_has_ext;
    ready_next = 1'b0;
    if (beats_next && !(beat_take && cmd_last)) begin
      if (count_next == 2'd0) begin
        ready_next = !hdr_full_next;
      end else if (count_next == 2'd1 && ext_next) begin
        ready_next = !ext_full_next;
      end else begin
        ready_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= ready_next;
    end
  end

  assign beat_take = cmd_valid && cmd_ready;
  assign take_first = beat_take && (beat_count == 2'd0);
  assign take_ext_upper = beat_take && (beat_count == 2'd1) && mode_has_ext;
  assign take_ext_lower = beat_take && ((beat_count == 2'd1 && asm_mode == MODE_WARP)
                                     || (beat_count == 2'd2 && asm_mode == MODE_OBMC));

  // COMMAND END
  logic [1:0] last_index;                   // index of the mode's last beat
  logic       this_error;
  logic       final_error;
  logic       frame_start;

  always_comb begin
    case (take_first ? beat_hdr.mode : asm_mode)
      MODE_OBMC: last_index = 2'd2;
      MODE_WARP: last_index = 2'd1;
      default:   last_index = 2'd0;
    endcase
  end

  always_comb begin
    this_error = 1'b0;
    if (beat_count == 2'd0) begin
      this_error = header_error;
    end else if (beat_count != 2'd3 && asm_mode == MODE_OBMC) begin
      this_error = neighbor_error;
    end
  end

  assign final_error = beat_error || this_error || (beat_count != last_index);
  assign frame_start = (beat_count == 2'd0) ? beat_hdr.frame_start : commit_pending;

  // CONTROL
  logic commit;

  assign commit = (end_q && !end_error_q && !end_frame_q) || (state == S_ACTIVATE && commit_pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_BEATS;
      beat_count <= 2'd0;
      beat_error <= 1'b0;
      commit_pending <= 1'b0;
      end_q <= 1'b0;
      end_error_q <= 1'b0;
      end_frame_q <= 1'b0;
      cfg_activate <= 1'b0;
    end else begin
      cfg_activate <= 1'b0;
      end_q <= beat_take && cmd_last;
      if (beat_take && cmd_last) begin
        end_error_q <= final_error;
        end_frame_q <= frame_start;
      end
      case (state)
        S_BEATS: begin
          if (end_q && end_frame_q) begin
            commit_pending <= !end_error_q;
            state <= S_WAIT;
          end
          beat_count <= count_next;
          if (beat_take) begin
            if (cmd_last) begin
              beat_error <= 1'b0;
            end else begin
              beat_error <= beat_error || this_error;
              if (beat_count == 2'd0) begin
                commit_pending <= beat_hdr.frame_start;
              end
            end
          end
        end
        S_WAIT: begin
          if (queue_empty && core_idle) begin
            cfg_activate <= 1'b1;
            state <= S_ACTIVATE;
          end
        end
        default: begin
          commit_pending <= 1'b0;
          state <= S_BEATS;
        end
      endcase
    end
  end

  assign err_cmd = end_q && end_error_q;

  always_ff @(posedge clk) begin
    if (take_first) begin
      asm_mode <= beat_hdr.mode;
      asm_log2w <= beat_hdr.log2w;
      asm_log2h <= beat_hdr.log2h;
      asm_above_depth <= beat_hdr.above_depth_log2;
      asm_left_depth <= beat_hdr.left_depth_log2;
    end
  end

  // POINTERS
  logic fp_take;
  logic seq_take;
  logic fp_has_ext;
  logic seq_has_ext;

  assign fp_take = fp_cmd_valid && fp_cmd_ready;
  assign seq_take = seq_cmd_valid && seq_cmd_ready;
  assign fp_has_ext = (fp_cmd_hdr.mode == MODE_OBMC) || (fp_cmd_hdr.mode == MODE_WARP);
  assign seq_has_ext = (seq_cmd_hdr.mode == MODE_OBMC) || (seq_cmd_hdr.mode == MODE_WARP);

  assign write_ptr_next = write_ptr + 4'(commit);
  assign ext_write_ptr_next = ext_write_ptr + 2'(commit && mode_has_ext);
  assign fp_ptr_next = fp_ptr + 4'(fp_take);
  assign ext_fp_ptr_next = ext_fp_ptr + 2'(fp_take && fp_has_ext);
  assign seq_ptr_next = seq_ptr + 4'(seq_take);
  assign ext_seq_ptr_next = ext_seq_ptr + 2'(seq_take && seq_has_ext);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 4'd0;
      ext_write_ptr <= 2'd0;
      fp_ptr <= 4'd0;
      ext_fp_ptr <= 2'd0;
      seq_ptr <= 4'd0;
      ext_seq_ptr <= 2'd0;
    end else begin
      write_ptr <= write_ptr_next;
      ext_write_ptr <= ext_write_ptr_next;
      fp_ptr <= fp_ptr_next;
      ext_fp_ptr <= ext_fp_ptr_next;
      seq_ptr <= seq_ptr_next;
      ext_seq_ptr <= ext_seq_ptr_next;
    end
  end

  // HEADER ENTRIES
  for (genvar i = 0; i < CMD_DEPTH; i++) begin : g_hdr
    logic entry_clk;

    bmc_clock_gate u_gate (
      .clk       (clk),
      .enable    (take_first && (write_ptr[2:0] == 3'(i))),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    bmc_hdr_t entry;

    always_ff @(posedge entry_clk) begin
      entry <= beat_hdr;
    end

    assign hdr_mem[i] = entry;
  end

  // EXTENSION ENTRIES
  // A warp model fills the low 256 bits from beat 1; OBMC puts the above
  // neighbors in the upper half from beat 1 and the left ones from beat 2.
  bmc_obmc_t beat_obmc;
  bmc_ext_t  beat_ext;

  assign beat_obmc.above = beat_nbr;
  assign beat_obmc.left = beat_nbr;
  assign beat_ext[399:200] = (asm_mode == MODE_WARP) ? {144'd0, beat_warp[255:200]} : beat_obmc[399:200];
  assign beat_ext[199:0] = (asm_mode == MODE_WARP) ? beat_warp[199:0] : beat_obmc[199:0];

  for (genvar i = 0; i < EXT_DEPTH; i++) begin : g_ext
    logic upper_clk;
    logic lower_clk;

    bmc_clock_gate u_gate_upper (
      .clk       (clk),
      .enable    (take_ext_upper && (ext_write_ptr[0] == 1'(i))),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (upper_clk)
    );

    bmc_clock_gate u_gate_lower (
      .clk       (clk),
      .enable    (take_ext_lower && (ext_write_ptr[0] == 1'(i))),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (lower_clk)
    );

    logic [399:200] upper;
    logic [199:0]   lower;

    always_ff @(posedge upper_clk) begin
      upper <= beat_ext[399:200];
    end

    always_ff @(posedge lower_clk) begin
      lower <= beat_ext[199:0];
    end

    assign ext_mem[i] = {upper, lower};
  end

  // CONSUMER PORTS
  assign fp_cmd_valid = (fp_ptr != write_ptr);
  assign fp_cmd_hdr = hdr_mem[fp_ptr[2:0]];
  assign fp_cmd_ext = ext_mem[ext_fp_ptr[0]];

  assign seq_cmd_valid = (seq_ptr != write_ptr);
  assign seq_cmd_hdr = hdr_mem[seq_ptr[2:0]];
  assign seq_cmd_ext = ext_mem[ext_seq_ptr[0]];

  // A frame-start command waiting for the drain does not count as work, so
  // this output may take part in core_idle.
  assign idle = (beat_count == 2'd0) && !end_q && (state != S_ACTIVATE) && queue_empty;

endmodule
