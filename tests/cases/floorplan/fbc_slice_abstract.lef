VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fbc_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40.000 BY 30.000 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 39.760 14.976 40.000 15.000 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0 0 40.000 30.000 ;
  END
END fbc_slice

MACRO fbc_enc
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 118.000 BY 24.000 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 60.000 23.760 60.024 24.000 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0 0 118.000 24.000 ;
  END
END fbc_enc

END LIBRARY
