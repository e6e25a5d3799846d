// ============================================================================
// tkr_top_scan_tb.sv
// Scan shift bench of the assembled tkr_top netlist
// ============================================================================

`timescale 1ns/1ps

module tkr_top_scan_tb;

  localparam int CHAINS = 18;
  localparam int LINES  = 16384;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift mode: test_mode and scan_en high, functional inputs at zero
  tkr_top dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .act_valid   (1'b0),
    .act_first   (1'b0),
    .act_data    (1024'd0),
    .wfill_valid (1'b0),
    .wfill_addr  (12'd0),
    .wfill_data  (128'd0),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (8'd0),
    .reg_wdata   (32'd0),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  `include "scan_driver.svh"

endmodule
