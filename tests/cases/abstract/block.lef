# Partition abstract with its edge band merged across pins a and b
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO blk
  FOREIGN blk 0 0 ;
  CLASS BLOCK ;
  SIZE 4 BY 4 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  1.491 3.95 1.509 4 ;
    END
  END a
  PIN b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  2.491 3.95 2.509 4 ;
    END
  END b
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M2 ;
        RECT  0 0.5 4 0.6 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  1 1 3 3 ;
    LAYER M1 ;
     RECT  1 1 3 3 ;
     RECT  2 3.491 2.216 3.779 ;
    LAYER M2 ;
     RECT  0.5 0.5 3.5 3 ;
     RECT  2.058 3.631 3.509 3.909 ;
    LAYER M3 ;
     RECT  1 1 3 3 ;
     RECT  1.491 3 2.509 4 ;
  END
END blk

END LIBRARY
