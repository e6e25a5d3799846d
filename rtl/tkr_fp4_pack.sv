// ============================================================================
// tkr_fp4_pack.sv
// Block scale and FP4 packing of the readback
// ============================================================================

module tkr_fp4_pack
  import tkr_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   read_valid,
  input  logic                   read_last,
  input  logic [1:0]             read_position,
  input  logic [LANES-1:0]       read_selected,
  input  logic [LANES-1:0][11:0] read_fields,

  output logic                   fp4_valid,
  output logic                   fp4_last,
  output logic [FP4_WIDTH-1:0]   fp4_data,
  output logic [SCALE_WIDTH-1:0] fp4_scale
);

  // Lane data waits in stages 1 to 6 until its block scale is known.
  localparam int DELAY_STAGES = 6;

  // Lane record: selected flag, then the rounding fields
  typedef logic [12:0] lane_t;

  logic [DELAY_STAGES:1]             stage_valid;
  logic [DELAY_STAGES:1]             stage_last;
  lane_t [DELAY_STAGES:1][LANES-1:0] stage_lane;

  // --------------------------------------------------------------------------
  // Stage 1: classify lanes, maximum of each half beat
  // --------------------------------------------------------------------------
  logic [LANES-1:0][7:0] lane_exponent;
  logic [LANES-1:0]      lane_special;
  logic [1:0][7:0]       half_max;
  logic                  beat_special;

  // Selected and special lanes take no part in the maximum
  for (genvar l = 0; l < LANES; l++) begin : g_classify
    assign lane_special[l] = !read_selected[l] && read_fields[l][10:3] == 8'hff;
    assign lane_exponent[l] = (read_selected[l] || read_fields[l][10:3] == 8'hff) ? 8'd0 : read_fields[l][10:3];
  end

  assign beat_special = |lane_special;

  for (genvar h = 0; h < 2; h++) begin : g_half
    tkr_exponent_max #(
      .COUNT (LANES / 2)
    ) u_half_max (
      .exponent (lane_exponent[LANES/2*h +: LANES/2]),
      .maximum  (half_max[h])
    );
  end

  logic                  first_clk;
  logic                  first_valid;
  logic                  first_last;
  logic [1:0]            first_position;
  lane_t [LANES-1:0]     first_lane;
  logic [1:0][7:0]       half_max_q;
  logic                  beat_special_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= read_valid;
    end
  end

  tkr_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_last <= read_last;
    first_position <= read_position;
    half_max_q <= half_max;
    beat_special_q <= beat_special;
    for (int l = 0; l < LANES; l++) begin
      first_lane[l] <= {read_selected[l], read_fields[l]};
    end
  end

  assign stage_valid[1] = first_valid;
  assign stage_last[1] = first_last;
  assign stage_lane[1] = first_lane;

  // --------------------------------------------------------------------------
  // Stage 2: block maximum and scale
  // --------------------------------------------------------------------------
  // The block keeps its largest exponent and a special flag over its four
  // beats. A block that holds a special channel gets scale FF.
  logic       block_clk;
  logic       block_start;
  logic       block_end;
  logic [7:0] block_exponent;
  logic       block_special;
  logic [7:0] block_max;
  logic [7:0] scale_hold;

  assign block_start = first_position == 2'd0;

  tkr_exponent_max #(
    .COUNT (3)
  ) u_block_max (
    .exponent ({half_max_q, block_start ? 8'd0 : block_exponent}),
    .maximum  (block_max)
  );

  tkr_clock_gate u_block_gate (
    .clk       (clk),
    .enable    (first_valid),
    .scan_en   (scan_en),
    .gated_clk (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_end <= first_position == 2'd3;
    block_exponent <= block_max;
    block_special <= (block_special & !block_start) | beat_special_q;
  end

  // Held for the four conversions of the block
  always_ff @(posedge clk) begin
    if (stage_valid[2] && block_end) begin
      if (block_special) begin
        scale_hold <= 8'hff;
      end else if (block_exponent > 8'd2) begin
        scale_hold <= block_exponent - 8'd2;
      end else begin
        scale_hold <= 8'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Delay stages
  // --------------------------------------------------------------------------
  for (genvar k = 2; k <= DELAY_STAGES; k++) begin : g_stage
    logic  stage_clk;
    logic  valid_q;
    logic  last_q;
    lane_t [LANES-1:0] lane_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= stage_valid[k-1];
      end
    end

    tkr_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (stage_valid[k-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      last_q <= stage_last[k-1];
      lane_q <= stage_lane[k-1];
    end

    assign stage_valid[k] = valid_q;
    assign stage_last[k] = last_q;
    assign stage_lane[k] = lane_q;
  end

  // --------------------------------------------------------------------------
  // Conversion
  // --------------------------------------------------------------------------
  logic [FP4_WIDTH-1:0]   codes;
  logic                   convert_valid;
  logic                   convert_last;
  logic [FP4_WIDTH-1:0]   convert_data;
  logic [SCALE_WIDTH-1:0] convert_scale;
  logic                   convert_clk;
  logic                   out_clk;

  for (genvar l = 0; l < LANES; l++) begin : g_element
    tkr_fp4_element u_element (
      .selected (stage_lane[DELAY_STAGES][l][12]),
      .fields   (stage_lane[DELAY_STAGES][l][11:0]),
      .scale    (scale_hold),
      .code     (codes[4*l +: 4])
    );
  end

  tkr_clock_gate u_convert_gate (
    .clk       (clk),
    .enable    (stage_valid[DELAY_STAGES]),
    .scan_en   (scan_en),
    .gated_clk (convert_clk)
  );

  always_ff @(posedge convert_clk) begin
    convert_last <= stage_last[DELAY_STAGES];
    convert_data <= codes;
    convert_scale <= scale_hold;
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      convert_valid <= 1'b0;
      fp4_valid <= 1'b0;
      fp4_last <= 1'b0;
    end else begin
      convert_valid <= stage_valid[DELAY_STAGES];
      fp4_valid <= convert_valid;
      fp4_last <= convert_valid & convert_last;
    end
  end

  tkr_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (convert_valid),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    fp4_data <= convert_data;
    fp4_scale <= convert_scale;
  end

endmodule
