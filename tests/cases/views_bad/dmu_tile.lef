VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dmu_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.000 BY 10.000 ;
  SYMMETRY X Y ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 4.000 0.000 4.024 0.500 ;
    END
  END core_clk
  PIN rsp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 5.000 0.000 5.024 0.500 ;
    END
  END rsp_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 1.000 0.000 1.120 10.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.000 10.000 2.120 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 10.000 10.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 10.000 10.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 10.000 10.000 ;
    LAYER M4 ;
      RECT 0.000 0.500 10.000 10.000 ;
  END
END dmu_tile

END LIBRARY
