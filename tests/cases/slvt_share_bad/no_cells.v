// ============================================================================
// no_cells.v
// A level with macros and fill only
// ============================================================================
module tkr_part (clk);
  input clk;
  fakeram_256x128 u_ram (.clk(clk));
  TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
