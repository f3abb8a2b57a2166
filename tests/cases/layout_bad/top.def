VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;

ROW ROW_0 asap7sc7p5t 540 540 N DO 3000 BY 1 STEP 54 0 ;

COMPONENTS 5 ;
- u_engine0 case_block + FIXED ( 10000 10000 ) N ;
- u_engine1 case_block + FIXED ( 80000 10000 ) FN ;
- u_engine2 case_block + FIXED ( 10000 60000 ) N ;
- station INVx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
- hold_top BUFx2_ASAP7_75t_SL + PLACED ( 1080 540 ) N ;
END COMPONENTS

END DESIGN
