# ============================================================================
# off_edge.lef    Test LEF with a pin inside the outline
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bin_demo
  CLASS BLOCK ;
  SIZE 40 BY 40 ;
  PIN clock
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 30.012 0 30.036 0.096 ;
    END
  END clock
  PIN reset_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 12.808 25.000 12.904 25.024 ;
    END
  END reset_n
  PIN bus[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.004 39.904 2.028 40 ;
    END
  END bus[0]
  PIN bus[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.484 39.904 2.508 40 ;
    END
  END bus[1]
  PIN bus[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.964 39.904 2.988 40 ;
    END
  END bus[2]
  PIN bus[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.444 39.904 3.468 40 ;
    END
  END bus[3]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 4 2 6 38 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0 0 40 40 ;
  END
END bin_demo

END LIBRARY
