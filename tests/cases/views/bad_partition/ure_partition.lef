VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ure_partition
  FOREIGN ure_partition 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN framer_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  99.28 20.00 100.00 20.20 ;
    END
  END framer_data[0]
  PIN clk_line
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal3 ;
        RECT  99.28 30.00 100.00 30.20 ;
    END
  END clk_line
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  10.00 0.00 14.00 50.00 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 50 ;
    LAYER TopMetal2 ;
     RECT  0 0 100 50 ;
  END
END ure_partition

END LIBRARY
