# Bad abstract for the keep-out check: an M4 pin on the east edge inside the
# keep-out, with the obstructions cut as they should be
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lef_keepout
  FOREIGN lef_keepout 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 30 ;
  PIN map_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  39.916 20.004 40 20.028 ;
    END
  END map_ready
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.008 29.916 10.032 30 ;
    END
  END apb_psel
  OBS
    LAYER M1 ;
     RECT  0 0 40 10 ;
     RECT  0 10 20 30 ;
    LAYER M2 ;
     RECT  0 0 40 10 ;
     RECT  0 10 20 30 ;
    LAYER M3 ;
     RECT  0 0 40 10 ;
     RECT  0 10 20 30 ;
    LAYER M4 ;
     RECT  0 0 40 10 ;
     RECT  0 10 20 30 ;
    LAYER M5 ;
     RECT  0 0 40 10 ;
     RECT  0 10 20 30 ;
    LAYER M6 ;
     RECT  0 0 40 30 ;
  END
END lef_keepout
END LIBRARY
