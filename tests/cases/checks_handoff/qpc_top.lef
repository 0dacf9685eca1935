VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO qpc_top
  FOREIGN qpc_top 0 0 ;
  CLASS BLOCK ;
  SIZE 341.28 BY 172.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.376 0.084 86.4 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.296 0.084 88.32 ;
    END
  END rst_n
  PIN evt_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.216 0.084 90.24 ;
    END
  END evt_valid
  PIN evt_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.136 0.084 92.16 ;
    END
  END evt_ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  0.39 172.76 1.89 172.8 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  2.89 172.76 4.39 172.8 ;
    END
  END VSS
END qpc_top

END LIBRARY
