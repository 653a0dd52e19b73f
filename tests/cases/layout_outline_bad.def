# ==============================================================================
# layout_outline_bad.def   Floorplan far from the target utilization and aspect
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64320 64320 ) ;
ROW row_0 asap7sc7p5t 2160 2160 N DO 1111 BY 1 STEP 54 0 ;
ROW row_221 asap7sc7p5t 2160 61830 FS DO 1111 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_window.g_bank\[0\].u_sram_low.u_macro fakeram_256x64 + FIXED ( 10000 10000 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_buffer BUFx4f_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 8100 2160 ) N ;
END COMPONENTS
END DESIGN
