VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO l2p_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 30 ;
  OBS
    LAYER M1 ;
      RECT 0 0 20 30 ;
  END
END l2p_slice

END LIBRARY
