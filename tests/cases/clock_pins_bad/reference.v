// ============================================================================
// reference.v
// A clock gate, two registers and a memory, all clocked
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

 wire clk_buffered;
 wire \u_gate.gated_clk ;
 wire ram_clk;
 wire low;

 BUFx2_ASAP7_75t_R clk_buffer (.A(clk),
    .Y(clk_buffered));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.ENA(enable),
    .GCLK(\u_gate.gated_clk ),
    .SE(scan_en),
    .CLK(clk_buffered));
 SDFHx1_ASAP7_75t_L \q_reg[0]$_DFF_P_  (.CLK(\u_gate.gated_clk ),
    .QN(q[0]),
    .D(d),
    .SE(scan_en),
    .SI(low));
 DFFHQNx1_ASAP7_75t_L \q_reg[1]$_DFF_P_  (.CLK(clk_buffered),
    .QN(q[1]),
    .D(d));
 TIELOx1_ASAP7_75t_L tie_low (.L(low));
 BUFx2_ASAP7_75t_R ram_clk_buffer (.A(clk),
    .Y(ram_clk));
 fakeram_256x128 u_ram (.we_in(low),
    .ce_in(enable),
    .clk(ram_clk),
    .addr_in({d,
    d,
    d,
    d,
    d,
    d,
    d,
    d}));
endmodule
