// =============================================================================
// clock_gate.v    Clock gate cell model for gate-level shift
// =============================================================================

`timescale 1ns/1ps

// Transparent while the clock is low
primitive clock_gate_latch (q, clk, d);
  output q;
  reg    q;
  input  clk, d;
  table
    0 0 : ? : 0;
    0 1 : ? : 1;
    1 ? : ? : -;
    x 0 : 0 : -;
    x 1 : 1 : -;
  endtable
endprimitive

`celldefine
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  wire   enable, enable_latched;

  or (enable, ENA, SE);
  clock_gate_latch latch (enable_latched, CLK, enable);
  and (GCLK, CLK, enable_latched);
endmodule
`endcelldefine

`celldefine
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  wire   enable, enable_latched;

  or (enable, ENA, SE);
  clock_gate_latch latch (enable_latched, CLK, enable);
  and (GCLK, CLK, enable_latched);
endmodule
`endcelldefine
