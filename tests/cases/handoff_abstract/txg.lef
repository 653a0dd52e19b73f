# ==============================================================================
# txg.lef    Abstract of a cut-down txg with misplaced pins
# ==============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO txg
  FOREIGN txg 0 0 ;
  CLASS BLOCK ;
  SIZE 252.828 BY 200.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.384 199.5 126.408 200.5 ;
    END
  END clk
  PIN db_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  40.224 199.9 40.248 200.0 ;
    END
  END db_valid
  PIN m_axi_rd_arvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.0 100.0 0.1 100.024 ;
    END
  END m_axi_rd_arvalid
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.0 120.0 0.1 120.024 ;
    END
  END m_axis_tvalid
  PIN scan_in[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.0 0.0 60.024 0.1 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.0 10.0 62.024 10.1 ;
    END
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  64.0 0.0 64.032 0.1 ;
    END
  END scan_out[0]
  PIN spare
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  68.0 0.0 68.032 0.1 ;
    END
  END spare
END txg

END LIBRARY
