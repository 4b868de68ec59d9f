// Test-mode select of a reset source, built as one AO22 cell.
module bmc_test_mux (
  input  logic test_mode,
  input  logic test_value,
  input  logic func_value,
  output logic selected
);

  logic func_mode;

  // A single cell keeps synthesis from adding a consensus term through
  // which the test input would still reach the output in functional mode.
  assign func_mode = ~test_mode;

  AO22x1_ASAP7_75t_L u_ao22 (
    .A1 (test_mode),
    .A2 (test_value),
    .B1 (func_mode),
    .B2 (func_value),
    .Y  (selected)
  );

endmodule
