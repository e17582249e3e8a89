VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fbc_tsense
  CLASS BLOCK ;
  FOREIGN fbc_tsense 0 0 ;
  ORIGIN 0 0 ;
  SIZE 24.000 BY 24.000 ;
  SYMMETRY X Y ;
  PIN ts_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 10.692 23.952 10.932 23.976 ;
    END
  END ts_clk
  PIN ts_cs_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.892 23.952 12.132 23.976 ;
    END
  END ts_cs_n
  PIN ts_dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.092 23.952 13.332 23.976 ;
    END
  END ts_dout
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.096 2.752 23.904 3.296 ;
        RECT 0.096 7.872 23.904 8.416 ;
        RECT 0.096 12.992 23.904 13.536 ;
        RECT 0.096 18.112 23.904 18.656 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.096 5.312 23.904 5.856 ;
        RECT 0.096 10.432 23.904 10.976 ;
        RECT 0.096 15.552 23.904 16.096 ;
        RECT 0.096 20.672 23.904 21.216 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 24.000 24.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 24.000 24.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 24.000 24.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 24.000 23.856 ;
      RECT 0.000 23.856 10.644 24.000 ;
      RECT 10.980 23.856 11.844 24.000 ;
      RECT 12.180 23.856 13.044 24.000 ;
      RECT 13.380 23.856 24.000 24.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 24.000 23.856 ;
      RECT 0.000 23.856 10.644 24.000 ;
      RECT 10.980 23.856 11.844 24.000 ;
      RECT 12.180 23.856 13.044 24.000 ;
      RECT 13.380 23.856 24.000 24.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 24.000 24.000 ;
  END
END fbc_tsense

END LIBRARY
