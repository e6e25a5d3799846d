// ============================================================================
// unknown_cell.v
// A register of another library
// ============================================================================
module tkr_part (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 sky130_fd_sc_hd__dfxtp_1 q_reg (.CLK(clk),
    .D(d),
    .Q(q));
endmodule
