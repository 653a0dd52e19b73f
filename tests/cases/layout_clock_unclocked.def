# ==============================================================================
# layout_clock_unclocked.def Clock tree with one flop left unclocked
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
ROW row_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW row_12 asap7sc7p5t 2160 5400 N DO 400 BY 1 STEP 54 0 ;
ROW row_22 asap7sc7p5t 2160 8100 N DO 400 BY 1 STEP 54 0 ;
ROW row_32 asap7sc7p5t 2160 10800 N DO 400 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_clock_buffer BUFx4f_ASAP7_75t_R + PLACED ( 5400 5400 ) N ;
    - u_flop_clocked SDFHx1_ASAP7_75t_R + PLACED ( 10800 5400 ) N ;
    - u_flop_unclocked SDFHx1_ASAP7_75t_R + PLACED ( 10800 8100 ) N ;
    - u_flop_fabric SDFHx1_ASAP7_75t_R + PLACED ( 10800 10800 ) N ;
    - u_macro fakeram_256x64 + FIXED ( 30000 4000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 5535 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 10935 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_clock_buffer A )
      + ROUTED M2 ( 0 5535 ) ( 5600 * ) ;
    - clock_leaf ( u_clock_buffer Y ) ( u_flop_clocked CLK ) ( u_macro clk )
      + ROUTED M2 ( 5700 5535 ) ( 30000 * ) ;
    - hclk ( PIN hclk ) ( u_flop_fabric CLK )
      + ROUTED M2 ( 0 10935 ) ( 11000 * ) ;
END NETS
END DESIGN
