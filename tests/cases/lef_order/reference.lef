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
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.228 0.084 3.252 ;
    END
  END data_in[1]
  PIN data_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  20.436 9.708 20.52 9.732 ;
    END
  END data_out[1]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.848 0 4.872 0.084 ;
    END
  END rst_n
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.568 12.876 14.592 12.96 ;
    END
  END irq
  PIN busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.728 12.876 16.752 12.96 ;
    END
  END busy
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  12.16 0.54 13.76 12.42 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20.52 12.96 ;
    LAYER M2 ;
     RECT  0 0 20.52 12.96 ;
  END
END block_under_test

END LIBRARY
