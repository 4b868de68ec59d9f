// One filter lane: 8-tap horizontal filter, column history and 8-tap vertical filter.
module bmc_lane
  import bmc_coef_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  input  logic            ctl_valid_s03,
  input  logic            ctl_hwarp_s03,
  input  logic [7:0]      ctl_hidx_s03,
  input  logic            ctl_vwarp_s03,
  input  logic [7:0]      ctl_vidx_s03,
  input  logic [2:0]      ctl_slot_s03,
  input  logic            ctl_ven_s03,
  input  logic            ctl_compound_s03,
  input  logic            ctl_bd10_s03,
  input  logic [7:0][9:0] taps_s04,

  output logic            out_valid_s12,
  output logic [15:0]     out_sample_s12,
  output logic            idle
);

  localparam int SAMPLE_WIDTH = 10;
  localparam int INTER_ROUND0 = 3;
  localparam int COMPOUND_ROUND1 = 7;
  localparam int SINGLE_ROUND1 = 11;

  localparam int HIST_SLOTS = (16 + bmc_pkg::LANES - 1) / bmc_pkg::LANES;
  localparam int SLOT_WIDTH = (HIST_SLOTS > 1) ? $clog2(HIST_SLOTS) : 1;
  localparam int HIST_DEPTH = FILTER_TAPS - 1;

  // A digit's partial product is a magnitude (H: digit x sample) or a signed
  // multiple (V: digit x intermediate) with its sign bit inverted. The constant
  // rows take the -2^k that the inversion leaves.
  localparam int H_MAG_WIDTH = SAMPLE_WIDTH + 1;
  localparam int V_PP_WIDTH = INTER_WIDTH + 1;
  localparam int FIX_ROW = CODE_DIGITS;
  localparam int H_CONST_ROW = CODE_DIGITS + 1;
  localparam int H_ROWS = CODE_DIGITS + 2;
  localparam int V_ROWS = CODE_DIGITS + 1;

  // STAGE SPLIT
  // Counter levels ahead of the s05 and s09 registers; the next stage finishes
  // each tree down to two rows. The carry-propagate adds are cut at the given
  // bits (H below H_ADD_CUT in s06, V below V_ADD_CUT_LOW in s10 and below
  // V_ADD_CUT_HIGH in s11), which evens out the stages. V_ADD_CUT_LOW must lie
  // above the rounding point.
  localparam int H_LEVELS_S05 = 3;
  localparam int H_ADD_CUT = 7;
  localparam int V_LEVELS_S09 = 3;
  localparam int V_ADD_CUT_LOW = 8;
  localparam int V_ADD_CUT_HIGH = 17;

  // DOT MAPS
  // A dot map marks the bits of each carry-save row that vary (live) and the
  // value of the others. Registers are built for live bits only, so that no
  // flip-flop holds a constant.
  localparam int MAP_ROWS = H_ROWS;
  localparam int MAP_WIDTH = V_SUM_WIDTH;

  typedef logic [MAP_ROWS-1:0][MAP_WIDTH-1:0] map_rows_t;

  typedef struct packed {
    map_rows_t live;
    map_rows_t ones;
  } dot_map_t;

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_to_two(input int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // Digit-major row order, so that rows of like extent meet in the first level.
  function automatic int row_of(input int tap, input int digit);
    int row;
    row = 0;
    for (int i = 0; i < digit; i++) begin
      for (int t = 0; t < FILTER_TAPS; t++) begin
        row += int'(TAP_DIGITS[t] > i);
      end
    end
    for (int t = 0; t < tap; t++) begin
      row += int'(TAP_DIGITS[t] > digit);
    end
    return row;
  endfunction

  function automatic logic [H_SUM_WIDTH-1:0] h_constant();
    logic [H_SUM_WIDTH-1:0] value;
    value = H_SUM_WIDTH'(1 << (INTER_ROUND0 - 1));
    for (int t = 0; t < FILTER_TAPS; t++) begin
      for (int i = 0; i < TAP_DIGITS[t]; i++) begin
        if (DIGIT_NEG[TAP_BASE[t]+i]) begin
          value -= H_SUM_WIDTH'(1 << (2 * i + H_MAG_WIDTH));
        end
      end
    end
    return value;
  endfunction

  function automatic logic [V_SUM_WIDTH-1:0] v_constant();
    logic [V_SUM_WIDTH-1:0] value;
    value = '0;
    for (int t = 0; t < FILTER_TAPS; t++) begin
      for (int i = 0; i < TAP_DIGITS[t]; i++) begin
        value -= V_SUM_WIDTH'(1 << (2 * i + V_PP_WIDTH - 1));
      end
    end
    return value;
  endfunction

  function automatic dot_map_t start_map(input bit vertical);
    dot_map_t map;
    int row;
    int d;
    map = '0;
    for (int t = 0; t < FILTER_TAPS; t++) begin
      for (int i = 0; i < TAP_DIGITS[t]; i++) begin
        row = row_of(t, i);
        d = TAP_BASE[t] + i;
        if (vertical) begin
          for (int b = 0; b < V_PP_WIDTH - 1; b++) begin
            map.live[row][2*i+b] = DIGIT_NEG[d] || DIGIT_ONE[d] || (DIGIT_TWO[d] && b > 0);
          end
          map.live[row][2*i+V_PP_WIDTH-1] = 1'b1;
        end else begin
          for (int b = 0; b < H_MAG_WIDTH; b++) begin
            map.live[row][2*i+b] = DIGIT_NEG[d] || (DIGIT_ONE[d] && b < SAMPLE_WIDTH)
                                   || (DIGIT_TWO[d] && b > 0);
          end
          map.live[row][2*i+H_MAG_WIDTH] = DIGIT_NEG[d];
        end
        if (i > 0) begin
          map.live[row][2*i-2] = DIGIT_NEG[d-1];
        end
      end
    end
    for (int b = 0; b < FIX_WIDTH; b++) begin
      map.live[FIX_ROW][FIX_LOW+b] = 1'b1;
    end
    if (vertical) begin
      map.live[FIX_ROW][COMPOUND_ROUND1-1] = 1'b1;
      map.live[FIX_ROW][SINGLE_ROUND1-1] = 1'b1;
      map.ones[FIX_ROW] = MAP_WIDTH'(v_constant());
    end else begin
      map.ones[H_CONST_ROW] = MAP_WIDTH'(h_constant());
    end
    return map;
  endfunction

  // A 3:2 counter's sum varies where any input does. Its carry is 1 where two
  // inputs are 1, and varies where two inputs are 1 or vary.
  function automatic dot_map_t reduce_map(input dot_map_t map, input int rows, input int levels);
    dot_map_t next;
    int count;
    int groups;
    int live_count;
    int one_count;
    count = rows;
    for (int l = 0; l < levels; l++) begin
      next = '0;
      groups = count / 3;
      for (int g = 0; g < groups; g++) begin
        for (int c = 0; c < MAP_WIDTH; c++) begin
          live_count = 0;
          one_count = 0;
          for (int k = 0; k < 3; k++) begin
            live_count += int'(map.live[3*g+k][c]);
            one_count += int'(map.ones[3*g+k][c] && !map.live[3*g+k][c]);
          end
          next.live[2*g][c] = live_count > 0;
          next.ones[2*g][c] = (live_count == 0) && (one_count % 2 == 1);
          if (c + 1 < MAP_WIDTH) begin
            next.live[2*g+1][c+1] = (one_count < 2) && (one_count + live_count >= 2);
            next.ones[2*g+1][c+1] = one_count >= 2;
          end
        end
      end
      for (int j = 0; j < count % 3; j++) begin
        next.live[2*groups+j] = map.live[3*groups+j];
        next.ones[2*groups+j] = map.ones[3*groups+j];
      end
      map = next;
      count = 2 * groups + count % 3;
    end
    return map;
  endfunction

  localparam int H_ROWS_S05 = rows_after(H_ROWS, H_LEVELS_S05);
  localparam int H_LEVELS_S06 = levels_to_two(H_ROWS_S05);
  localparam int V_ROWS_S09 = rows_after(V_ROWS, V_LEVELS_S09);
  localparam int V_LEVELS_S10 = levels_to_two(V_ROWS_S09);

  localparam dot_map_t H_MAP_S05 = reduce_map(start_map(1'b0), H_ROWS, H_LEVELS_S05);
  localparam dot_map_t H_MAP_S06 = reduce_map(H_MAP_S05, H_ROWS_S05, H_LEVELS_S06);
  localparam dot_map_t V_MAP_S09 = reduce_map(start_map(1'b1), V_ROWS, V_LEVELS_S09);
  localparam dot_map_t V_MAP_S10 = reduce_map(V_MAP_S09, V_ROWS_S09, V_LEVELS_S10);

  // CONTROL PIPELINE
  typedef struct packed {
    logic compound;
    logic bd10;
  } format_t;

  logic                  valid_s04;
  logic                  valid_s05;
  logic                  valid_s06;
  logic                  fire_s04;               // completes a V output
  logic                  fire_s05;
  logic                  fire_s06;
  logic                  fire_s07;
  logic                  fire_s08;
  logic                  fire_s09;
  logic                  fire_s10;
  logic                  fire_s11;
  format_t               format_s04;
  format_t               format_s05;
  format_t               format_s06;
  format_t               format_s07;
  format_t               format_s08;
  format_t               format_s09;
  format_t               format_s10;
  format_t               format_s11;
  logic [SLOT_WIDTH-1:0] slot_s04;
  logic [SLOT_WIDTH-1:0] slot_s05;
  logic [SLOT_WIDTH-1:0] slot_s06;
  logic [SLOT_WIDTH-1:0] slot_s07_dup [HIST_DEPTH];      // one copy per history entry
  logic [HIST_SLOTS-1:0] hist_load_s07_dup [HIST_DEPTH];
  logic [8:0]            vsel_s04;                       // {vwarp, vidx}
  logic [8:0]            vsel_s05;
  logic [8:0]            vsel_s06;
  logic [4:0]            vsel_high_s07_dup [FILTER_TAPS]; // {vwarp, vidx[7:4]}, one copy per tap
  logic [15:0]           vsel_low_s07_dup [FILTER_TAPS];  // vidx[3:0], one-hot

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s04 <= 1'b0;
      valid_s05 <= 1'b0;
      valid_s06 <= 1'b0;
      fire_s04 <= 1'b0;
      fire_s05 <= 1'b0;
      fire_s06 <= 1'b0;
      fire_s07 <= 1'b0;
      fire_s08 <= 1'b0;
      fire_s09 <= 1'b0;
      fire_s10 <= 1'b0;
      fire_s11 <= 1'b0;
      out_valid_s12 <= 1'b0;
    end else begin
      valid_s04 <= ctl_valid_s03;
      valid_s05 <= valid_s04;
      valid_s06 <= valid_s05;
      fire_s04 <= ctl_valid_s03 && ctl_ven_s03;
      fire_s05 <= fire_s04;
      fire_s06 <= fire_s05;
      fire_s07 <= fire_s06;
      fire_s08 <= fire_s07;
      fire_s09 <= fire_s08;
      fire_s10 <= fire_s09;
      fire_s11 <= fire_s10;
      out_valid_s12 <= fire_s11;
    end
  end

  always_ff @(posedge clk) begin
    format_s04 <= '{compound: ctl_compound_s03, bd10: ctl_bd10_s03};
    format_s05 <= format_s04;
    format_s06 <= format_s05;
    format_s07 <= format_s06;
    format_s08 <= format_s07;
    format_s09 <= format_s08;
    format_s10 <= format_s09;
    format_s11 <= format_s10;
    slot_s04 <= ctl_slot_s03[SLOT_WIDTH-1:0];
    slot_s05 <= slot_s04;
    slot_s06 <= slot_s05;
    vsel_s04 <= {ctl_vwarp_s03, ctl_vidx_s03};
    vsel_s05 <= vsel_s04;
    vsel_s06 <= vsel_s05;
  end

  for (genvar k = 0; k < HIST_DEPTH; k++) begin : g_entry_copy
    always_ff @(posedge clk) begin
      if (rst) begin
        hist_load_s07_dup[k] <= '0;
      end else begin
        for (int s = 0; s < HIST_SLOTS; s++) begin
          hist_load_s07_dup[k][s] <= valid_s06 && (slot_s06 == SLOT_WIDTH'(s));
        end
      end
    end
    always_ff @(posedge clk) begin
      slot_s07_dup[k] <= slot_s06;
    end
  end

  // The low phase bits are decoded a stage ahead of the coefficient table, so
  // that the table splits into sixteen small ones.
  for (genvar t = 0; t < FILTER_TAPS; t++) begin : g_vsel_copy
    always_ff @(posedge clk) begin
      vsel_high_s07_dup[t] <= vsel_s06[8:4];
      vsel_low_s07_dup[t] <= 16'(1) << vsel_s06[3:0];
    end
  end

  assign idle = !(valid_s04 || valid_s05 || valid_s06 || fire_s07 || fire_s08 || fire_s09 || fire_s10
                  || fire_s11 || out_valid_s12);

  // H COEFFICIENTS (s03 -> s04)
  // Digit bits that no table row sets are tied off rather than registered.
  filter_code_t           h_code;
  logic [CODE_DIGITS-1:0] h_one_s04;
  logic [CODE_DIGITS-1:0] h_two_s04;
  logic [CODE_DIGITS-1:0] h_neg_s04;
  logic [FIX_WIDTH-1:0]   h_fix_s04;

  assign h_code = ctl_hwarp_s03 ? warp_code(ctl_hidx_s03) : subpel_code(ctl_hidx_s03[6:0]);

  for (genvar d = 0; d < CODE_DIGITS; d++) begin : g_h_coef
    if (DIGIT_ONE[d]) begin : g_one
      always_ff @(posedge clk) h_one_s04[d] <= h_code[3*d];
    end else begin : g_no_one
      assign h_one_s04[d] = 1'b0;
    end
    if (DIGIT_TWO[d]) begin : g_two
      always_ff @(posedge clk) h_two_s04[d] <= h_code[3*d+1];
    end else begin : g_no_two
      assign h_two_s04[d] = 1'b0;
    end
    if (DIGIT_NEG[d]) begin : g_neg
      always_ff @(posedge clk) h_neg_s04[d] <= h_code[3*d+2];
    end else begin : g_no_neg
      assign h_neg_s04[d] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    h_fix_s04 <= h_code[3*CODE_DIGITS +: FIX_WIDTH];
  end

  // H PARTIAL PRODUCTS AND FIRST LEVELS (s04 -> s05)
  logic [H_ROWS-1:0][H_SUM_WIDTH-1:0]     h_rows;
  logic [H_ROWS_S05-1:0][H_SUM_WIDTH-1:0] h_tree_s05;
  logic [H_ROWS_S05-1:0][H_SUM_WIDTH-1:0] h_rows_s05;

  for (genvar t = 0; t < FILTER_TAPS; t++) begin : g_h_pp
    for (genvar i = 0; i < TAP_DIGITS[t]; i++) begin : g_digit
      localparam int D = TAP_BASE[t] + i;
      logic [H_MAG_WIDTH-1:0] magnitude;
      logic [H_SUM_WIDTH-1:0] product;
      logic [H_SUM_WIDTH-1:0] carry_in;
      assign magnitude = ({H_MAG_WIDTH{h_one_s04[D]}} & {1'b0, taps_s04[t]})
                       | ({H_MAG_WIDTH{h_two_s04[D]}} & {taps_s04[t], 1'b0});
      if (DIGIT_NEG[D]) begin : g_signed
        assign product = H_SUM_WIDTH'({~h_neg_s04[D], magnitude ^ {H_MAG_WIDTH{h_neg_s04[D]}}}) << (2 * i);
      end else begin : g_unsigned
        assign product = H_SUM_WIDTH'(magnitude) << (2 * i);
      end
      if (i > 0) begin : g_carry
        assign carry_in = H_SUM_WIDTH'(h_neg_s04[D-1]) << (2 * i - 2);
      end else begin : g_first
        assign carry_in = '0;
      end
      assign h_rows[row_of(t, i)] = product | carry_in;
    end
  end

  assign h_rows[FIX_ROW] = H_SUM_WIDTH'(h_fix_s04) << FIX_LOW;
  assign h_rows[H_CONST_ROW] = h_constant();

  bmc_csa_tree #(
    .WIDTH    (H_SUM_WIDTH),
    .IN_ROWS  (H_ROWS),
    .LEVELS   (H_LEVELS_S05),
    .OUT_ROWS (H_ROWS_S05)
  ) u_h_tree_s05 (
    .rows_in  (h_rows),
    .rows_out (h_tree_s05)
  );

  for (genvar r = 0; r < H_ROWS_S05; r++) begin : g_h_s05
    for (genvar c = 0; c < H_SUM_WIDTH; c++) begin : g_bit
      if (H_MAP_S05.live[r][c]) begin : g_live
        always_ff @(posedge clk) h_rows_s05[r][c] <= h_tree_s05[r][c];
      end else begin : g_fixed
        assign h_rows_s05[r][c] = H_MAP_S05.ones[r][c];
      end
    end
  end

  // H REMAINING LEVELS AND LOW ADD (s05 -> s06)
  logic [1:0][H_SUM_WIDTH-1:0]           h_tree_s06;
  logic [H_ADD_CUT:0]                    h_low;
  logic [H_ADD_CUT-1:INTER_ROUND0]       h_low_s06;
  logic                                  h_carry_s06;
  logic [1:0][H_SUM_WIDTH-1:H_ADD_CUT]   h_high_s06;

  bmc_csa_tree #(
    .WIDTH    (H_SUM_WIDTH),
    .IN_ROWS  (H_ROWS_S05),
    .LEVELS   (H_LEVELS_S06),
    .OUT_ROWS (2)
  ) u_h_tree_s06 (
    .rows_in  (h_rows_s05),
    .rows_out (h_tree_s06)
  );

  assign h_low = {1'b0, h_tree_s06[0][H_ADD_CUT-1:0]} + {1'b0, h_tree_s06[1][H_ADD_CUT-1:0]};

  always_ff @(posedge clk) begin
    h_low_s06 <= h_low[H_ADD_CUT-1:INTER_ROUND0];
    h_carry_s06 <= h_low[H_ADD_CUT];
  end

  for (genvar r = 0; r < 2; r++) begin : g_h_s06
    for (genvar c = H_ADD_CUT; c < H_SUM_WIDTH; c++) begin : g_bit
      if (H_MAP_S06.live[r][c]) begin : g_live
        always_ff @(posedge clk) h_high_s06[r][c] <= h_tree_s06[r][c];
      end else begin : g_fixed
        assign h_high_s06[r][c] = H_MAP_S06.ones[r][c];
      end
    end
  end

  // H HIGH ADD AND INTERROUND0 (s06 -> s07)
  logic [H_SUM_WIDTH-1:H_ADD_CUT] h_high;
  logic [INTER_WIDTH-1:0]         h_s07;

  assign h_high = h_high_s06[0] + h_high_s06[1] + (H_SUM_WIDTH - H_ADD_CUT)'(h_carry_s06);

  always_ff @(posedge clk) h_s07 <= {h_high, h_low_s06};

  // COLUMN HISTORY AND V WINDOW (s07 -> s08)
  logic [INTER_WIDTH-1:0] history_s08 [HIST_SLOTS][HIST_DEPTH];   // oldest row first
  logic [INTER_WIDTH-1:0] window_s08 [FILTER_TAPS];

  for (genvar k = 0; k < HIST_DEPTH; k++) begin : g_history
    for (genvar s = 0; s < HIST_SLOTS; s++) begin : g_slot
      always_ff @(posedge clk) begin
        if (hist_load_s07_dup[k][s]) begin
          history_s08[s][k] <= (k == HIST_DEPTH - 1) ? h_s07 : history_s08[s][k+1];
        end
      end
    end
    always_ff @(posedge clk) window_s08[k] <= history_s08[slot_s07_dup[k]][k];
  end

  always_ff @(posedge clk) window_s08[HIST_DEPTH] <= h_s07;

  // V COEFFICIENTS (s07 -> s08)
  logic [CODE_DIGITS-1:0] v_one_s08;
  logic [CODE_DIGITS-1:0] v_two_s08;
  logic [CODE_DIGITS-1:0] v_neg_s08;
  logic [FIX_WIDTH-1:0]   v_fix_s08;

  // An OR of the rows that the one-hot low bits select, each a table of the
  // five high bits. The whole 9-bit table took about 560 ps at SS and was the
  // worst path of s08, while the copy of the phase into s07 took none.
  for (genvar t = 0; t < FILTER_TAPS; t++) begin : g_v_coef
    filter_code_t code;
    always_comb begin
      code = '0;
      for (int low = 0; low < 16; low++) begin
        if (vsel_low_s07_dup[t][low]) begin
          if (vsel_high_s07_dup[t][4]) begin
            code = code | warp_code({vsel_high_s07_dup[t][3:0], 4'(low)});
          end else begin
            code = code | subpel_code({vsel_high_s07_dup[t][2:0], 4'(low)});
          end
        end
      end
    end
    for (genvar d = TAP_BASE[t]; d < TAP_BASE[t] + TAP_DIGITS[t]; d++) begin : g_digit
      if (DIGIT_ONE[d]) begin : g_one
        always_ff @(posedge clk) v_one_s08[d] <= code[3*d];
      end else begin : g_no_one
        assign v_one_s08[d] = 1'b0;
      end
      if (DIGIT_TWO[d]) begin : g_two
        always_ff @(posedge clk) v_two_s08[d] <= code[3*d+1];
      end else begin : g_no_two
        assign v_two_s08[d] = 1'b0;
      end
      if (DIGIT_NEG[d]) begin : g_neg
        always_ff @(posedge clk) v_neg_s08[d] <= code[3*d+2];
      end else begin : g_no_neg
        assign v_neg_s08[d] = 1'b0;
      end
    end
    if (t == 0) begin : g_fix
      always_ff @(posedge clk) v_fix_s08 <= code[3*CODE_DIGITS +: FIX_WIDTH];
    end
  end

  // V PARTIAL PRODUCTS AND FIRST LEVELS (s08 -> s09)
  logic [V_ROWS-1:0][V_SUM_WIDTH-1:0]     v_rows;
  logic [V_SUM_WIDTH-1:0]                 v_round;
  logic [V_ROWS_S09-1:0][V_SUM_WIDTH-1:0] v_tree_s09;
  logic [V_ROWS_S09-1:0][V_SUM_WIDTH-1:0] v_rows_s09;

  for (genvar t = 0; t < FILTER_TAPS; t++) begin : g_v_pp
    for (genvar i = 0; i < TAP_DIGITS[t]; i++) begin : g_digit
      localparam int D = TAP_BASE[t] + i;
      logic [V_PP_WIDTH-1:0]  multiple;
      logic [V_PP_WIDTH-1:0]  product;
      logic [V_SUM_WIDTH-1:0] carry_in;
      assign multiple = ({V_PP_WIDTH{v_one_s08[D]}} & {window_s08[t][INTER_WIDTH-1], window_s08[t]})
                      | ({V_PP_WIDTH{v_two_s08[D]}} & {window_s08[t], 1'b0});
      assign product = multiple ^ {V_PP_WIDTH{v_neg_s08[D]}};
      if (i > 0) begin : g_carry
        assign carry_in = V_SUM_WIDTH'(v_neg_s08[D-1]) << (2 * i - 2);
      end else begin : g_first
        assign carry_in = '0;
      end
      assign v_rows[row_of(t, i)] = (V_SUM_WIDTH'({~product[V_PP_WIDTH-1], product[V_PP_WIDTH-2:0]})
                                     << (2 * i)) | carry_in;
    end
  end

  assign v_round = format_s08.compound ? V_SUM_WIDTH'(1 << (COMPOUND_ROUND1 - 1))
                                       : V_SUM_WIDTH'(1 << (SINGLE_ROUND1 - 1));
  assign v_rows[FIX_ROW] = (V_SUM_WIDTH'(v_fix_s08) << FIX_LOW) | v_round | v_constant();

  bmc_csa_tree #(
    .WIDTH    (V_SUM_WIDTH),
    .IN_ROWS  (V_ROWS),
    .LEVELS   (V_LEVELS_S09),
    .OUT_ROWS (V_ROWS_S09)
  ) u_v_tree_s09 (
    .rows_in  (v_rows),
    .rows_out (v_tree_s09)
  );

  for (genvar r = 0; r < V_ROWS_S09; r++) begin : g_v_s09
    for (genvar c = 0; c < V_SUM_WIDTH; c++) begin : g_bit
      if (V_MAP_S09.live[r][c]) begin : g_live
        always_ff @(posedge clk) v_rows_s09[r][c] <= v_tree_s09[r][c];
      end else begin : g_fixed
        assign v_rows_s09[r][c] = V_MAP_S09.ones[r][c];
      end
    end
  end

  // V REMAINING LEVELS AND LOW ADD (s09 -> s10)
  // The V sum takes 24 bits and the H sum 19 (ranges in bmc_coef_pkg); the
  // rows are added modulo these widths.
  logic [1:0][V_SUM_WIDTH-1:0]             v_tree_s10;
  logic [V_ADD_CUT_LOW:0]                  v_low;
  logic [V_ADD_CUT_LOW-1:COMPOUND_ROUND1]  v_low_s10;
  logic                                    v_carry_s10;
  logic [1:0][V_SUM_WIDTH-1:V_ADD_CUT_LOW] v_high_s10;

  bmc_csa_tree #(
    .WIDTH    (V_SUM_WIDTH),
    .IN_ROWS  (V_ROWS_S09),
    .LEVELS   (V_LEVELS_S10),
    .OUT_ROWS (2)
  ) u_v_tree_s10 (
    .rows_in  (v_rows_s09),
    .rows_out (v_tree_s10)
  );

  assign v_low = {1'b0, v_tree_s10[0][V_ADD_CUT_LOW-1:0]} + {1'b0, v_tree_s10[1][V_ADD_CUT_LOW-1:0]};

  always_ff @(posedge clk) begin
    v_low_s10 <= v_low[V_ADD_CUT_LOW-1:COMPOUND_ROUND1];
    v_carry_s10 <= v_low[V_ADD_CUT_LOW];
  end

  for (genvar r = 0; r < 2; r++) begin : g_v_s10
    for (genvar c = V_ADD_CUT_LOW; c < V_SUM_WIDTH; c++) begin : g_bit
      if (V_MAP_S10.live[r][c]) begin : g_live
        always_ff @(posedge clk) v_high_s10[r][c] <= v_tree_s10[r][c];
      end else begin : g_fixed
        assign v_high_s10[r][c] = V_MAP_S10.ones[r][c];
      end
    end
  end

  // V MIDDLE ADD (s10 -> s11)
  logic [V_ADD_CUT_HIGH:V_ADD_CUT_LOW]      v_middle;
  logic [V_ADD_CUT_HIGH-1:COMPOUND_ROUND1]  v_middle_s11;
  logic                                     v_carry_s11;
  logic [1:0][V_SUM_WIDTH-1:V_ADD_CUT_HIGH] v_high_s11;

  assign v_middle = {1'b0, v_high_s10[0][V_ADD_CUT_HIGH-1:V_ADD_CUT_LOW]}
                  + {1'b0, v_high_s10[1][V_ADD_CUT_HIGH-1:V_ADD_CUT_LOW]}
                  + (V_ADD_CUT_HIGH - V_ADD_CUT_LOW + 1)'(v_carry_s10);

  always_ff @(posedge clk) begin
    v_middle_s11 <= {v_middle[V_ADD_CUT_HIGH-1:V_ADD_CUT_LOW], v_low_s10};
    v_carry_s11 <= v_middle[V_ADD_CUT_HIGH];
  end

  for (genvar r = 0; r < 2; r++) begin : g_v_s11
    for (genvar c = V_ADD_CUT_HIGH; c < V_SUM_WIDTH; c++) begin : g_bit
      if (V_MAP_S10.live[r][c]) begin : g_live
        always_ff @(posedge clk) v_high_s11[r][c] <= v_high_s10[r][c];
      end else begin : g_fixed
        assign v_high_s11[r][c] = V_MAP_S10.ones[r][c];
      end
    end
  end

  // V HIGH ADD (s11 -> s12)
  logic [V_SUM_WIDTH-1:V_ADD_CUT_HIGH]  v_high;
  logic [V_SUM_WIDTH-1:COMPOUND_ROUND1] v_result;

  assign v_high = v_high_s11[0] + v_high_s11[1] + (V_SUM_WIDTH - V_ADD_CUT_HIGH)'(v_carry_s11);
  assign v_result = {v_high, v_middle_s11};

  // CLIP OR COMPOUND FORMAT (s11 -> s12)
  // The compound intermediate spans -20588 to 36956 at 10 bits, so it leaves
  // with an offset of 3 << (bit depth + 3) as an unsigned 16-bit value. The
  // offset has no bits below bit 11, so only the top five bits are added.
  logic signed [V_SUM_WIDTH-1:SINGLE_ROUND1] single;
  logic                                      above;
  logic [9:0]                                pixel;

  assign single = v_result[V_SUM_WIDTH-1:SINGLE_ROUND1];
  assign above = format_s11.bd10 ? (single > 1023) : (single > 255);
  assign pixel = single[V_SUM_WIDTH-1] ? 10'd0
               : above ? {{2{format_s11.bd10}}, 8'hff}
               : single[SINGLE_ROUND1+9:SINGLE_ROUND1];

  logic [15:0] compound;

  assign compound[10:0] = v_result[COMPOUND_ROUND1+10:COMPOUND_ROUND1];
  assign compound[15:11] = v_result[COMPOUND_ROUND1+15:COMPOUND_ROUND1+11] + (format_s11.bd10 ? 5'b01100 : 5'b00011);

  always_ff @(posedge clk) begin
    out_sample_s12 <= format_s11.compound ? compound : {6'd0, pixel};
  end

endmodule
