# A pin moved by 144 nm and an outline 0.2 um wider than lef_reference.lef: the LEF comparison must refuse it.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO block_a
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN block_a 0 0 ;
  SIZE 20.2 BY 10 ;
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
        RECT 19.916 5.160 20 5.184 ;
    END
  END data_out
  OBS
    LAYER M1 ;
      RECT 0 0 20 9 ;
  END
END block_a
END LIBRARY
