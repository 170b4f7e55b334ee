VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lef_pins_case
  FOREIGN lef_pins_case 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  19.87 0 20.15 0.8 ;
    END
  END data_in[0]
  PIN data_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  99.2 25.02 100 25.32 ;
    END
  END data_out[0]
  PIN clock
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 30.02 0.8 30.32 ;
    END
  END clock
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  98.4 9.2 100 10.8 ;
        RECT  0 9.2 1.6 10.8 ;
    END
  END VPWR
  OBS
    LAYER met1 ;
     RECT  0 0 100 50 ;
  END
END lef_pins_case

END LIBRARY
