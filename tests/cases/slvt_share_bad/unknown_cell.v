// ============================================================================
// unknown_cell.v
// Two lanes, a macro and fill, a cell of another library
// ============================================================================
module lane (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  BUFx2_ASAP7_75t_SL \stage[0].u_buffer  (.A(a), .Y(n1));
  sky_inv_1 stage1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R stage2 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R stage3 (.A(n3), .Y(y));
endmodule

module tkr_part (clk, a, y);
  input clk;
  input a;
  output [1:0] y;
  wire n0;
  (* keep *)
  DFFHQNx1_ASAP7_75t_L launch_reg (.CLK(clk), .D(a), .QN(n0));
  lane \g_lane[0].u_lane  (.a(n0), .y(y[0]));
  lane \g_lane[1].u_lane  (.a(n0), .y(y[1]));
  fakeram_256x128 u_ram (.clk(clk));
  TAPCELL_ASAP7_75t_R tap_0 ();
  FILLERxp5_ASAP7_75t_R fill_0 ();
endmodule
