// ============================================================================
// tkr_fp4_out.sv
// FP4 east port registers and flush flag
// ============================================================================
module tkr_fp4_out (
  input  logic            clk,
  input  logic            reset_early,
  input  logic            scan_en,
  // Column 3 FP4 slots, reordered by partition
  input  logic            beat_valid,
  input  logic            beat_last,
  input  logic [7:0][31:0] beat_data,
  input  logic [7:0][7:0]  beat_scale,
  // East port
  output logic            fp4_valid,
  output logic            fp4_last,
  output logic            fp4_flush,
  output logic [255:0]    fp4_data,
  output logic [63:0]     fp4_scale
);

  logic send;
  logic out_clk;

  assign send = beat_valid & !reset_early;

  tkr_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (beat_valid | fp4_valid | reset_early),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    fp4_valid <= send;
    fp4_last  <= send & beat_last;
    fp4_data  <= send ? beat_data : 256'd0;
    fp4_scale <= send ? beat_scale : 64'd0;
  end

  // Flush is high exactly while the top's local reset stage is asserted. It
  // is kept apart from that stage's equal flop, which drives the whole east
  // column, so the port register carries no other load.
  (* keep *)
  always_ff @(posedge clk) begin
    fp4_flush <= reset_early;
  end

endmodule
