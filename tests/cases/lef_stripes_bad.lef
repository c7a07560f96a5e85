# A top abstract with one M7 obstruction inside the first reserved stripe of
# tests/cases/floorplan_top_bad.def, for the self-test of scripts/check_lef_stripes.py.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO lagos_dmx
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 138.24 BY 40 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 10 0 11.6 40 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 20 0 21.6 40 ;
    END
  END VSS
  OBS
    LAYER M7 ;
      RECT 4.0 0 4.1 40 ;
      RECT 2.0 10 2.1 12 ;
  END
END lagos_dmx
END LIBRARY
