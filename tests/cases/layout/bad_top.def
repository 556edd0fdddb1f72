VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ure_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000000 2000000 ) ;

ROW ROW_0 CoreSite 1100160 3780 N DO 6000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 1100160 7560 FS DO 6000 BY 1 STEP 480 0 ;

COMPONENTS 9 ;
- u_partition_0 ure_partition + FIXED ( 10080 1330000 ) N ;
- u_partition_1 ure_partition + FIXED ( 10080 890000 ) N ;
- u_partition_2 ure_partition + FIXED ( 10080 450000 ) N ;
- u_partition_3 ure_partition + FIXED ( 10080 10000 ) N ;
- hold1 sg13g2_dlygate4sd3_1 + PLACED ( 1200000 3780 ) N ;
- hold2 sg13g2_buf_1 + PLACED ( 1210080 3780 ) N ;
- delay_spare sg13g2_dlygate4sd1_1
      + PLACED ( 1220160 3780 ) N ;
- _100_ sg13g2_nand2_1 + PLACED ( 1230240 7560 ) FS ;
- _101_ sg13g2_inv_1 + PLACED ( 1240320 7560 ) FS ;
END COMPONENTS

END DESIGN
