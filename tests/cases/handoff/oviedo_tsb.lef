VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO oviedo_tsb
  FOREIGN oviedo_tsb 0 0 ;
  CLASS BLOCK ;
  SIZE 3569.76 BY 2388.96 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1785.02 0 1785.22 1 ;
    END
  END clk_core
  PIN hit0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3568.76 449.72 3569.76 449.92 ;
    END
  END hit0_valid
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1865.24 0 1865.44 1 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1870.28 0 1870.48 1 ;
    END
  END scan_out[1]
  PIN stub_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3568.76 1126.34 3569.76 1126.54 ;
    END
  END stub_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  22.58 11.12 24.78 2377.84 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  60.38 11.12 62.58 2377.84 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 3569.76 2378.25 ;
  END
END oviedo_tsb
END LIBRARY
