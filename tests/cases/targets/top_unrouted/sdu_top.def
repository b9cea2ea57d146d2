VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sdu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 200000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
TRACKS X 16 DO 1562 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 3125 STEP 64 LAYER M6 ;
COMPONENTS 11 ;
    - u_tracker sdu_tracker + FIXED ( 10000 170000 ) N ;
    - u_slice0 sdu_slice + FIXED ( 10000 130000 ) N ;
    - u_slice1 sdu_slice + FIXED ( 10000 90000 ) N ;
    - u_slice2 sdu_slice + FIXED ( 10000 50000 ) N ;
    - u_slice3 sdu_slice + FIXED ( 10000 10000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - u_steer.buf BUFx2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_steer.inv INVx1_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_steer.hold\[0\] BUFx2_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - u_steer.hold\[1\] BUFx2_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - u_steer.hold\[2\] BUFx2_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 100000 ) N ;
    - cmt_valid + NET cmt_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 120000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 80000 ) N ;
    - bank0_valid + NET bank0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 99958 145012 ) N ;
    - l2_req_valid + NET l2_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50012 199958 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 20000 0 ) ( 20000 200000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 30000 ) ( 100000 30000 )
      NEW M7 544 + SHAPE STRIPE ( 5000 0 ) ( 5000 200000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 60000 0 ) ( 60000 200000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 60000 ) ( 100000 60000 )
      NEW M7 544 + SHAPE STRIPE ( 7000 0 ) ( 7000 200000 ) ;
END SPECIALNETS
NETS 2 ;
    - bank0_valid ( PIN bank0_valid ) ( u_slice0 bank_valid ) + USE SIGNAL ;
    - l2_req_valid ( PIN l2_req_valid ) ( u_tracker l2_req_valid ) + USE SIGNAL ;
END NETS
END DESIGN
