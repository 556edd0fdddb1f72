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
