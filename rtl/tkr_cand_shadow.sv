// ============================================================================
// tkr_cand_shadow.sv
// Shadow lists per token parity and stream east
// ============================================================================

module tkr_cand_shadow
  import tkr_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              reset,
  input  logic                                              scan_en,

  input  logic                                              list_final,
  input  logic [LIST_DEPTH-1:0][VALUE_WIDTH-1:0]            entry_value,
  input  logic [LIST_DEPTH-1:0][LOCAL_INDEX_WIDTH-1:0]      entry_index,

  output logic [1:0][LIST_DEPTH-1:0][LOCAL_INDEX_WIDTH-1:0] shadow_index,

  output logic                                              cand_valid,
  output logic [VALUE_WIDTH-1:0]                            cand_value,
  output logic [LOCAL_INDEX_WIDTH-1:0]                      cand_index
);

  localparam int ENTRY_WIDTH = $clog2(LIST_DEPTH);

  // --------------------------------------------------------------------------
  // Copy parity
  // --------------------------------------------------------------------------
  logic copy_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_parity <= 1'b0;
    end else if (list_final) begin
      copy_parity <= !copy_parity;
    end
  end

  // --------------------------------------------------------------------------
  // Shadow copies
  // --------------------------------------------------------------------------
  // Values are only streamed, which ends long before the next token's copy,
  // so one value copy serves both parities. Entry 0 leaves straight from the
  // list and has no value copy.
  logic [LIST_DEPTH-1:1][VALUE_WIDTH-1:0] shadow_value;
  logic                                   value_clk;

  tkr_clock_gate u_value_gate (
    .clk       (clk),
    .enable    (list_final),
    .scan_en   (scan_en),
    .gated_clk (value_clk)
  );

  always_ff @(posedge value_clk) begin
    shadow_value <= entry_value[LIST_DEPTH-1:1];
  end

  logic                                         even_clk;
  logic                                         odd_clk;
  logic [LIST_DEPTH-1:0][LOCAL_INDEX_WIDTH-1:0] even_index;
  logic [LIST_DEPTH-1:0][LOCAL_INDEX_WIDTH-1:0] odd_index;

  tkr_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (list_final && !copy_parity),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  tkr_clock_gate u_odd_gate (
    .clk       (clk),
    .enable    (list_final && copy_parity),
    .scan_en   (scan_en),
    .gated_clk (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    even_index <= entry_index;
  end

  always_ff @(posedge odd_clk) begin
    odd_index <= entry_index;
  end

  assign shadow_index = {odd_index, even_index};

  // --------------------------------------------------------------------------
  // Stream east, one entry per cycle
  // --------------------------------------------------------------------------
  // The copy parity has already toggled while streaming, so the streamed
  // indices are those of the other parity.
  logic [LIST_DEPTH-1:0][LOCAL_INDEX_WIDTH-1:0] stream_shadow;
  logic                                         streaming;
  logic [ENTRY_WIDTH-1:0]                       stream_entry;
  logic                                         cand_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      streaming <= 1'b0;
      stream_entry <= '0;
    end else if (list_final) begin
      streaming <= 1'b1;
      stream_entry <= ENTRY_WIDTH'(1);
    end else if (streaming) begin
      streaming <= stream_entry != ENTRY_WIDTH'(LIST_DEPTH - 1);
      stream_entry <= stream_entry + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= list_final | streaming;
    end
  end

  tkr_clock_gate u_cand_gate (
    .clk       (clk),
    .enable    (list_final | streaming),
    .scan_en   (scan_en),
    .gated_clk (cand_clk)
  );

  assign stream_shadow = copy_parity ? even_index : odd_index;

  always_ff @(posedge cand_clk) begin
    if (list_final) begin
      cand_value <= entry_value[0];
      cand_index <= entry_index[0];
    end else begin
      cand_value <= shadow_value[stream_entry];
      cand_index <= stream_shadow[stream_entry];
    end
  end

endmodule
