VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ppb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 144000 144000 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 2666 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 143730 FS DO 2666 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
  - u_a BUFx2_ASAP7_75t_SL + PLACED ( 10000 0 ) N ;
  - u_b BUFx2_ASAP7_75t_SL + PLACED ( 20000 0 ) N ;
  - u_c INVx1_ASAP7_75t_R + PLACED ( 30000 0 ) N ;
  - u_d INVx1_ASAP7_75t_L + PLACED ( 40000 0 ) N ;
END COMPONENTS

NETS 1 ;
  - n_ab ( u_a Y ) ( u_b A ) + USE SIGNAL ;
END NETS

END DESIGN
