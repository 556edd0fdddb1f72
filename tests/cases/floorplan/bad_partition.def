VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ure_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2040000 535000 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 4230 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 525420 FS DO 4230 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - ram_0 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 324480 408240 ) N ;
    - ram_1 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1119360 408240 ) W ;
    - ram_2 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 324480 3780 ) N ;
    - ram_3 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1119360 3780 ) FS ;
    - flop_0 sg13g2_dfrbp_1 + PLACED ( 600000 403200 ) N ;
    - flop_1 sg13g2_sdfrbp_1 + PLACED ( 100000 200340 ) N ;
    - buffer_0 sg13g2_buf_1 + PLACED ( 120000 200340 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -2000 -263135 ) ( 2000 263135 )
        + FIXED ( 24800 267500 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2000 -263135 ) ( 2000 263135 )
        + FIXED ( 64800 267500 ) N ;
    - clk_line + NET clk_line + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2039640 266490 ) N ;
    - framer_data[0] + NET framer_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2039640 400470 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2039640 300000 ) N ;
    - frag_valid + NET frag_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2039640 310000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 319480 398240 ) ( 1113960 532020 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 24800 3780 ) ( 24800 529200 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 64800 3780 ) ( 64800 529200 ) ;
END SPECIALNETS
NETS 4 ;
    - scan_en ( PIN scan_en ) ( buffer_0 A ) + USE SIGNAL ;
    - net_1 ( buffer_0 X ) ( flop_0 RESET_B ) + USE SIGNAL ;
    - net_2 ( flop_0 Q ) ( flop_1 SCE ) + USE SIGNAL ;
    - framer_data[0] ( PIN framer_data[0] ) ( flop_0 D ) + USE SIGNAL ;
END NETS
END DESIGN
