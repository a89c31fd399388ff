# Two flops on clk, one behind a single buffer and one behind eight
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lovell_toe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 N DO 500 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - fast_buffer BUFx2_ASAP7_75t_R + PLACED ( 5000 5400 ) N ;
    - slow_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 5000 10800 ) N ;
    - slow_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 6000 10800 ) N ;
    - slow_buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 7000 10800 ) N ;
    - slow_buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 8000 10800 ) N ;
    - slow_buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 9000 10800 ) N ;
    - slow_buffer_5 BUFx2_ASAP7_75t_R + PLACED ( 10000 10800 ) N ;
    - slow_buffer_6 BUFx2_ASAP7_75t_R + PLACED ( 11000 10800 ) N ;
    - slow_buffer_7 BUFx2_ASAP7_75t_R + PLACED ( 12000 10800 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 5400 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 10800 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -36 0 ) ( 36 72 )
      + PLACED ( 0 10000 ) N ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -36 0 ) ( 36 72 )
      + PLACED ( 0 12000 ) N ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( fast_buffer A ) ( slow_buffer_0 A ) ;
    - fast_clk ( fast_buffer Y ) ( flop_0 CLK ) ;
    - slow_clk_0 ( slow_buffer_0 Y ) ( slow_buffer_1 A ) ;
    - slow_clk_1 ( slow_buffer_1 Y ) ( slow_buffer_2 A ) ;
    - slow_clk_2 ( slow_buffer_2 Y ) ( slow_buffer_3 A ) ;
    - slow_clk_3 ( slow_buffer_3 Y ) ( slow_buffer_4 A ) ;
    - slow_clk_4 ( slow_buffer_4 Y ) ( slow_buffer_5 A ) ;
    - slow_clk_5 ( slow_buffer_5 Y ) ( slow_buffer_6 A ) ;
    - slow_clk_6 ( slow_buffer_6 Y ) ( slow_buffer_7 A ) ;
    - slow_clk_7 ( slow_buffer_7 Y ) ( flop_1 CLK ) ;
    - data ( PIN data ) ( flop_0 D ) ( flop_1 D ) ;
    - q_0 ( flop_0 QN ) ;
    - q_1 ( flop_1 QN ) ;
END NETS
END DESIGN
