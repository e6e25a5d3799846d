// ============================================================================
// tkr_cand_list.sv
// Sorted candidate list, sixteen entries, one update per beat
// ============================================================================

module tkr_cand_list
  import tkr_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         scan_en,

  input  logic                                         survivor_valid,
  input  logic                                         survivor_first,
  input  logic                                         survivor_last,
  input  logic [BEAT_WIDTH-1:0]                        survivor_beat,
  input  logic [SURVIVORS-1:0][VALUE_WIDTH-1:0]        survivor_value,
  input  logic [SURVIVORS-1:0][LANE_WIDTH-1:0]         survivor_lane,

  output logic                                         list_final,
  output logic [LIST_DEPTH-1:0][VALUE_WIDTH-1:0]       entry_value,
  output logic [LIST_DEPTH-1:0][LOCAL_INDEX_WIDTH-1:0] entry_index
);

  localparam int S = SURVIVORS;

  // Entry record: value, local index, valid
  localparam int ENTRY_WIDTH = VALUE_WIDTH + LOCAL_INDEX_WIDTH + 1;

  logic [LIST_DEPTH-1:0][ENTRY_WIDTH-1:0] entry_q;
  logic [LIST_DEPTH-1:0]                  entry_valid;

  for (genvar j = 0; j < LIST_DEPTH; j++) begin : g_fields
    assign entry_value[j] = entry_q[j][ENTRY_WIDTH-1 -: VALUE_WIDTH];
    assign entry_index[j] = entry_q[j][LOCAL_INDEX_WIDTH:1];
    assign entry_valid[j] = entry_q[j][0];
  end

  // --------------------------------------------------------------------------
  // Compare every survivor with every entry
  // --------------------------------------------------------------------------
  // An entry always comes from an earlier beat, so on equal magnitude it keeps
  // its place and the compare is a plain greater-than. The first beat of a
  // token treats the whole list as empty.
  logic [S-1:0][LIST_DEPTH-1:0] beats_entry;

  for (genvar i = 0; i < S; i++) begin : g_compare
    for (genvar j = 0; j < LIST_DEPTH; j++) begin : g_entry
      logic survivor_above;

      tkr_compare #(
        .WIDTH (VALUE_WIDTH - 1)
      ) u_compare (
        .a         (survivor_value[i][VALUE_WIDTH-2:0]),
        .b         (entry_value[j][VALUE_WIDTH-2:0]),
        .a_greater (survivor_above)
      );

      assign beats_entry[i][j] = survivor_first | !entry_valid[j] | survivor_above;
    end
  end

  // --------------------------------------------------------------------------
  // New place of each entry and survivor, one-hot
  // --------------------------------------------------------------------------
  // Entry j moves down by the number of survivors that beat it, and survivor
  // i lands after the entries that beat it. Both sets are prefixes, because
  // the survivors and the list are sorted, so a place is one edge of a
  // thermometer code.
  logic [S+1:0][LIST_DEPTH-1:0] beaten_by;
  logic [S-1:0][LIST_DEPTH:0]   below_entry;
  logic [LIST_DEPTH-1:0][S:0]   entry_shift;
  logic [S-1:0][LIST_DEPTH-1:0] survivor_place;

  assign beaten_by = {{LIST_DEPTH{1'b0}}, beats_entry, {LIST_DEPTH{1'b1}}};

  for (genvar j = 0; j < LIST_DEPTH; j++) begin : g_entry_shift
    for (genvar c = 0; c <= S; c++) begin : g_count
      assign entry_shift[j][c] = beaten_by[c][j] & !beaten_by[c+1][j];
    end
  end

  for (genvar i = 0; i < S; i++) begin : g_survivor_place
    assign below_entry[i] = {~beats_entry[i], 1'b1};
    assign survivor_place[i] = below_entry[i][LIST_DEPTH-1:0] & ~below_entry[i][LIST_DEPTH:1];
  end

  // --------------------------------------------------------------------------
  // One-hot select per position
  // --------------------------------------------------------------------------
  logic [LIST_DEPTH-1:0][ENTRY_WIDTH-1:0] next_entry;

  for (genvar k = 0; k < LIST_DEPTH; k++) begin : g_slot
    logic [2*S:0][ENTRY_WIDTH-1:0] source;

    for (genvar c = 0; c <= S; c++) begin : g_from_entry
      if (k >= c) begin : g_term
        assign source[c] = {ENTRY_WIDTH{entry_shift[k-c][c]}} & {entry_q[k-c][ENTRY_WIDTH-1:1], entry_valid[k-c] & !survivor_first};
      end else begin : g_none
        assign source[c] = '0;
      end
    end

    for (genvar i = 0; i < S; i++) begin : g_from_survivor
      if (k >= i) begin : g_term
        assign source[S+1+i] = {ENTRY_WIDTH{survivor_place[i][k-i]}} & {survivor_value[i], survivor_beat, survivor_lane[i], 1'b1};
      end else begin : g_none
        assign source[S+1+i] = '0;
      end
    end

    always_comb begin
      next_entry[k] = '0;
      for (int t = 0; t <= 2*S; t++) begin
        next_entry[k] = next_entry[k] | source[t];
      end
    end
  end

  // --------------------------------------------------------------------------
  // List registers
  // --------------------------------------------------------------------------
  logic list_clk;

  tkr_clock_gate u_list_gate (
    .clk       (clk),
    .enable    (survivor_valid),
    .scan_en   (scan_en),
    .gated_clk (list_clk)
  );

  always_ff @(posedge list_clk) begin
    entry_q <= next_entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      list_final <= 1'b0;
    end else begin
      list_final <= survivor_valid & survivor_last;
    end
  end

endmodule
