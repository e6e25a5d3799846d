// ============================================================================
// no_clock.v
// A level of buffers only
// ============================================================================
module tkr_part (d,
    q);
 input d;
 output q;

 BUFx2_ASAP7_75t_R buffer (.A(d),
    .Y(q));
endmodule
