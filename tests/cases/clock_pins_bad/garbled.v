// ============================================================================
// garbled.v
// The reference with a connection cut short
// ============================================================================
module tkr_part (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 DFFHQNx1_ASAP7_75t_L q_reg (.CLK(clk),
    .QN(q,
    .D(d));
endmodule
