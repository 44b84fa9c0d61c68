# A small abstract for the LEF comparison test (make test-compare-lef).
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO block_a
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN block_a 0 0 ;
  SIZE 20 BY 10 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 4.008 0.084 4.032 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.916 5.016 20 5.04 ;
    END
  END data_out
  OBS
    LAYER M1 ;
      RECT 0 0 20 10 ;
  END
END block_a
END LIBRARY
