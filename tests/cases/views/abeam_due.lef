# Hand-off abstract with an obstruction on M8
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO abeam_due
  FOREIGN abeam_due 0 0 ;
  CLASS BLOCK ;
  SIZE 4 BY 4.5 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  1 0.5 1.544 4 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  3 0.5 3.544 4 ;
    END
  END VSS
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2 0 2.024 0.084 ;
    END
  END core_clk
  PIN disp_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  3.916 1 4 1.024 ;
    END
  END disp_ready
  PIN feat_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 1 0.2 1.032 ;
    END
  END feat_data[0]
  PIN feat_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 2 0.2 2.032 ;
    END
  END feat_data[1]
  PIN feat_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 3 0.2 3.032 ;
    END
  END feat_data[2]
  PIN feat_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 4 0.2 4.032 ;
    END
  END feat_data[3]
  OBS
    LAYER M1 ;
     RECT  0 0 4 4.5 ;
    LAYER M8 ;
     RECT  0 0 4 4.5 ;
  END
END abeam_due
END LIBRARY
