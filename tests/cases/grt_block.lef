# Block abstract for the global route crossing test

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO grt_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN grt_block 0 0 ;
  SIZE 119.988 BY 79.92 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 39.996 0.24 40.02 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 41.916 0.24 41.94 ;
    END
  END data_out
  # Obstruction on M1 to M6, M7 free
  OBS
    LAYER M1 ;
      RECT 0 0 119.988 79.92 ;
    LAYER M2 ;
      RECT 0 0 119.988 79.92 ;
    LAYER M3 ;
      RECT 0 0 119.988 79.92 ;
    LAYER M4 ;
      RECT 0 0 119.988 79.92 ;
    LAYER M5 ;
      RECT 0 0 119.988 79.92 ;
    LAYER M6 ;
      RECT 0 0 119.988 79.92 ;
  END
END grt_block

END LIBRARY
