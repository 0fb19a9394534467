VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO retry_decoder
  FOREIGN retry_decoder 0 0 ;
  CLASS BLOCK ;
  SIZE 45 BY 31 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  4.2 0 5.8 15 ;
    END
  END VDD
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.988 0 20.012 0.084 ;
    END
  END clk
  PIN dec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.988 0 30.012 0.084 ;
    END
  END dec_valid
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.988 0.384 20.012 ;
    END
  END scan_in[0]
  PIN smp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  26.616 19.988 27 20.012 ;
    END
  END smp_data[0]
  OBS
    LAYER M1 ;
     RECT 0.000 0.000 45.000 15.000 ;
     RECT 0.000 15.000 27.000 30.000 ;
    LAYER M2 ;
     RECT 0.000 0.000 45.000 15.000 ;
     RECT 0.000 15.000 27.000 30.000 ;
  END
END retry_decoder

END LIBRARY
