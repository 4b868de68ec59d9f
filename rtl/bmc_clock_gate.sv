// Integrated clock gate, held open in reset and in scan shift.
module bmc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,                       // synchronized reset of the clock's domain
  input  logic scan_en,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
