// ============================================================================
// reset_sync.sv  Two-stage reset synchronizer with test bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1_n;
  logic stage2_n;

  // The pin is sampled like data, so the reset is asserted and released on a
  // clock edge and the clock must run while it is held.
  always_ff @(posedge clk) begin
    stage1_n <= reset_in_n;
    stage2_n <= stage1_n;
  end

  // scan bypass
  assign reset_out_n = test_mode ? reset_in_n : stage2_n;

endmodule
