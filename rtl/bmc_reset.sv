// Reset synchronizer and registered leaf distribution for one clock domain.
module bmc_reset #(
  parameter int LEAVES = 1
) (
  input  logic              clk,
  input  logic              reset_n,        // raw pin, asserted asynchronously
  input  logic              test_mode,
  output logic              rst_early,      // root, one cycle ahead of the leaves
  output logic [LEAVES-1:0] rst             // one leaf per unit, active high
);

  logic reset_n_sync;
  logic reset_root;

  bmc_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_sync (
    .clk      (clk),
    .async_in (reset_n),
    .sync_out (reset_n_sync)
  );

  // The pin bypasses the synchronizer in test mode so that scan capture controls the leaves.
  bmc_test_mux u_test_mux (
    .test_mode  (test_mode),
    .test_value (~reset_n),
    .func_value (~reset_n_sync),
    .selected   (reset_root)
  );

  assign rst_early = reset_root;

  // LEAF REGISTERS
  always_ff @(posedge clk) begin
    for (int i = 0; i < LEAVES; i++) begin
      rst[i] <= reset_root;
    end
  end

endmodule
