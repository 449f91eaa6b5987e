# Views check case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO views_case
  FOREIGN views_case 0 0 ;
  CLASS BLOCK ;
  SIZE 5.4 BY 2.7 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.288 0.24 0.312 ;
    END
  END clk
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.864 0.24 0.888 ;
    END
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.44 0.24 1.464 ;
    END
  END data_in[1]
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  5.16 1.152 5.4 1.176 ;
    END
  END data_out
  OBS
    LAYER M1 ;
      RECT  0 0 5.4 2.7 ;
  END
END views_case

END LIBRARY
