VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sdu_tracker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2700 6480 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 50 BY 1 STEP 54 0 ;
TRACKS X 60 DO 56 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 101 STEP 64 LAYER M6 ;
TRACKS X 12 DO 56 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 135 STEP 48 LAYER M5 ;
VIAS 1 ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 19 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) FS ;
    - u_zero.nand NAND2xp33_ASAP7_75t_SL + PLACED ( 108 0 ) N ;
    - u_zero.inv INVx1_ASAP7_75t_SL + PLACED ( 324 0 ) N ;
    - u_count.buf BUFx2_ASAP7_75t_R + PLACED ( 486 0 ) N ;
    - FILLER_0_14 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 756 0 ) N ;
    - FILLER_0_15 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 810 0 ) N ;
    - u_count.count_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 0 1620 ) N ;
    - u_count.count_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 1350 1620 ) N ;
    - u_count.count_q\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 0 1890 ) FS ;
    - u_count.count_q\[3\] SDFHx1_ASAP7_75t_R + PLACED ( 1350 1890 ) FS ;
    - u_count.count_q\[4\] SDFHx1_ASAP7_75t_R + PLACED ( 0 2160 ) N ;
    - u_count.count_q\[5\] SDFHx1_ASAP7_75t_R + PLACED ( 1350 2160 ) N ;
    - u_count.count_q\[6\] SDFHx1_ASAP7_75t_R + PLACED ( 0 2430 ) FS ;
    - u_count.count_q\[7\] SDFHx1_ASAP7_75t_R + PLACED ( 1350 2430 ) FS ;
    - u_count.count_q\[8\] SDFHx1_ASAP7_75t_R + PLACED ( 0 2700 ) N ;
    - u_count.count_q\[9\] SDFHx1_ASAP7_75t_R + PLACED ( 1350 2700 ) N ;
    - u_count.count_q\[10\] SDFHx1_ASAP7_75t_R + PLACED ( 0 2970 ) FS ;
    - u_count.count_q\[11\] SDFHx1_ASAP7_75t_R + PLACED ( 1350 2970 ) FS ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -1350 -144 ) ( 1350 144 )
        + FIXED ( 1350 984 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -1350 -144 ) ( 1350 144 )
        + FIXED ( 1350 4500 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 3240 ) N ;
    - l2_req_valid\[0\] + NET l2_req_valid\[0\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1000 6438 ) N ;
    - released\[0\] + NET released\[0\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1500 42 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M6 RECT ( 0 1408 ) ( 2700 3584 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 984 ) ( 2700 984 )
      NEW M5 120 + SHAPE STRIPE ( 1000 247 ) ( 1000 6233 )
      NEW M5 0 + SHAPE STRIPE ( 1000 984 ) via5_6_120_288_1_2_58_322
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 2700 0 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 0 4500 ) ( 2700 4500 )
      NEW M5 120 + SHAPE STRIPE ( 1800 247 ) ( 1800 6233 )
      NEW M5 0 + SHAPE STRIPE ( 1800 4500 ) via5_6_120_288_1_2_58_322
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 2700 270 ) ;
END SPECIALNETS
NETS 2 ;
    - count_next ( u_count.count_q\[0\] QN ) ( u_zero.nand A ) + USE SIGNAL
      + ROUTED M2 ( 200 1755 ) ( 600 * )
      NEW M5 ( 600 3000 ) VIA56
      NEW M6 ( 600 3000 ) ( 2200 * )
      NEW M5 ( 2200 3000 ) VIA56
      NEW M5 ( 2200 3000 ) ( * 1755 ) ;
    - released_q ( u_zero.inv Y ) ( PIN released\[0\] ) + USE SIGNAL
      + ROUTED M3 ( 1500 100 ) ( * 400 )
      NEW M2 ( 1500 100 ) VIA23 ;
END NETS
END DESIGN
