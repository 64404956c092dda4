# ============================================================================
# bad_abstract.lef : misplaced pins, no M3 cover, VDD on M8
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tiny
  FOREIGN tiny 0 0 ;
  CLASS BLOCK ;
  SIZE 60 BY 40 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.988 0 30.012 0.084 ;
    END
  END clk
  PIN lsu_a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.988 0.084 11.012 ;
    END
  END lsu_a
  PIN lsu_y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  59.916 12.988 60 13.012 ;
    END
  END lsu_y
  PIN l2_b
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.916 10.988 60 11.012 ;
    END
  END l2_b
  PIN l2_z
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  59.916 14.988 60 15.012 ;
    END
  END l2_z
  PIN cfg_phase
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.988 0 21.012 0.084 ;
    END
  END cfg_phase
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.988 0 41.012 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.988 0 42.012 0.084 ;
    END
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.988 0 43.012 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.988 0 44.012 0.084 ;
    END
  END scan_out[1]
  PIN spare
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.988 0 45.012 0.084 ;
    END
  END spare
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  4.2 2 5.8 38 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  54.2 2 55.8 38 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 60 40 ;
    LAYER M2 ;
     RECT  0 0 60 40 ;
    LAYER M5 ;
     RECT  0 0 60 40 ;
    LAYER M9 ;
     RECT  0 0 60 20 ;
  END
END tiny

END LIBRARY
