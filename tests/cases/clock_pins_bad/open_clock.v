// ============================================================================
// open_clock.v
// A clock gate copy without its clock, a register tied low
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
 output [2:0] q;

 wire \u_gate.gated_clk ;
 wire \clonenet_1_u_gate.gated_clk ;
 wire low;

 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.ENA(enable),
    .GCLK(\u_gate.gated_clk ),
    .SE(scan_en),
    .CLK(clk));
 ICGx1_ASAP7_75t_R \clone_1_u_gate.u_icg  (.ENA(enable),
    .GCLK(\clonenet_1_u_gate.gated_clk ),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_L \q_reg[0]$_DFF_P_  (.CLK(\u_gate.gated_clk ),
    .QN(q[0]),
    .D(d),
    .SE(scan_en),
    .SI(low));
 SDFHx1_ASAP7_75t_L \q_reg[1]$_DFF_P_  (.CLK(\clonenet_1_u_gate.gated_clk ),
    .QN(q[1]),
    .D(d),
    .SE(scan_en),
    .SI(low));
 DFFHQNx1_ASAP7_75t_L \q_reg[2]$_DFF_P_  (.CLK(low),
    .QN(q[2]),
    .D(d));
 TIELOx1_ASAP7_75t_L tie_low (.L(low));
endmodule
