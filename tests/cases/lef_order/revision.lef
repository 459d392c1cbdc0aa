# Made by tests/cases/lef_order/make_revision.py from reference.lef at SIZE 19.98 BY 12.42
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO block_under_test
  FOREIGN block_under_test 0 0 ;
  CLASS BLOCK ;
  SIZE 19.98 BY 12.42 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  9.978 0 10.002 0.084 ;
    END
  END clk
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.198 0.084 6.222 ;
    END
  END data_in[0]
  PIN data_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.896 6.198 19.98 6.222 ;
    END
  END data_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2.082 0 3.682 12.42 ;
    END
  END VDD
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.093 0.084 3.117 ;
    END
  END data_in[1]
  PIN data_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.896 9.303 19.98 9.327 ;
    END
  END data_out[1]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.72 0 4.744 0.084 ;
    END
  END rst_n
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.184 12.336 14.208 12.42 ;
    END
  END irq
  PIN busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.287 12.336 16.311 12.42 ;
    END
  END busy
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  11.819 0.27 13.419 12.15 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 19.98 12.42 ;
    LAYER M2 ;
     RECT  0 0 19.98 12.42 ;
  END
END block_under_test

END LIBRARY
