VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sdu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30024 29970 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 10800 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 11070 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 11340 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 11610 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 11880 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 12150 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 0 12420 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 12690 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 0 12960 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 0 13230 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 0 13500 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 0 13770 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 0 14040 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 0 14310 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 0 14580 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 0 14850 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 15120 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 0 15390 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 0 15660 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 15930 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 16200 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 0 16470 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 0 16740 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 0 17010 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 0 17280 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 0 17550 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 0 17820 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 0 18090 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 0 18360 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 0 18630 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 0 18900 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 0 19170 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 0 19440 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 0 19710 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 0 19980 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 0 20250 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 0 20520 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 0 20790 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 0 21060 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 0 21330 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 0 21600 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 0 21870 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 0 22140 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 0 22410 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 0 22680 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 0 22950 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 0 23220 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 0 23490 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 0 23760 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 0 24030 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 0 24300 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 0 24570 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 0 24840 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 0 25110 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 0 25380 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 0 25650 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 0 25920 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 0 26190 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 0 26460 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 0 26730 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 0 27000 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 0 27270 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 0 27540 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 0 27810 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 0 28080 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 0 28350 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 0 28620 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 0 28890 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 0 29160 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 0 29430 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 0 29700 N DO 556 BY 1 STEP 54 0 ;
COMPONENTS 148 ;
    - u_regs.u_macro fakeregfile_64x64 + FIXED ( 0 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 0 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 540 ) N ;
    - TAP_4 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 1080 ) N ;
    - TAP_6 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 1620 ) N ;
    - TAP_8 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 2160 ) N ;
    - TAP_10 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 2700 ) N ;
    - TAP_12 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 3240 ) N ;
    - TAP_14 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 3780 ) N ;
    - TAP_16 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 4320 ) N ;
    - TAP_18 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 4860 ) N ;
    - TAP_20 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 5400 ) N ;
    - TAP_22 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 5940 ) N ;
    - TAP_24 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 6480 ) N ;
    - TAP_26 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 7020 ) N ;
    - TAP_28 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 7560 ) N ;
    - TAP_30 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 8100 ) N ;
    - TAP_32 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 8640 ) N ;
    - TAP_34 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 9180 ) N ;
    - TAP_36 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 9720 ) N ;
    - TAP_38 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 10260 ) N ;
    - TAP_40 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 10800 ) N ;
    - TAP_42 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 11340 ) N ;
    - TAP_44 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 11880 ) N ;
    - TAP_46 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 12420 ) N ;
    - TAP_48 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 12960 ) N ;
    - TAP_50 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 13500 ) N ;
    - TAP_52 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 14040 ) N ;
    - TAP_54 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 14580 ) N ;
    - TAP_56 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 15120 ) N ;
    - TAP_58 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 15660 ) N ;
    - TAP_60 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 16200 ) N ;
    - TAP_62 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 16740 ) N ;
    - TAP_64 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 17280 ) N ;
    - TAP_66 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 17820 ) N ;
    - TAP_68 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 18360 ) N ;
    - TAP_70 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 18900 ) N ;
    - TAP_72 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 19440 ) N ;
    - TAP_74 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 19980 ) N ;
    - TAP_76 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 20520 ) N ;
    - TAP_78 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 21060 ) N ;
    - TAP_80 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 21600 ) N ;
    - TAP_82 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 22140 ) N ;
    - TAP_84 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 22680 ) N ;
    - TAP_86 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 23220 ) N ;
    - TAP_88 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 23760 ) N ;
    - TAP_90 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 24300 ) N ;
    - TAP_92 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 24840 ) N ;
    - TAP_94 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 25380 ) N ;
    - TAP_96 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 25920 ) N ;
    - TAP_98 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 26460 ) N ;
    - TAP_100 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 27000 ) N ;
    - TAP_102 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 27540 ) N ;
    - TAP_104 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 28080 ) N ;
    - TAP_106 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 28620 ) N ;
    - TAP_108 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 29160 ) N ;
    - TAP_110 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 29700 ) N ;
    - u_logic_0 INVx1_ASAP7_75t_R + PLACED ( 10044 540 ) N ;
    - u_logic_1 NAND2xp5_ASAP7_75t_R + PLACED ( 12744 540 ) N ;
    - u_logic_2 AND2x2_ASAP7_75t_R + PLACED ( 15444 540 ) N ;
    - u_logic_3 INVx1_ASAP7_75t_R + PLACED ( 18144 540 ) N ;
    - u_logic_4 NAND2xp5_ASAP7_75t_R + PLACED ( 20844 540 ) N ;
    - u_logic_5 AND2x2_ASAP7_75t_R + PLACED ( 23544 540 ) N ;
    - u_logic_6 INVx1_ASAP7_75t_R + PLACED ( 10044 810 ) FS ;
    - u_logic_7 NAND2xp5_ASAP7_75t_R + PLACED ( 12744 810 ) FS ;
    - u_logic_8 AND2x2_ASAP7_75t_R + PLACED ( 15444 810 ) FS ;
    - u_logic_9 INVx1_ASAP7_75t_R + PLACED ( 18144 810 ) FS ;
    - u_logic_10 NAND2xp5_ASAP7_75t_R + PLACED ( 20844 810 ) FS ;
    - u_logic_11 AND2x2_ASAP7_75t_R + PLACED ( 23544 810 ) FS ;
    - u_logic_12 INVx1_ASAP7_75t_R + PLACED ( 10044 1080 ) N ;
    - u_logic_13 NAND2xp5_ASAP7_75t_R + PLACED ( 12744 1080 ) N ;
    - u_logic_14 AND2x2_ASAP7_75t_R + PLACED ( 15444 1080 ) N ;
    - u_logic_15 INVx1_ASAP7_75t_R + PLACED ( 18144 1080 ) N ;
    - u_logic_16 NAND2xp5_ASAP7_75t_R + PLACED ( 20844 1080 ) N ;
    - u_logic_17 AND2x2_ASAP7_75t_R + PLACED ( 23544 1080 ) N ;
    - u_logic_18 INVx1_ASAP7_75t_R + PLACED ( 10044 1350 ) FS ;
    - u_logic_19 NAND2xp5_ASAP7_75t_R + PLACED ( 12744 1350 ) FS ;
    - u_logic_20 AND2x2_ASAP7_75t_R + PLACED ( 15444 1350 ) FS ;
    - u_logic_21 INVx1_ASAP7_75t_R + PLACED ( 18144 1350 ) FS ;
    - u_logic_22 NAND2xp5_ASAP7_75t_R + PLACED ( 20844 1350 ) FS ;
    - u_logic_23 AND2x2_ASAP7_75t_R + PLACED ( 23544 1350 ) FS ;
    - u_logic_24 INVx1_ASAP7_75t_R + PLACED ( 10044 1620 ) N ;
    - u_logic_25 NAND2xp5_ASAP7_75t_R + PLACED ( 12744 1620 ) N ;
    - u_logic_26 AND2x2_ASAP7_75t_R + PLACED ( 15444 1620 ) N ;
    - u_logic_27 INVx1_ASAP7_75t_R + PLACED ( 18144 1620 ) N ;
    - u_logic_28 NAND2xp5_ASAP7_75t_R + PLACED ( 20844 1620 ) N ;
    - u_logic_29 AND2x2_ASAP7_75t_R + PLACED ( 23544 1620 ) N ;
    - u_logic_30 INVx1_ASAP7_75t_R + PLACED ( 10044 1890 ) FS ;
    - u_logic_31 NAND2xp5_ASAP7_75t_R + PLACED ( 12744 1890 ) FS ;
    - u_logic_32 AND2x2_ASAP7_75t_R + PLACED ( 15444 1890 ) FS ;
    - u_logic_33 INVx1_ASAP7_75t_R + PLACED ( 18144 1890 ) FS ;
    - u_logic_34 NAND2xp5_ASAP7_75t_R + PLACED ( 20844 1890 ) FS ;
    - u_logic_35 AND2x2_ASAP7_75t_R + PLACED ( 23544 1890 ) FS ;
    - u_logic_36 INVx1_ASAP7_75t_R + PLACED ( 10044 2160 ) N ;
    - u_logic_37 NAND2xp5_ASAP7_75t_R + PLACED ( 12744 2160 ) N ;
    - u_logic_38 AND2x2_ASAP7_75t_R + PLACED ( 15444 2160 ) N ;
    - u_logic_39 INVx1_ASAP7_75t_R + PLACED ( 18144 2160 ) N ;
    - u_logic_40 NAND2xp5_ASAP7_75t_R + PLACED ( 20844 2160 ) N ;
    - u_logic_41 AND2x2_ASAP7_75t_R + PLACED ( 23544 2160 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 10044 16200 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 12744 16200 ) N ;
    - u_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 15444 16200 ) N ;
    - u_flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 18144 16200 ) N ;
    - u_flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 20844 16200 ) N ;
    - u_flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 23544 16200 ) N ;
    - u_fast_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 13500 28350 ) FS ;
    - u_fast_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 14580 28350 ) FS ;
    - u_fast_2 NAND2xp5_ASAP7_75t_SL + PLACED ( 15660 28350 ) FS ;
    - u_fast_3 NAND2xp5_ASAP7_75t_SL + PLACED ( 16740 28350 ) FS ;
    - FILLER_0 DECAPx4_ASAP7_75t_R + PLACED ( 25002 5400 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + PLACED ( 25542 5400 ) N ;
    - FILLER_2 DECAPx4_ASAP7_75t_R + PLACED ( 26082 5400 ) N ;
    - FILLER_3 FILLERxp5_ASAP7_75t_R + PLACED ( 26622 5400 ) N ;
    - FILLER_4 DECAPx4_ASAP7_75t_R + PLACED ( 27162 5400 ) N ;
    - spare_r000_dff_0 SDFHx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 17928 6480 ) N ;
    - spare_r000_xor2_0 XOR2x2_ASAP7_75t_R + SOURCE DIST + PLACED ( 19278 6480 ) N ;
    - spare_r000_aoi22_0 AOI22x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 19872 6480 ) N ;
    - spare_r000_oai22_0 OAI22x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 20412 6480 ) N ;
    - spare_r000_buf_0 BUFx4f_ASAP7_75t_R + SOURCE DIST + PLACED ( 17928 6750 ) FS ;
    - spare_r000_buf_1 BUFx4f_ASAP7_75t_R + SOURCE DIST + PLACED ( 18360 6750 ) FS ;
    - spare_r000_nand2_0 NAND2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 18792 6750 ) FS ;
    - spare_r000_nand2_1 NAND2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 19116 6750 ) FS ;
    - spare_r000_nor2_0 NOR2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 19440 6750 ) FS ;
    - spare_r000_nor2_1 NOR2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 19764 6750 ) FS ;
    - spare_r000_inv_0 INVx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 20088 6750 ) FS ;
    - spare_r000_inv_1 INVx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 20304 6750 ) FS ;
    - spare_r001_dff_0 SDFHx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 20520 19440 ) N ;
    - spare_r001_xor2_0 XOR2x2_ASAP7_75t_R + SOURCE DIST + PLACED ( 21870 19440 ) N ;
    - spare_r001_aoi22_0 AOI22x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 22464 19440 ) N ;
    - spare_r001_oai22_0 OAI22x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 23004 19440 ) N ;
    - spare_r001_buf_0 BUFx4f_ASAP7_75t_R + SOURCE DIST + PLACED ( 20520 19710 ) FS ;
    - spare_r001_buf_1 BUFx4f_ASAP7_75t_R + SOURCE DIST + PLACED ( 20952 19710 ) FS ;
    - spare_r001_nand2_0 NAND2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 21384 19710 ) FS ;
    - spare_r001_nand2_1 NAND2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 21708 19710 ) FS ;
    - spare_r001_nor2_0 NOR2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 22032 19710 ) FS ;
    - spare_r001_nor2_1 NOR2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 22356 19710 ) FS ;
    - spare_r001_inv_0 INVx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 22680 19710 ) FS ;
    - spare_r001_inv_1 INVx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 22896 19710 ) FS ;
    - spare_tie_r001 TIELOx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 23112 19710 ) FS ;
    - spare_d000_dff_0 SDFHx1_ASAP7_75t_SL + SOURCE DIST + PLACED ( 13500 28620 ) N ;
    - spare_d000_xor2_0 XOR2x2_ASAP7_75t_SL + SOURCE DIST + PLACED ( 14850 28620 ) N ;
    - spare_d000_aoi22_0 AOI22x1_ASAP7_75t_SL + SOURCE DIST + PLACED ( 15444 28620 ) N ;
    - spare_d000_oai22_0 OAI22x1_ASAP7_75t_SL + SOURCE DIST + PLACED ( 15984 28620 ) N ;
    - spare_d000_buf_0 BUFx4f_ASAP7_75t_SL + SOURCE DIST + PLACED ( 16524 28620 ) N ;
    - spare_d000_nand2_0 NAND2x1_ASAP7_75t_SL + SOURCE DIST + PLACED ( 16956 28620 ) N ;
    - spare_d000_nor2_0 NOR2x1_ASAP7_75t_SL + SOURCE DIST + PLACED ( 17280 28620 ) N ;
    - spare_d000_inv_0 INVx2_ASAP7_75t_SL + SOURCE DIST + PLACED ( 17604 28620 ) N ;
    - spare_tie_d000 TIELOx1_ASAP7_75t_SL + SOURCE DIST + PLACED ( 17820 28620 ) N ;
END COMPONENTS
NETS 5 ;
    - spare_low_r000 ( spare_r000_dff_0 CLK ) ( spare_r000_dff_0 D ) ( spare_r000_dff_0 SE ) ( spare_r000_dff_0 SI ) ( spare_r000_xor2_0 A ) ( spare_r000_xor2_0 B ) ( spare_r000_aoi22_0 A1 ) ( spare_r000_aoi22_0 A2 ) ( spare_r000_aoi22_0 B1 ) ( spare_r000_aoi22_0 B2 ) ( spare_r000_oai22_0 A1 ) ( spare_r000_oai22_0 A2 ) ( spare_r000_oai22_0 B1 ) ( spare_r000_oai22_0 B2 ) ( spare_r000_buf_0 A ) ( spare_r000_buf_1 A ) ( spare_r000_nand2_0 A ) ( spare_r000_nand2_0 B ) ( spare_r000_nand2_1 A ) ( spare_r000_nand2_1 B ) ( spare_r000_nor2_0 A ) ( spare_r000_nor2_0 B ) ( spare_r000_nor2_1 A ) ( spare_r000_nor2_1 B ) ( spare_r000_inv_0 A ) ( spare_r000_inv_1 A ) + USE SIGNAL ;
    - spare_low_r001 ( spare_tie_r001 L ) ( spare_r001_dff_0 CLK ) ( spare_r001_dff_0 D ) ( spare_r001_dff_0 SE ) ( spare_r001_dff_0 SI ) ( spare_r001_xor2_0 A ) ( spare_r001_xor2_0 B ) ( spare_r001_aoi22_0 A1 ) ( spare_r001_aoi22_0 A2 ) ( spare_r001_aoi22_0 B1 ) ( spare_r001_aoi22_0 B2 ) ( spare_r001_oai22_0 A1 ) ( spare_r001_oai22_0 A2 ) ( spare_r001_oai22_0 B1 ) ( spare_r001_oai22_0 B2 ) ( spare_r001_buf_0 A ) ( spare_r001_buf_1 A ) ( spare_r001_nand2_0 A ) ( spare_r001_nand2_0 B ) ( spare_r001_nand2_1 A ) ( spare_r001_nand2_1 B ) ( spare_r001_nor2_0 A ) ( spare_r001_nor2_0 B ) ( spare_r001_nor2_1 A ) ( spare_r001_nor2_1 B ) ( spare_r001_inv_0 A ) ( spare_r001_inv_1 A ) + USE SIGNAL ;
    - spare_low_d000 ( spare_tie_d000 L ) ( spare_d000_dff_0 CLK ) ( spare_d000_dff_0 D ) ( spare_d000_dff_0 SE ) ( spare_d000_dff_0 SI ) ( spare_d000_xor2_0 A ) ( spare_d000_xor2_0 B ) ( spare_d000_aoi22_0 A1 ) ( spare_d000_aoi22_0 A2 ) ( spare_d000_aoi22_0 B1 ) ( spare_d000_aoi22_0 B2 ) ( spare_d000_oai22_0 A1 ) ( spare_d000_oai22_0 A2 ) ( spare_d000_oai22_0 B1 ) ( spare_d000_oai22_0 B2 ) ( spare_d000_buf_0 A ) ( spare_d000_nand2_0 A ) ( spare_d000_nand2_0 B ) ( spare_d000_nor2_0 A ) ( spare_d000_nor2_0 B ) ( spare_d000_inv_0 A ) + USE SIGNAL ;
    - u_logic.n0 ( u_logic_0 Y ) ( u_logic_1 A ) + USE SIGNAL
      + ROUTED M2 ( 10100 675 ) ( 12800 * )
      NEW M3 ( 12800 675 ) ( * 945 ) ;
    - u_fast.n0 ( u_fast_0 Y ) ( u_fast_1 A ) ( u_fast_2 A ) + USE SIGNAL ;
END NETS
END DESIGN
