// ============================================================================
// tkr_sorter.sv
// Partial sorter, top survivors of eight lanes
// ============================================================================

module tkr_sorter
  import tkr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  input  logic                                  beat_valid,
  input  logic                                  beat_first,
  input  logic                                  beat_last,
  input  logic [BEAT_WIDTH-1:0]                 beat_index,
  input  logic [SLICE_WIDTH-1:0]                beat_data,

  output logic                                  survivor_valid,
  output logic                                  survivor_first,
  output logic                                  survivor_last,
  output logic [BEAT_WIDTH-1:0]                 survivor_beat,
  output logic [SURVIVORS-1:0][VALUE_WIDTH-1:0] survivor_value,
  output logic [SURVIVORS-1:0][LANE_WIDTH-1:0]  survivor_lane
);

  // All lane pairs are compared in the first cycle, and the second counts the
  // lanes above each lane and selects the survivors by that count. The three
  // compare-exchange layers per cycle of a bitonic network do not fit the
  // clock at the slow corner.

  // --------------------------------------------------------------------------
  // Stage 1: all pairwise compares
  // --------------------------------------------------------------------------
  // For lanes l < m, lane l ranks above lane m unless m has the larger
  // magnitude, because equal magnitudes go to the lower lane.
  logic [LANES-1:0][VALUE_WIDTH-1:0] lane_value;
  logic [LANES-1:0][LANES-1:0]       beaten_by;

  for (genvar l = 0; l < LANES; l++) begin : g_row
    assign lane_value[l] = beat_data[VALUE_WIDTH*l +: VALUE_WIDTH];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lower
    for (genvar m = 0; m < LANES; m++) begin : g_upper
      if (l < m) begin : g_pair
        logic upper_larger;

        tkr_compare #(
          .WIDTH (VALUE_WIDTH - 1)
        ) u_compare (
          .a         (beat_data[VALUE_WIDTH*m +: VALUE_WIDTH-1]),
          .b         (beat_data[VALUE_WIDTH*l +: VALUE_WIDTH-1]),
          .a_greater (upper_larger)
        );

        assign beaten_by[m][l] = !upper_larger;
        assign beaten_by[l][m] = upper_larger;
      end else if (l == m) begin : g_self
        assign beaten_by[l][m] = 1'b0;
      end
    end
  end

  logic                              pair_valid;
  logic                              pair_first;
  logic                              pair_last;
  logic [BEAT_WIDTH-1:0]             pair_beat;
  logic [LANES-1:0][VALUE_WIDTH-1:0] pair_value;
  logic [LANES-1:0][LANES-1:0]       pair_beaten_by;
  logic                              pair_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= beat_valid;
    end
  end

  tkr_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_first <= beat_first;
    pair_last <= beat_last;
    pair_beat <= beat_index;
    pair_value <= lane_value;
    pair_beaten_by <= beaten_by;
  end

  // --------------------------------------------------------------------------
  // Stage 2: rank of each lane, survivor select
  // --------------------------------------------------------------------------
  logic [LANES-1:0][LANE_WIDTH-1:0] rank;
  logic [SURVIVORS-1:0][LANES-1:0]  pick;

  for (genvar l = 0; l < LANES; l++) begin : g_rank
    always_comb begin
      rank[l] = '0;
      for (int m = 0; m < LANES; m++) begin
        rank[l] = rank[l] + LANE_WIDTH'(pair_beaten_by[l][m]);
      end
    end

    for (genvar k = 0; k < SURVIVORS; k++) begin : g_pick
      assign pick[k][l] = rank[l] == LANE_WIDTH'(k);
    end
  end

  logic [SURVIVORS-1:0][VALUE_WIDTH-1:0] picked_value;
  logic [SURVIVORS-1:0][LANE_WIDTH-1:0]  picked_lane;

  for (genvar k = 0; k < SURVIVORS; k++) begin : g_select
    always_comb begin
      picked_value[k] = '0;
      picked_lane[k] = '0;
      for (int l = 0; l < LANES; l++) begin
        picked_value[k] = picked_value[k] | ({VALUE_WIDTH{pick[k][l]}} & pair_value[l]);
        picked_lane[k] = picked_lane[k] | ({LANE_WIDTH{pick[k][l]}} & LANE_WIDTH'(l));
      end
    end
  end

  logic survivor_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      survivor_valid <= 1'b0;
    end else begin
      survivor_valid <= pair_valid;
    end
  end

  tkr_clock_gate u_survivor_gate (
    .clk       (clk),
    .enable    (pair_valid),
    .scan_en   (scan_en),
    .gated_clk (survivor_clk)
  );

  always_ff @(posedge survivor_clk) begin
    survivor_first <= pair_first;
    survivor_last <= pair_last;
    survivor_beat <= pair_beat;
    survivor_value <= picked_value;
    survivor_lane <= picked_lane;
  end

endmodule
