# ==============================================================================
# txg.def    Outline of the cut-down txg
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 252828 211410 ) ;
END DESIGN
