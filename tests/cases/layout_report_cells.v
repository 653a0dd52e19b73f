// =============================================================================
// layout_report_cells.v    Synthesized netlist for the layout report cases
// =============================================================================

module txg(clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  SDFHx1_ASAP7_75t_R \u_unit.state[0]$_DFF_P_  (
    .CLK(clk),
    .D(n1),
    .QN(n2)
  );
  INVx1_ASAP7_75t_R _000001_ (
    .A(a),
    .Y(n1)
  );
  assign y = n2;
endmodule
