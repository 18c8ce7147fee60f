VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO hge_top
  FOREIGN hge_top 0 0 ;
  CLASS BLOCK ;
  SIZE 237.276 BY 355.86 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  121.472 0 121.504 0.069 ;
    END
  END core_clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  237.236 350.49 237.276 352.39 ;
    END
  END VDD
END hge_top
END LIBRARY
