// ============================================================================
// idle_gate.v
// An idle clock gate, a floating memory clock, tied registers
// ============================================================================
module tkr_part (clk,
    enable,
    scan_en,
    d,
    q);
 input clk;
 input enable;
 input scan_en;
 input d;
 output [1:0] q;

 wire idle_clk;
 wire ram_clk;
 wire high;
 wire high_buffered;
 wire high_inverted;

 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.ENA(enable),
    .GCLK(idle_clk),
    .SE(scan_en),
    .CLK(clk));
 TIEHIx1_ASAP7_75t_L tie_high (.H(high));
 BUFx2_ASAP7_75t_R high_buffer (.A(high),
    .Y(high_buffered));
 INVx1_ASAP7_75t_R high_inverter (.A(high_buffered),
    .Y(high_inverted));
 DFFHQNx1_ASAP7_75t_L \q_reg[0]$_DFF_P_  (.CLK(high_inverted),
    .QN(q[0]),
    .D(d));
 DFFHQNx1_ASAP7_75t_L \q_reg[1]$_DFF_P_  (.CLK(1'b1),
    .QN(q[1]),
    .D(d));
 fakeram_256x128 u_ram (.ce_in(enable),
    .clk(ram_clk));
endmodule
