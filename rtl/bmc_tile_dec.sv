// Tile decompressor that writes decoded tile rows into the tile buffer and reports fill progress.
module bmc_tile_dec #(
  parameter int TILE_DEPTH = 5              // whole tiles held in the beat buffer, as in bmc_axi_rd
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // READ DATA FROM THE AXI MASTER
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_error,      // response other than OKAY
  output logic         tile_free,       // three beats left the buffer

  // TILE-ROW DESCRIPTORS, IN FETCH ORDER
  input  logic         row_valid,
  output logic         row_ready,
  input  logic [7:0]   row_slot,        // slot of the first tile's super-tile
  input  logic [1:0]   row_tile,        // first tile's place in its super-tile
  input  logic [3:0]   row_count,       // tiles in the run
  input  logic         row_fp_last,     // last tile row of its footprint

  // TILE BUFFER FILL PORT
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [1:0]   wr_row_bank,
  output logic [3:0]   wr_bank_en,
  output logic [7:0]   wr_slot,
  output logic [119:0] wr_even,
  output logic [119:0] wr_odd,
  output logic         wr_row_end,
  input  logic [3:0]   wr_done,

  // FILL PROGRESS
  output logic [4:0]   fill_done_count,
  output logic [5:0]   fill_rows,

  output logic         err_tile,
  output logic         idle
);

  localparam int INDEX_BITS = $clog2(TILE_DEPTH);

  // BEAT BUFFER
  // Beat b of each tile is kept in array b, so the three beats of the head
  // tile are read side by side.
  logic [1:0]                        in_beat;
  logic [INDEX_BITS-1:0]             in_tile;
  logic [INDEX_BITS-1:0]             out_tile;
  logic [INDEX_BITS:0]               tiles_held;    // complete tiles in the buffer
  logic [2:0][TILE_DEPTH-1:0][255:0] beat_mem;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_beat <= 2'd0;
      in_tile <= '0;
    end else if (beat_valid) begin
      if (in_beat == 2'd2) begin
        in_beat <= 2'd0;
        in_tile <= (in_tile == INDEX_BITS'(TILE_DEPTH - 1)) ? '0 : in_tile + 1'b1;
      end else begin
        in_beat <= in_beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tiles_held <= '0;
    end else begin
      tiles_held <= tiles_held + (INDEX_BITS + 1)'(beat_valid && in_beat == 2'd2) - (INDEX_BITS + 1)'(tile_free);
    end
  end

  // ENTRY SELECT
  // The entry that takes the next beat, one-hot and registered, so that
  // axi_rvalid, which arrives 370 ps into the cycle, reaches each gate
  // enable through one AND. Beats fill entry (tile, beat) in the order of
  // in_tile and in_beat.
  logic [3*TILE_DEPTH-1:0] entry_next;      // bit 3 * tile + beat

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_next <= (3 * TILE_DEPTH)'(1);
    end else if (beat_valid) begin
      entry_next <= {entry_next[3*TILE_DEPTH-2:0], entry_next[3*TILE_DEPTH-1]};
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_beat
    for (genvar e = 0; e < TILE_DEPTH; e++) begin : g_entry
      logic entry_clk;
      logic [255:0] entry;

      bmc_clock_gate u_gate (
        .clk       (clk),
        .enable    (beat_valid && entry_next[3*e+b]),
        .reset     (rst),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= beat_data;
      end

      assign beat_mem[b][e] = entry;
    end
  end

  // TILE HEADERS
  logic [1:0] head_beats;
  logic       head_raw;
  logic [3:0] head_k;
  logic [9:0] head_min;
  logic       head_malformed;

  assign head_beats = beat_data[1:0];
  assign head_raw = beat_data[2];
  assign head_k = beat_data[7:4];
  assign head_min = beat_data[17:8];

  always_comb begin
    logic [1:0] packed_beats;               // beats that a packed code of width k takes
    if (head_k <= 4'd3) begin
      packed_beats = 2'd1;
    end else if (head_k <= 4'd7) begin
      packed_beats = 2'd2;
    end else begin
      packed_beats = 2'd3;
    end
    head_malformed = (head_beats == 2'd0) || (head_k > 4'd11);
    if (head_raw && head_beats != 2'd3) begin
      head_malformed = 1'b1;
    end
    if (!head_raw && head_beats < packed_beats) begin
      head_malformed = 1'b1;
    end
  end

  logic [TILE_DEPTH-1:0]      tile_raw;
  logic [TILE_DEPTH-1:0][3:0] tile_k;
  logic [TILE_DEPTH-1:0][9:0] tile_min;
  logic [TILE_DEPTH-1:0]      tile_zero;    // malformed or read with an error

  always_ff @(posedge clk) begin
    for (int e = 0; e < TILE_DEPTH; e++) begin
      if (beat_valid && (in_tile == INDEX_BITS'(e))) begin
        if (in_beat == 2'd0) begin
          tile_raw[e] <= head_raw;
          tile_k[e] <= head_k;
          tile_min[e] <= head_min;
          tile_zero[e] <= head_malformed || beat_error;
        end else if (beat_error) begin
          tile_zero[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_tile <= 1'b0;
    end else begin
      err_tile <= beat_valid && (in_beat == 2'd0) && head_malformed && !beat_error;
    end
  end

  // ROW ISSUE
  logic       advance;                      // every stage moves on
  logic       tile_present;
  logic       issue;
  logic [1:0] issue_row;
  logic [5:0] issue_offset;                 // k times the row, in 16-bit units
  logic       run_started;
  logic [7:0] run_slot;
  logic [1:0] run_tile;
  logic [3:0] run_left;                     // tiles of the run after the current one

  logic [INDEX_BITS-1:0] head;
  logic       head_zero;
  logic       head_is_raw;
  logic [3:0] head_width;                   // residual width as decoded
  logic [9:0] head_seed;
  logic [7:0] cur_slot;
  logic [1:0] cur_tile;
  logic [3:0] cur_left;

  assign head = out_tile;
  assign head_zero = tile_zero[head];
  assign head_is_raw = tile_raw[head] && !head_zero;
  assign tile_present = (tiles_held != '0);

  always_comb begin
    if (head_zero) begin
      head_width = 4'd0;
    end else if (tile_raw[head]) begin
      head_width = 4'd10;
    end else begin
      head_width = tile_k[head];
    end
  end

  assign head_seed = (head_zero || tile_raw[head]) ? 10'd0 : tile_min[head];

  assign cur_slot = run_started ? run_slot : row_slot;
  assign cur_tile = run_started ? run_tile : row_tile;
  assign cur_left = run_started ? run_left : row_count - 4'd1;

  assign issue = advance && tile_present && (run_started || row_valid);
  assign row_ready = issue && (issue_row == 2'd3) && (cur_left == 4'd0);
  assign tile_free = issue && (issue_row == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_tile <= '0;
      issue_row <= 2'd0;
      issue_offset <= 6'd0;
      run_started <= 1'b0;
    end else if (issue) begin
      issue_row <= issue_row + 2'd1;
      if (issue_row == 2'd3) begin
        out_tile <= (out_tile == INDEX_BITS'(TILE_DEPTH - 1)) ? '0 : out_tile + 1'b1;
        issue_offset <= 6'd0;
        run_started <= (cur_left != 4'd0);
      end else begin
        issue_offset <= issue_offset + 6'(head_width);
        run_started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      run_left <= cur_left;
      run_slot <= cur_slot;
      run_tile <= cur_tile;
      if (issue_row == 2'd3) begin
        run_left <= cur_left - 4'd1;
        if (cur_tile == 2'd2) begin
          run_tile <= 2'd0;
          run_slot <= cur_slot + 8'd1;
        end else begin
          run_tile <= cur_tile + 2'd1;
        end
      end
    end
  end

  // STAGE 1: ROW OF RESIDUAL FIELDS
  logic [767:0] head_bits;
  logic [175:0] row_bits;

  assign head_bits = {beat_mem[2][head], beat_mem[1][head], beat_mem[0][head]};
  assign row_bits = 176'(head_bits >> (10'd32 + {issue_offset, 4'd0}));

  logic         valid_s1;
  logic [175:0] row_bits_s1;
  logic [15:0][3:0] width_s1_dup;          // one copy per sample
  logic         raw_s1;
  logic         first_row_s1;
  logic [9:0]   seed_s1;
  logic [1:0]   row_s1;
  logic [1:0]   tile_s1;
  logic         run_last_s1;
  logic [7:0]   slot_s1;
  logic         fp_last_s1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s1 <= 1'b0;
    end else if (advance) begin
      valid_s1 <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      row_bits_s1 <= row_bits;
      width_s1_dup <= {16{head_width}};
      raw_s1 <= head_is_raw;
      first_row_s1 <= (issue_row == 2'd0);
      seed_s1 <= head_seed;
      row_s1 <= issue_row;
      tile_s1 <= cur_tile;
      run_last_s1 <= (cur_left == 4'd0);
      slot_s1 <= cur_slot;
      fp_last_s1 <= row_fp_last;
    end
  end

  // STAGE 2: FIELDS, FIRST SAMPLE OF THE ROW
  // The first sample of each row seeds the next row, so the seed loop is one
  // 10-bit add per cycle.
  logic [15:0][9:0] field;

  always_comb begin
    for (int x = 0; x < 16; x++) begin
      for (int b = 0; b < 10; b++) begin
        if (width_s1_dup[x] == 4'd0) begin
          field[x][b] = 1'b0;
        end else if (4'(b) < width_s1_dup[x]) begin
          field[x][b] = row_bits_s1[int'(width_s1_dup[x]) * x + b];
        end else begin
          field[x][b] = row_bits_s1[int'(width_s1_dup[x]) * x + int'(width_s1_dup[x]) - 1];
        end
      end
    end
  end

  logic [9:0] row_seed;
  logic [9:0] next_seed;
  logic [9:0] first_sample;

  assign row_seed = (first_row_s1 || raw_s1) ? seed_s1 : next_seed;
  assign first_sample = row_seed + field[0];

  always_ff @(posedge clk) begin
    if (advance && valid_s1) begin
      next_seed <= first_sample;
    end
  end

  logic             valid_s2;
  logic [15:0][9:0] sum_s2;
  logic [7:0]       raw_s2_dup;             // one copy per pair of samples
  logic [1:0]       row_s2;
  logic [1:0]       tile_s2;
  logic             run_last_s2;
  logic [7:0]       slot_s2;
  logic             fp_last_s2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s2 <= 1'b0;
    end else if (advance) begin
      valid_s2 <= valid_s1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && valid_s1) begin
      sum_s2 <= {field[15:1], first_sample};
      raw_s2_dup <= {8{raw_s1}};
      row_s2 <= row_s1;
      tile_s2 <= tile_s1;
      run_last_s2 <= run_last_s1;
      slot_s2 <= slot_s1;
      fp_last_s2 <= fp_last_s1;
    end
  end

  // STAGE 3: PREFIX SUM, SPANS 1 AND 2
  logic [15:0][9:0] span1;
  logic [15:0][9:0] span2;

  always_comb begin
    for (int x = 0; x < 16; x++) begin
      span1[x] = sum_s2[x];
      if (x % 2 == 1 && !raw_s2_dup[x / 2]) begin
        span1[x] = sum_s2[x] + sum_s2[x - 1];
      end
    end
    for (int x = 0; x < 16; x++) begin
      span2[x] = span1[x];
      if (x % 4 >= 2 && !raw_s2_dup[x / 2]) begin
        span2[x] = span1[x] + span1[x - x % 4 + 1];
      end
    end
  end

  logic             valid_s3;
  logic [15:0][9:0] sum_s3;
  logic [7:0]       raw_s3_dup;
  logic [1:0]       row_s3;
  logic [1:0]       tile_s3;
  logic             run_last_s3;
  logic [7:0]       slot_s3;
  logic             fp_last_s3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s3 <= 1'b0;
    end else if (advance) begin
      valid_s3 <= valid_s2;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && valid_s2) begin
      sum_s3 <= span2;
      raw_s3_dup <= raw_s2_dup;
      row_s3 <= row_s2;
      tile_s3 <= tile_s2;
      run_last_s3 <= run_last_s2;
      slot_s3 <= slot_s2;
      fp_last_s3 <= fp_last_s2;
    end
  end

  // STAGE 4: PREFIX SUM, SPANS 4 AND 8
  logic [15:0][9:0] span4;
  logic [15:0][9:0] span8;

  always_comb begin
    for (int x = 0; x < 16; x++) begin
      span4[x] = sum_s3[x];
      if (x % 8 >= 4 && !raw_s3_dup[x / 2]) begin
        span4[x] = sum_s3[x] + sum_s3[x - x % 8 + 3];
      end
    end
    for (int x = 0; x < 16; x++) begin
      span8[x] = span4[x];
      if (x >= 8 && !raw_s3_dup[x / 2]) begin
        span8[x] = span4[x] + span4[7];
      end
    end
  end

  logic             valid_s4;
  logic [15:0][9:0] sample_s4;
  logic [1:0]       row_s4;
  logic [3:0][1:0]  row_s4_dup;             // carry selects, one copy per two samples of the carry
  logic [11:0][1:0] tile_s4_dup;            // word assembly, one copy per word position
  logic             run_last_s4;
  logic [7:0]       slot_s4;
  logic             fp_last_s4;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s4 <= 1'b0;
    end else if (advance) begin
      valid_s4 <= valid_s3;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && valid_s3) begin
      sample_s4 <= span8;
      row_s4 <= row_s3;
      row_s4_dup <= {4{row_s3}};
      tile_s4_dup <= {12{tile_s3}};
      run_last_s4 <= run_last_s3;
      slot_s4 <= slot_s3;
      fp_last_s4 <= fp_last_s3;
    end
  end

  // STAGE 5: WORDS FOR THE TILE BUFFER
  // Tile 0 of a super-tile fills word 0 and positions 0-3 of word 1, tile 1
  // positions 4-11 of word 1 and 0-7 of word 2, tile 2 the rest. A word shared
  // with the next tile of the run waits in the carry of its row.
  logic [3:0][7:0][9:0] carry;
  logic [11:0][9:0]     even_word;
  logic [11:0][9:0]     odd_word;
  logic [3:0]           bank_en;
  logic [7:0][9:0]      row_carry;

  for (genvar p = 0; p < 8; p++) begin : g_carry_read
    assign row_carry[p] = carry[row_s4_dup[p / 2]][p];
  end

  always_comb begin
    for (int p = 0; p < 12; p++) begin
      case (tile_s4_dup[p])
        2'd0: begin
          even_word[p] = sample_s4[p];
          odd_word[p] = sample_s4[(12 + p) % 16];
        end
        2'd1: begin
          even_word[p] = sample_s4[(8 + p) % 16];
          odd_word[p] = (p < 4) ? row_carry[p] : sample_s4[(p + 12) % 16];
        end
        default: begin
          even_word[p] = (p < 8) ? row_carry[p % 8] : sample_s4[(p + 8) % 16];
          odd_word[p] = sample_s4[4 + p];
        end
      endcase
    end
  end

  always_comb begin
    case (tile_s4_dup[0])
      2'd0: bank_en = run_last_s4 ? 4'b0011 : 4'b0001;
      2'd1: bank_en = run_last_s4 ? 4'b0110 : 4'b0010;
      default: bank_en = 4'b1100;
    endcase
  end

  always_ff @(posedge clk) begin
    if (advance && valid_s4 && !run_last_s4) begin
      for (int p = 0; p < 8; p++) begin
        carry[row_s4_dup[p / 2]][p] <= (tile_s4_dup[p] == 2'd0) ? sample_s4[(12 + p) % 16] : sample_s4[8 + p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else if (advance) begin
      wr_valid <= valid_s4;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && valid_s4) begin
      wr_row_bank <= row_s4;
      wr_bank_en <= bank_en;
      wr_slot <= slot_s4;
      wr_even <= even_word;
      wr_odd <= odd_word;
      wr_row_end <= run_last_s4;
    end
  end

  assign advance = !wr_valid || wr_ready;

  // FILL PROGRESS
  // A tile row is complete once the closing write of each row bank has reached
  // its SRAMs. Those writes can finish out of order across row banks.
  logic [3:0][2:0] bank_rows;               // closing writes done per row bank
  logic [2:0]      rows_complete;
  logic [3:0]      fp_last_fifo;
  logic [2:0]      fp_last_count;
  logic            row_complete;
  logic            push_row;

  always_comb begin
    row_complete = 1'b1;
    for (int r = 0; r < 4; r++) begin
      if (bank_rows[r] == rows_complete) begin
        row_complete = 1'b0;
      end
    end
  end

  assign push_row = advance && valid_s4 && run_last_s4 && (row_s4 == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_rows <= '0;
      rows_complete <= 3'd0;
      fp_last_count <= 3'd0;
      fill_done_count <= 5'd0;
      fill_rows <= 6'd0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (wr_done[r]) begin
          bank_rows[r] <= bank_rows[r] + 3'd1;
        end
      end
      if (row_complete) begin
        rows_complete <= rows_complete + 3'd1;
        if (fp_last_fifo[0]) begin
          fill_done_count <= fill_done_count + 5'd1;
          fill_rows <= 6'd0;
        end else begin
          fill_rows <= fill_rows + 6'd1;
        end
      end
      case ({push_row, row_complete})
        2'b10: fp_last_count <= fp_last_count + 3'd1;
        2'b01: fp_last_count <= fp_last_count - 3'd1;
        default: fp_last_count <= fp_last_count;
      endcase
    end
  end

  // footprint-end flags of the rows in flight, oldest in bit 0
  always_ff @(posedge clk) begin
    logic [3:0] shifted;
    shifted = row_complete ? {1'b0, fp_last_fifo[3:1]} : fp_last_fifo;
    if (push_row) begin
      shifted[2'(fp_last_count - 3'(row_complete))] = fp_last_s4;
    end
    fp_last_fifo <= shifted;
  end

  assign idle = (in_beat == 2'd0) && !tile_present && !valid_s1 && !valid_s2 && !valid_s3
             && !valid_s4 && !wr_valid && (fp_last_count == 3'd0);

endmodule
