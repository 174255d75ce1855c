# ----------------------------------------------------------------------
# bad_abstract.lef    Abstract with gate area, layer and OBS faults
# ----------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO arawana_pir
  FOREIGN arawana_pir 0 0 ;
  CLASS BLOCK ;
  SIZE 200 BY 300 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  20 0 28 300 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  60 0 68 300 ;
    END
  END VSS
  PIN cfg_awaddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  100.1 0 100.3 0.72 ;
    END
  END cfg_awaddr[0]
  PIN dem_in_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.2 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 150.02 0.72 150.22 ;
    END
  END dem_in_tdata[0]
  # Input whose gate area is missing
  PIN dem_in_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.4 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 150.78 0.72 150.98 ;
    END
  END dem_in_tdata[1]
  # Output with a second shape on the chip's layer
  PIN dem_out_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.3 LAYER Metal3 ;
    ANTENNADIFFAREA 0.5 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  199.28 150.02 200 150.22 ;
      LAYER TopMetal2 ;
        RECT  190 140 200 160 ;
    END
  END dem_out_tdata[0]
  # Obstructions without Metal5
  OBS
    LAYER Metal1 ;
     RECT  1 1 199 299 ;
    LAYER Metal2 ;
     RECT  1 1 199 299 ;
    LAYER Metal3 ;
     RECT  1 1 199 299 ;
    LAYER Metal4 ;
     RECT  1 1 199 299 ;
    LAYER TopMetal1 ;
     RECT  1 1 199 299 ;
  END
END arawana_pir

END LIBRARY
