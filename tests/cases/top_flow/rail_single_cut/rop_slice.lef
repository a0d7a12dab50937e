VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rop_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 124.2 BY 124.2 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1.08 40.5 123.12 40.788 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 1.08 45.9 123.12 46.188 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 124.2 124.2 ;
    LAYER M2 ;
      RECT 0 0 124.2 124.2 ;
    LAYER M3 ;
      RECT 0 0 124.2 124.2 ;
    LAYER M4 ;
      RECT 0 0 124.2 124.2 ;
    LAYER M5 ;
      RECT 0 0 124.2 124.2 ;
    LAYER M6 ;
      RECT 0 0 124.2 124.2 ;
  END
END rop_slice

END LIBRARY
