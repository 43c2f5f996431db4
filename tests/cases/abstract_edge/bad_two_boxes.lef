VERSION 5.8 ;
MACRO blk
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.016 9.6 2.04 10 ;
    END
  END a
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1 5 9 5.288 ;
    END
  END VDD
  OBS
    LAYER M4 ;
     RECT  1 1 9 10 ;
     RECT  1 1 2 2 ;
    LAYER M5 ;
     RECT  1 1 9 10 ;
     RECT  1 1 2 2 ;
    LAYER M6 ;
     RECT  1 1 9 10 ;
     RECT  1 1 2 2 ;
  END
END blk
END LIBRARY
