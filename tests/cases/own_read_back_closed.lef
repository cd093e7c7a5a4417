# M7 closed over the whole block, so every reserved track lies under an obstruction.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO own_pins
  FOREIGN own_pins 0 0 ;
  CLASS BLOCK ;
  SIZE 1.92 BY 2 ;
  PIN ack0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.588 1.7 0.612 2 ;
    END
  END ack0_valid
  PIN cfg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.396 0 0.42 0.3 ;
    END
  END cfg_req
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.404 0 1.428 0.3 ;
    END
  END clk
  PIN mc0_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.188 1.7 1.212 2 ;
    END
  END mc0_valid
  PIN req0_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 0.588 0.3 0.612 ;
    END
  END req0_ready
  PIN req0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0 1.384 0.3 1.416 ;
    END
  END req0_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 0.4 0.1 0.8 1.9 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 1.1 0.1 1.5 1.9 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 1.92 2 ;
    LAYER M2 ;
      RECT 0 0 1.92 2 ;
    LAYER M3 ;
      RECT 0 0 1.92 2 ;
    LAYER M4 ;
      RECT 0 0 1.92 2 ;
    LAYER M5 ;
      RECT 0 0 1.92 2 ;
    LAYER M6 ;
      RECT 0 0 1.92 2 ;
    LAYER M7 ;
      RECT 0 0 1.92 2 ;
    LAYER M8 ;
      RECT 0.1 0.1 1.82 1.9 ;
  END
END own_pins
END LIBRARY
