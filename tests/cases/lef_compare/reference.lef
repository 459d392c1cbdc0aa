VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO block_under_test
  FOREIGN block_under_test 0 0 ;
  CLASS BLOCK ;
  SIZE 20.52 BY 12.96 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  10.248 0 10.272 0.084 ;
    END
  END clk
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.468 0.084 6.492 ;
    END
  END data_in[0]
  PIN data_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  20.436 6.468 20.52 6.492 ;
    END
  END data_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2.16 0 3.76 12.96 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 20.52 12.96 ;
    LAYER M2 ;
     RECT  0 0 20.52 12.96 ;
  END
END block_under_test

END LIBRARY
