// Rows of 3:2 counters that reduce a set of addends by a fixed number of levels.
module bmc_csa_tree #(
  parameter int WIDTH = 16,
  parameter int IN_ROWS = 3,
  parameter int LEVELS = 1,
  parameter int OUT_ROWS = 2                // rows left after LEVELS, as rows_after() gives
) (
  input  logic [IN_ROWS-1:0][WIDTH-1:0]  rows_in,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] rows_out
);

  // Each level takes rows 3g to 3g+2 into sum row 2g and carry row 2g+1, and
  // appends the rows left over. The lane's dot maps follow the same order.
  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int ROWS = rows_after(IN_ROWS, l);
    localparam int GROUPS = ROWS / 3;

    logic [ROWS-1:0][WIDTH-1:0] level_in;
    logic [rows_after(IN_ROWS, l + 1)-1:0][WIDTH-1:0] level_out;

    if (l == 0) begin : g_first
      assign level_in = rows_in;
    end else begin : g_next
      assign level_in = g_level[l-1].level_out;
    end

    // COUNTERS
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;           // the top carry leaves the word
      assign a = level_in[3*g];
      assign b = level_in[3*g+1];
      assign c = level_in[3*g+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
                      | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign level_out[2*g] = a ^ b ^ c;
      assign level_out[2*g+1] = {majority, 1'b0};
    end

    // PASSED ROWS
    for (genvar j = 0; j < ROWS % 3; j++) begin : g_pass
      assign level_out[2*GROUPS+j] = level_in[3*GROUPS+j];
    end
  end

  if (LEVELS == 0) begin : g_none
    assign rows_out = rows_in;
  end else begin : g_out
    assign rows_out = g_level[LEVELS-1].level_out;
  end

endmodule
