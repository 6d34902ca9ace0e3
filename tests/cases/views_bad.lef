VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO hron_mmu
  FOREIGN hron_mmu 0 0 ;
  CLASS BLOCK ;
  SIZE 240.948 BY 150 ;
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.416 0.084 28.44 ;
    END
  END req_valid
  PIN l2_req_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  240.864 21.984 240.948 22.008 ;
    END
  END l2_req_valid
  PIN clk
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.176 0 118.2 0.084 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  1.28 1.071 2.88 148.929 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 240.948 150 ;
    LAYER M2 ;
     RECT  0 0 240.948 150 ;
    LAYER M3 ;
     RECT  0 0 240.948 150 ;
    LAYER M4 ;
     RECT  0 0 240.948 150 ;
    LAYER M5 ;
     RECT  0 0 240.948 150 ;
    LAYER M6 ;
     RECT  0 0 240.948 150 ;
    LAYER M7 ;
     RECT  0 0 240.948 150 ;
    LAYER M8 ;
     RECT  0 0 240.948 150 ;
  END
END hron_mmu

END LIBRARY
