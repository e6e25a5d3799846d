// ============================================================================
// tkr_part_scan_tb.sv
// Scan shift bench of the tkr_part netlist
// ============================================================================

`timescale 1ns/1ps

module tkr_part_scan_tb;

  localparam int CHAINS = 2;
  localparam int LINES  = 16384;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs are held at zero, and scan_en stays high throughout
  tkr_part dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .act_in_valid  (4'd0),
    .act_in_data   (512'd0),
    .fp4_in_valid  (3'd0),
    .fp4_in_last   (3'd0),
    .fp4_in_data   (96'd0),
    .fp4_in_scale  (24'd0),
    .cand_in_valid (3'd0),
    .cand_in_value (48'd0),
    .cand_in_index (27'd0),
    .bank_in_data  (768'd0),
    .sel_valid     (1'b0),
    .sel_count     (5'd0),
    .rd_valid      (2'd0),
    .rd_row        (16'd0),
    .fill_valid    (1'b0),
    .fill_addr     (9'd0),
    .fill_data     (128'd0),
    .cfg_beats     (7'd64),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  `include "scan_driver.svh"

endmodule
