// ============================================================================
// tkr_side.sv
// Side tile build and output registers
// ============================================================================
module tkr_side (
  input  logic             clk,
  input  logic             reset,
  input  logic             reset_early,
  input  logic             scan_en,
  input  logic [4:0]       topk,
  // Selection slots from the merge
  input  logic             slot_valid,
  input  logic [3:0]       slot_number,
  input  logic             slot_keep,
  input  logic [15:0]      slot_value,
  input  logic [11:0]      slot_channel,
  input  logic             select_done,
  // Selected channels for the gather
  output logic [15:0][11:0] slot_channels,
  // East port
  output logic             side_valid,
  output logic [4:0]       side_count,
  output logic [255:0]     side_value,
  output logic [191:0]     side_index
);

  // --------------------------------------------------------------------------
  // Build registers
  // --------------------------------------------------------------------------
  // Slot j is written at edge 13 + j, and slots at or above k are written as
  // zero, so every entry is rewritten for every token.
  logic [15:0]       build_clk;
  logic [15:0][15:0] build_value_q;
  logic [15:0][11:0] build_index_q;

  for (genvar j = 0; j < 16; j++) begin : g_build
    tkr_clock_gate u_build_gate (
      .clk       (clk),
      .enable    (slot_valid & (slot_number == 4'(j))),
      .scan_en   (scan_en),
      .gated_clk (build_clk[j])
    );

    logic [15:0] value_q;
    logic [11:0] index_q;

    always_ff @(posedge build_clk[j]) begin
      value_q <= slot_keep ? slot_value : 16'd0;
      index_q <= slot_keep ? slot_channel : 12'd0;
    end

    assign build_value_q[j] = value_q;
    assign build_index_q[j] = index_q;
  end

  // Slot 15 is written at edge 28, and the gather may load it into its
  // window at that same edge, so it is forwarded while it is written.
  logic        last_writing;
  logic [11:0] last_channel;

  assign last_writing = slot_valid & (slot_number == 4'd15);
  assign last_channel = slot_keep ? slot_channel : 12'd0;

  for (genvar j = 0; j < 15; j++) begin : g_channel
    assign slot_channels[j] = build_index_q[j];
  end

  assign slot_channels[15] = last_writing ? last_channel : build_index_q[15];

  // --------------------------------------------------------------------------
  // Output timer
  // --------------------------------------------------------------------------
  // The counts leave at edge 28 and the tile at edge 42, with the first FP4
  // beat of the token.
  localparam logic [3:0] SIDE_DELAY = 4'd14;

  logic [3:0] timer_q;
  logic       side_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      timer_q <= 4'd0;
    end else if (select_done) begin
      timer_q <= SIDE_DELAY;
    end else if (timer_q != 4'd0) begin
      timer_q <= timer_q - 4'd1;
    end
  end

  assign side_load = (timer_q == 4'd1) & !reset_early;

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------
  logic side_clk;

  tkr_clock_gate u_side_gate (
    .clk       (clk),
    .enable    (side_load | side_valid | reset_early),
    .scan_en   (scan_en),
    .gated_clk (side_clk)
  );

  always_ff @(posedge side_clk) begin
    side_valid <= side_load;
    side_count <= side_load ? topk : 5'd0;
    side_value <= side_load ? build_value_q : 256'd0;
    side_index <= side_load ? build_index_q : 192'd0;
  end

endmodule
