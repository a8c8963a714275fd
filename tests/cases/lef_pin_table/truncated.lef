# ============================================================================
# truncated.lef    Test LEF cut short inside a pin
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
        RECT 19.808 25.000 19.904 25.024 ;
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
