VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO gwd
  FOREIGN gwd 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN tile_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5 0 5.024 0.084 ;
    END
  END tile_ready
  OBS
    LAYER M5 ;
     RECT  0 0 10 10 ;
  END
END gwd

END LIBRARY
