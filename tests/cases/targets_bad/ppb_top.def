VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ppb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300024 375030 ) ;

ROW ROW_0 asap7sc7p5t 0 310500 N DO 5555 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 310770 FS DO 5555 BY 1 STEP 54 0 ;

COMPONENTS 9 ;
  - u_slice0 ppb_slice + PLACED ( 1000 166000 ) N ;
  - u_slice1 ppb_slice + PLACED ( 155000 166000 ) N ;
  - u_slice2 ppb_slice + PLACED ( 1000 12000 ) N ;
  - u_slice3 ppb_slice + PLACED ( 157000 12000 ) N ;
  - u_buf1 BUFx2_ASAP7_75t_SL + PLACED ( 10000 320000 ) N ;
  - u_inv1 INVx1_ASAP7_75t_R + PLACED ( 20000 320000 ) N ;
  - u_ko_buf BUFx2_ASAP7_75t_SL + PLACED ( 280000 360000 ) N ;
  - u_out INVx1_ASAP7_75t_R + PLACED ( 250000 320000 ) N ;
  - u_in INVx1_ASAP7_75t_R + PLACED ( 5000 330000 ) N ;
END COMPONENTS

PINS 3 ;
  - clk + NET clk + DIRECTION INPUT + USE CLOCK
    + LAYER M5 ( -12 0 ) ( 12 400 ) + PLACED ( 150000 375030 ) S ;
  - prs_valid + NET prs_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -12 0 ) ( 12 400 ) + PLACED ( 0 330000 ) E ;
  - tmd_valid + NET tmd_valid + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( -12 0 ) ( 12 400 ) + PLACED ( 300024 372000 ) W ;
END PINS

SPECIALNETS 2 ;
  - VDD ( * VDD )
    + ROUTED M2 200 + SHAPE STRIPE ( 260000 345000 ) ( 299000 345000 ) 
    + USE POWER ;
  - VSS ( * VSS )
    + ROUTED M8 800 + SHAPE STRIPE ( 280000 300000 ) ( 280000 375000 )
    + USE GROUND ;
END SPECIALNETS

NETS 5 ;
  - clk ( PIN clk ) ( u_slice0 clk ) ( u_slice1 clk ) ( u_slice2 clk ) ( u_slice3 clk ) + USE CLOCK ;
  - prs_valid ( PIN prs_valid ) ( u_in A ) + USE SIGNAL ;
  - n_in ( u_in Y ) ( u_buf1 A ) + USE SIGNAL ;
  - n_ko ( u_buf1 Y ) ( u_ko_buf A )
    + ROUTED M3 ( 270000 350000 ) ( 290000 350000 ) + USE SIGNAL ;
  - tmd_valid ( u_ko_buf Y ) ( PIN tmd_valid ) + USE SIGNAL ;
END NETS

END DESIGN
