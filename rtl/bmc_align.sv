// Cuts each lane's eight horizontal taps out of the column-bank words of one read.
module bmc_align
  import bmc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       aln_valid_s01,
  input  logic [1:0]                 aln_bank_s01,      // column bank of the first word
  input  logic [3:0]                 aln_offset_s01,    // first sample within that word
  input  logic [3:0]                 aln_left_s01,      // leading samples left of column 0
  input  logic [3:0]                 aln_span_s01,      // last clamped column minus first
  input  logic [3:0][127:0]          rd_data_s02,

  output logic [LANES-1:0][7:0][9:0] taps_s04,
  output logic                       idle
);

  localparam int WORD_SAMPLES = 12;
  localparam int PAIR_SAMPLES = 2 * WORD_SAMPLES;
  localparam int ROTATE_COPIES = 10;                      // 24 bits of the word pair each
  localparam int ROTATE_SLICE = 2 * WORD_SAMPLES * 10 / ROTATE_COPIES;

  // CONTROL (s01 -> s02)
  logic                    valid_s02;
  logic [1:0]              bank_s02_dup [ROTATE_COPIES];
  logic [3:0]              offset_s02;
  logic [3:0]              left_s02;
  logic [3:0]              span_s02;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s02 <= 1'b0;
    end else begin
      valid_s02 <= aln_valid_s01;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < ROTATE_COPIES; c++) begin
      bank_s02_dup[c] <= aln_bank_s01;
    end
    offset_s02 <= aln_offset_s01;
    left_s02 <= aln_left_s01;
    span_s02 <= aln_span_s01;
  end

  // ROTATION (s02 -> s03)
  // The first word and the next bank's word, as one run of 24 samples.
  logic [PAIR_SAMPLES*10-1:0] pair_next;
  logic [PAIR_SAMPLES*10-1:0] pair_s03;
  logic                       valid_s03;
  logic [4:0]                 index_s03 [TAPS];

  // Bits 127:120 of a word are never written with samples.
  logic [3:0][WORD_SAMPLES*10-1:0] words;
  logic [3:0][127-WORD_SAMPLES*10:0] unused_top;

  for (genvar b = 0; b < 4; b++) begin : g_word
    assign words[b] = rd_data_s02[b][WORD_SAMPLES*10-1:0];
    assign unused_top[b] = rd_data_s02[b][127:WORD_SAMPLES*10];
  end

  for (genvar c = 0; c < ROTATE_COPIES; c++) begin : g_rotate
    localparam int LOW = c * ROTATE_SLICE;
    localparam int WORD = LOW / (WORD_SAMPLES * 10);
    localparam int BIT = LOW % (WORD_SAMPLES * 10);
    logic [1:0] bank;
    assign bank = bank_s02_dup[c] + 2'(WORD);
    assign pair_next[LOW +: ROTATE_SLICE] = words[bank][BIT +: ROTATE_SLICE];
  end

  always_ff @(posedge clk) begin
    pair_s03 <= pair_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s03 <= 1'b0;
    end else begin
      valid_s03 <= valid_s02;
    end
  end

  // Sample k of the read is column clamp(first + k), which lies at
  // offset + clamp(k - left, 0, span) in the pair.
  for (genvar k = 0; k < TAPS; k++) begin : g_index
    logic signed [5:0] shifted;
    logic [3:0]        clamped;
    assign shifted = 6'(k) - 6'(left_s02);
    always_comb begin
      if (shifted < 0) begin
        clamped = 4'd0;
      end else if (shifted[3:0] > span_s02) begin
        clamped = span_s02;
      end else begin
        clamped = shifted[3:0];
      end
    end
    always_ff @(posedge clk) begin
      index_s03[k] <= 5'(offset_s02) + 5'(clamped);
    end
  end

  // SHIFT AND CLAMP (s03 -> s04)
  logic [9:0] sample [TAPS];
  logic       valid_s04;

  for (genvar k = 0; k < TAPS; k++) begin : g_sample
    always_comb begin
      sample[k] = '0;
      for (int i = 0; i < PAIR_SAMPLES; i++) begin
        if (index_s03[k] == 5'(i)) begin
          sample[k] = pair_s03[10*i +: 10];
        end
      end
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    for (genvar t = 0; t < 8; t++) begin : g_tap
      always_ff @(posedge clk) begin
        taps_s04[j][t] <= sample[j+t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s04 <= 1'b0;
    end else begin
      valid_s04 <= valid_s03;
    end
  end

  assign idle = !(valid_s02 || valid_s03 || valid_s04);

endmodule
