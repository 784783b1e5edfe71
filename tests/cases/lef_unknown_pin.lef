# An abstract with a pin that the port table does not have, for make measure-fails
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO clb
  FOREIGN clb 0 0 ;
  CLASS BLOCK ;
  SIZE 251.64 BY 125.82 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  125.808 0 125.832 0.196 ;
    END
  END clk
  PIN debug_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.000 0.196 60.024 ;
    END
  END debug_out
  OBS
    LAYER M1 ;
     RECT  1.08 1.08 250.56 124.74 ;
  END
END clb
END LIBRARY
