# Test input for the views check: five pins of run route-3's abstract, with m_axis_tile_tdata[0] moved to the west edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO skiathos_ssa
  FOREIGN skiathos_ssa 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SYMMETRY X Y ;
  SIZE 192.456 BY 128.52 ;
  PIN s_axis_shot_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.608 0.2 52.632 ;
    END
  END s_axis_shot_tdata[0]
  PIN m_axis_tile_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.16 0.2 68.184 ;
    END
  END m_axis_tile_tdata[0]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.136 0 83.16 0.2 ;
    END
  END clk
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  114.28 1.071 115.88 127.449 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  117.48 1.071 119.08 127.449 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 192.456 64.260 ;
      RECT 0.000 64.260 128.304 128.520 ;
    LAYER M2 ;
      RECT 0.000 0.000 192.456 64.260 ;
      RECT 0.000 64.260 128.304 128.520 ;
    LAYER M3 ;
      RECT 0.000 0.000 192.456 64.260 ;
      RECT 0.000 64.260 128.304 128.520 ;
    LAYER M4 ;
      RECT 0.000 0.000 192.456 52.558 ;
      RECT 0.250 52.558 192.456 52.682 ;
      RECT 0.000 52.682 192.456 64.260 ;
      RECT 0.000 64.260 128.304 68.110 ;
      RECT 0.250 68.110 128.304 68.234 ;
      RECT 0.000 68.234 128.304 128.520 ;
    LAYER M5 ;
      RECT 0.000 0.000 83.086 0.250 ;
      RECT 83.210 0.000 192.456 0.250 ;
      RECT 0.000 0.250 192.456 64.260 ;
      RECT 0.000 64.260 128.304 128.520 ;
    LAYER M6 ;
      RECT 0.000 0.000 192.456 64.260 ;
      RECT 0.000 64.260 128.304 128.520 ;
    LAYER M7 ;
      RECT 0.000 0.000 192.456 64.260 ;
      RECT 0.000 64.260 128.304 128.520 ;
    LAYER M8 ;
      RECT 0.000 0.000 192.456 64.260 ;
      RECT 0.000 64.260 128.304 128.520 ;
    LAYER M9 ;
      RECT 0.000 0.000 192.456 1.021 ;
      RECT 0.000 1.021 114.230 64.260 ;
      RECT 115.930 1.021 117.430 64.260 ;
      RECT 119.130 1.021 192.456 64.260 ;
      RECT 0.000 64.260 114.230 127.499 ;
      RECT 115.930 64.260 117.430 127.499 ;
      RECT 119.130 64.260 128.304 127.499 ;
      RECT 0.000 127.499 128.304 128.520 ;
  END
END skiathos_ssa
END LIBRARY
