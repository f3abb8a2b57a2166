VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 28080 3780 ) ;

ROW ROW_0 asap7sc7p5t 540 540 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 500 BY 1 STEP 54 0 ;

COMPONENTS 5 ;
- tap TAPCELL_ASAP7_75t_R + PLACED ( 540 540 ) N ;
- logic INVx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
- fast_0 INVx1_ASAP7_75t_SL + PLACED ( 1620 540 ) N ;
- hold_0 BUFx2_ASAP7_75t_SL + PLACED ( 2160 540 ) N ;
- hold_1 BUFx2_ASAP7_75t_SL + PLACED ( 2700 540 ) N ;
END COMPONENTS

END DESIGN
