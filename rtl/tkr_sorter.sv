// ============================================================================
// tkr_sorter.sv
// Bitonic partial sorter, top survivors of eight lanes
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

  // Entry {value, lane}, ranked by {magnitude, ~lane}
  localparam int GROUP           = LANES / 2;
  localparam int ENTRY_WIDTH     = VALUE_WIDTH + LANE_WIDTH;
  localparam int MAGNITUDE_MSB   = ENTRY_WIDTH - 2;
  localparam int MAGNITUDE_WIDTH = VALUE_WIDTH - 1;
  localparam int KEY_WIDTH       = MAGNITUDE_WIDTH + LANE_WIDTH;

  // --------------------------------------------------------------------------
  // Stage 1: sort each group of four lanes
  // --------------------------------------------------------------------------
  // Group g holds lanes 4g to 4g+3, and position 0 ranks highest. Every
  // compare of this stage is between a lower and a higher lane known from
  // the positions, so equal magnitudes leave the entries in place.
  logic [1:0][GROUP-1:0][ENTRY_WIDTH-1:0] sorted_entry;

  for (genvar g = 0; g < 2; g++) begin : g_group
    logic [GROUP-1:0][ENTRY_WIDTH-1:0] input_entry;
    logic [GROUP-1:0][ENTRY_WIDTH-1:0] pair_entry;
    logic [GROUP-1:0][ENTRY_WIDTH-1:0] cross_entry;
    logic [1:0]                        pair_swap;
    logic [1:0]                        cross_swap;
    logic                              inner_swap;
    logic                              outer_swap;
    logic                              middle_swap;

    for (genvar i = 0; i < GROUP; i++) begin : g_input
      assign input_entry[i] = {beat_data[VALUE_WIDTH*(GROUP*g+i) +: VALUE_WIDTH], LANE_WIDTH'(GROUP * g + i)};
    end

    // Layer 1: positions 0-1 and 2-3
    for (genvar p = 0; p < 2; p++) begin : g_pair
      tkr_compare #(
        .WIDTH (MAGNITUDE_WIDTH)
      ) u_compare (
        .a         (input_entry[2*p+1][MAGNITUDE_MSB:LANE_WIDTH]),
        .b         (input_entry[2*p][MAGNITUDE_MSB:LANE_WIDTH]),
        .a_greater (pair_swap[p])
      );

      assign pair_entry[2*p] = pair_swap[p] ? input_entry[2*p+1] : input_entry[2*p];
      assign pair_entry[2*p+1] = pair_swap[p] ? input_entry[2*p] : input_entry[2*p+1];
    end

    // Layer 2: positions 0-2 and 1-3
    for (genvar p = 0; p < 2; p++) begin : g_cross
      tkr_compare #(
        .WIDTH (MAGNITUDE_WIDTH)
      ) u_compare (
        .a         (pair_entry[p+2][MAGNITUDE_MSB:LANE_WIDTH]),
        .b         (pair_entry[p][MAGNITUDE_MSB:LANE_WIDTH]),
        .a_greater (cross_swap[p])
      );

      assign cross_entry[p] = cross_swap[p] ? pair_entry[p+2] : pair_entry[p];
      assign cross_entry[p+2] = cross_swap[p] ? pair_entry[p] : pair_entry[p+2];
    end

    // Layer 3: positions 1-2. Its compare is made beside layer 2 to fit the
    // stage in one cycle. Layer 2 leaves layer-1 entries 1 and 2 there when
    // it swaps neither pair, entries 3 and 0 when it swaps both, and an
    // ordered pair otherwise, so two compares of layer-1 entries cover it.
    tkr_compare #(
      .WIDTH (MAGNITUDE_WIDTH)
    ) u_inner (
      .a         (pair_entry[2][MAGNITUDE_MSB:LANE_WIDTH]),
      .b         (pair_entry[1][MAGNITUDE_MSB:LANE_WIDTH]),
      .a_greater (inner_swap)
    );

    tkr_compare #(
      .WIDTH (MAGNITUDE_WIDTH)
    ) u_outer (
      .a         (pair_entry[3][MAGNITUDE_MSB:LANE_WIDTH]),
      .b         (pair_entry[0][MAGNITUDE_MSB:LANE_WIDTH]),
      .a_greater (outer_swap)
    );

    always_comb begin
      case (cross_swap)
        2'b00:   middle_swap = inner_swap;
        2'b11:   middle_swap = !outer_swap;
        default: middle_swap = 1'b1;
      endcase
    end

    assign sorted_entry[g][0] = cross_entry[0];
    assign sorted_entry[g][1] = middle_swap ? cross_entry[2] : cross_entry[1];
    assign sorted_entry[g][2] = middle_swap ? cross_entry[1] : cross_entry[2];
    assign sorted_entry[g][3] = cross_entry[3];
  end

  logic                                   group_valid;
  logic                                   group_first;
  logic                                   group_last;
  logic [BEAT_WIDTH-1:0]                  group_beat;
  logic [1:0][GROUP-1:0][ENTRY_WIDTH-1:0] group_entry;
  logic                                   group_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= beat_valid;
    end
  end

  tkr_clock_gate u_group_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_first <= beat_first;
    group_last <= beat_last;
    group_beat <= beat_index;
    group_entry <= sorted_entry;
  end

  // --------------------------------------------------------------------------
  // Stage 2: half-cleaner and bitonic merge of the top four
  // --------------------------------------------------------------------------
  logic [GROUP-1:0][ENTRY_WIDTH-1:0] top_entry;
  logic [GROUP-1:0][ENTRY_WIDTH-1:0] half_entry;
  logic [GROUP-1:0][ENTRY_WIDTH-1:0] merged_entry;
  logic [GROUP-1:0]                  top_swap;
  logic [1:0]                        half_swap;
  logic [1:0]                        merge_swap;

  // Layer 4: position i keeps the higher of group 0 entry i and group 1
  // entry 3-i. The four kept are the top four of the beat in bitonic order.
  // Group 1 holds the higher lanes, so it wins only on a larger magnitude.
  for (genvar i = 0; i < GROUP; i++) begin : g_top
    tkr_compare #(
      .WIDTH (MAGNITUDE_WIDTH)
    ) u_compare (
      .a         (group_entry[1][GROUP-1-i][MAGNITUDE_MSB:LANE_WIDTH]),
      .b         (group_entry[0][i][MAGNITUDE_MSB:LANE_WIDTH]),
      .a_greater (top_swap[i])
    );

    assign top_entry[i] = top_swap[i] ? group_entry[1][GROUP-1-i] : group_entry[0][i];
  end

  // Layer 5: positions 0-2 and 1-3. Both groups are sorted, so top entry 2
  // ranks above top entry 0 exactly when group 1 entry 1 ranks above group 0
  // entry 0, and top entry 3 above top entry 1 exactly when group 1 entry 0
  // ranks above group 0 entry 1. The compares are made beside layer 4.
  for (genvar p = 0; p < 2; p++) begin : g_half
    tkr_compare #(
      .WIDTH (MAGNITUDE_WIDTH)
    ) u_compare (
      .a         (group_entry[1][1-p][MAGNITUDE_MSB:LANE_WIDTH]),
      .b         (group_entry[0][p][MAGNITUDE_MSB:LANE_WIDTH]),
      .a_greater (half_swap[p])
    );

    assign half_entry[p] = half_swap[p] ? top_entry[p+2] : top_entry[p];
    assign half_entry[p+2] = half_swap[p] ? top_entry[p] : top_entry[p+2];
  end

  // Layer 6: positions 0-1 and 2-3, on the full key
  for (genvar p = 0; p < 2; p++) begin : g_merge
    tkr_compare #(
      .WIDTH (KEY_WIDTH)
    ) u_compare (
      .a         ({half_entry[2*p+1][MAGNITUDE_MSB:LANE_WIDTH], ~half_entry[2*p+1][LANE_WIDTH-1:0]}),
      .b         ({half_entry[2*p][MAGNITUDE_MSB:LANE_WIDTH], ~half_entry[2*p][LANE_WIDTH-1:0]}),
      .a_greater (merge_swap[p])
    );

    assign merged_entry[2*p] = merge_swap[p] ? half_entry[2*p+1] : half_entry[2*p];
    assign merged_entry[2*p+1] = merge_swap[p] ? half_entry[2*p] : half_entry[2*p+1];
  end

  logic survivor_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      survivor_valid <= 1'b0;
    end else begin
      survivor_valid <= group_valid;
    end
  end

  tkr_clock_gate u_survivor_gate (
    .clk       (clk),
    .enable    (group_valid),
    .scan_en   (scan_en),
    .gated_clk (survivor_clk)
  );

  logic [SURVIVORS-1:0][VALUE_WIDTH-1:0] merged_value;
  logic [SURVIVORS-1:0][LANE_WIDTH-1:0]  merged_lane;

  for (genvar k = 0; k < SURVIVORS; k++) begin : g_survivor
    assign merged_value[k] = merged_entry[k][ENTRY_WIDTH-1:LANE_WIDTH];
    assign merged_lane[k] = merged_entry[k][LANE_WIDTH-1:0];
  end

  always_ff @(posedge survivor_clk) begin
    survivor_first <= group_first;
    survivor_last <= group_last;
    survivor_beat <= group_beat;
    survivor_value <= merged_value;
    survivor_lane <= merged_lane;
  end

endmodule
