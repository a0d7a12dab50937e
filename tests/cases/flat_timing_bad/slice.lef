VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rop_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 4.32 BY 4.32 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0 0.684 0.2 0.708 ;
    END
  END clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.116 0.2 1.14 ;
    END
  END scan_en
  PIN d_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.548 0.2 1.572 ;
    END
  END d_in[0]
  PIN d_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.98 0.2 2.004 ;
    END
  END d_in[1]
  PIN d_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.412 0.2 2.436 ;
    END
  END d_out
  OBS
    LAYER M1 ;
      RECT 0 0 4.32 4.32 ;
    LAYER M2 ;
      RECT 0 0 4.32 4.32 ;
    LAYER M3 ;
      RECT 0 0 4.32 4.32 ;
  END
END rop_slice

END LIBRARY
