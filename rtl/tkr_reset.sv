// ============================================================================
// tkr_reset.sv
// Reset synchronizer and distribution stage
// ============================================================================
module tkr_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic part_rst_n,
  output logic reset_early,
  output logic reset
);

  logic rst_sync_n;
  logic rst_sel_n;

  // Synchronizer, bypassed in test mode
  tkr_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  assign rst_sel_n = test_mode ? rst_n : rst_sync_n;

  // Distribution stage to the partitions
  always_ff @(posedge clk) begin
    part_rst_n <= rst_sel_n;
  end

  // Local stage for the top logic
  always_ff @(posedge clk) begin
    reset <= !part_rst_n;
  end

  // Port registers clear one cycle ahead, so that they are low in every
  // cycle in which the local stage holds the top in reset.
  assign reset_early = !part_rst_n;

endmodule
