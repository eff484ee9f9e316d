# vrf_top abstract of the abstract check's test block
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO vrf_top
  FOREIGN vrf_top 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.988 0.4 5.012 ;
    END
  END clk
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.988 0 7.012 0.4 ;
    END
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.988 0 13.012 0.4 ;
    END
  END data_in[1]
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.988 9.6 10.012 10 ;
    END
  END data_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  0.5 2 19.5 3 ;
      LAYER M9 ;
        RECT  4 0.5 5 9.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT  0.5 6 19.5 7 ;
      LAYER M9 ;
        RECT  14 0.5 15 9.5 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20 10 ;
    LAYER M2 ;
     RECT  0 0 20 10 ;
    LAYER M3 ;
     RECT  0 0 20 10 ;
    LAYER M4 ;
     RECT  0 0 20 10 ;
    LAYER M5 ;
     RECT  0 0 20 10 ;
    LAYER M6 ;
     RECT  0 0 20 10 ;
    LAYER M7 ;
     RECT  0 0 20 10 ;
  END
END vrf_top
END LIBRARY
