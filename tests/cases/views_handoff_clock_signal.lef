# Abstract of the hand-made hand-off cases of scripts/check_view_liberty.py, with clk marked USE SIGNAL
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO case_block
  FOREIGN case_block 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN cfg_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  11.988 0 12.012 0.084 ;
    END
  END cfg_clk
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.988 0 10.012 0.084 ;
    END
  END clk
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.988 0.084 5.012 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 4.988 20 5.012 ;
    END
  END data_out
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.988 0 14.012 0.084 ;
    END
  END rst_n
END case_block

END LIBRARY
