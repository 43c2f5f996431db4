VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ppb_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN ppb_slice 0 0 ;
  SIZE 144 BY 144 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 72.000 143.600 72.024 144.000 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 10.000 144.000 10.500 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.000 20.000 144.000 20.500 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 144.000 144.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 144.000 144.000 ;
  END
END ppb_slice

END LIBRARY
