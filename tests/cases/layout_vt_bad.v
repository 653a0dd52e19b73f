// =============================================================================
// layout_vt_bad.v    Netlist with SLVT cells on half its logic
// =============================================================================

module txg (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  INVx1_ASAP7_75t_SL u_inverter_0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inverter_1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R u_inverter_2 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u_buffer (.A(n3), .Y(y));
  FILLER_ASAP7_75t_R u_filler ();
endmodule
