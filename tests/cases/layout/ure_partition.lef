VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ure_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1000 BY 400 ;
  PIN clk_line
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal3 ;
        RECT 999.5 200 1000 200.5 ;
    END
  END clk_line
END ure_partition

END LIBRARY
