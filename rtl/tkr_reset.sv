// ============================================================================
// tkr_reset.sv
// Reset synchronizer and distribution stage
// ============================================================================
module tkr_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic [1:0] part_rst_n,
  output logic [3:0] reset_early,
  output logic [3:0] reset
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

  // --------------------------------------------------------------------------
  // Distribution stage
  // --------------------------------------------------------------------------
  // One stage, built as a copy for each partition row and for each region of
  // the top (west cluster, fill entry, register block, east column). A single
  // flop could not reach every load across the die in one cycle. The keep
  // attribute stops synthesis from merging the equal copies back into one.
  (* keep *) logic [3:0] top_rst_n;

  for (genvar row = 0; row < 2; row++) begin : g_part
    (* keep *)
    always_ff @(posedge clk) begin
      part_rst_n[row] <= rst_sel_n;
    end
  end

  for (genvar region = 0; region < 4; region++) begin : g_region
    (* keep *)
    always_ff @(posedge clk) begin
      top_rst_n[region] <= rst_sel_n;
    end

    // Local stage of the region
    (* keep *)
    always_ff @(posedge clk) begin
      reset[region] <= !top_rst_n[region];
    end

    // Port registers clear one cycle ahead, so that they are low in every
    // cycle in which the local stage holds the top in reset.
    assign reset_early[region] = !top_rst_n[region];
  end

endmodule
