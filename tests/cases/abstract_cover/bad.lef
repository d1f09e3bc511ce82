# The abstract of the case cell that leaves the strap's whole column open, below the strap's end too.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO case
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.000 BY 5.000 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.000 0.000 2.024 0.600 ;
    END
  END a
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 5.000 1.000 5.120 4.500 ;
    END
  END VDD
  OBS
    LAYER M5 ;
      RECT 0.000 0.000 1.960 5.000 ;
      RECT 2.064 0.000 4.960 5.000 ;
      RECT 5.160 0.000 10.000 5.000 ;
  END
END case

END LIBRARY
