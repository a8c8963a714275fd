MACRO t
  SIZE 283.392 BY 524.88 ;
  PIN a
    PORT
      LAYER M5 ;
        RECT  250 300 250.024 300.096 ;
    END
  END a
  OBS
    LAYER M1 ;
     RECT  0 0 283.392 524.88 ;
  END
END t
