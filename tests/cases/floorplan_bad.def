VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;
ROW row_0 asap7sc7p5t 2160 2160 FS DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_pbuf.g_column\[0\].u_sram_low.u_macro fakeram_256x128 + FIXED ( 10000 10000 ) N ;
    - u_window.g_bank\[0\].u_sram_low.u_macro fakeram_256x64 + FIXED ( 70000 10000 ) FN ;
END COMPONENTS
PINS 2 ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 30000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M8 ( -20 -20 ) ( 20 20 ) + PLACED ( 60000 0 ) N ;
END PINS
NETS 2 ;
    - m_axis_tvalid ( PIN m_axis_tvalid ) ;
    - clk ( PIN clk ) ;
END NETS
END DESIGN
