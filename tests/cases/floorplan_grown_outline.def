# Floorplan check case: everything holds except the die, which has grown past the outline fixed at freeze
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skiathos_ssa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60048 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 15120 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 15390 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 15660 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 33 ;
    - u_macro fakeregfile_128x64 + FIXED ( 20000 2000 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 1080 15120 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 1620 15120 ) N ;
    - buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 2160 15120 ) N ;
    - buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 2700 15120 ) N ;
    - buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 3240 15120 ) N ;
    - buffer_5 BUFx2_ASAP7_75t_R + PLACED ( 3780 15120 ) N ;
    - buffer_6 BUFx2_ASAP7_75t_R + PLACED ( 4320 15120 ) N ;
    - buffer_7 BUFx2_ASAP7_75t_R + PLACED ( 4860 15120 ) N ;
    - buffer_8 BUFx2_ASAP7_75t_R + PLACED ( 5400 15120 ) N ;
    - buffer_9 BUFx2_ASAP7_75t_R + PLACED ( 5940 15120 ) N ;
    - buffer_10 BUFx2_ASAP7_75t_R + PLACED ( 6480 15120 ) N ;
    - buffer_11 BUFx2_ASAP7_75t_R + PLACED ( 1080 15390 ) N ;
    - buffer_12 BUFx2_ASAP7_75t_R + PLACED ( 1620 15390 ) N ;
    - buffer_13 BUFx2_ASAP7_75t_R + PLACED ( 2160 15390 ) N ;
    - buffer_14 BUFx2_ASAP7_75t_R + PLACED ( 2700 15390 ) N ;
    - buffer_15 BUFx2_ASAP7_75t_R + PLACED ( 3240 15390 ) N ;
    - buffer_16 BUFx2_ASAP7_75t_R + PLACED ( 3780 15390 ) N ;
    - buffer_17 BUFx2_ASAP7_75t_R + PLACED ( 4320 15390 ) N ;
    - buffer_18 BUFx2_ASAP7_75t_R + PLACED ( 4860 15390 ) N ;
    - buffer_19 BUFx2_ASAP7_75t_R + PLACED ( 5400 15390 ) N ;
    - buffer_20 BUFx2_ASAP7_75t_R + PLACED ( 5940 15390 ) N ;
    - buffer_21 BUFx2_ASAP7_75t_R + PLACED ( 6480 15390 ) N ;
    - buffer_22 BUFx2_ASAP7_75t_R + PLACED ( 1080 15660 ) N ;
    - buffer_23 BUFx2_ASAP7_75t_R + PLACED ( 1620 15660 ) N ;
    - buffer_24 BUFx2_ASAP7_75t_R + PLACED ( 2160 15660 ) N ;
    - buffer_25 BUFx2_ASAP7_75t_R + PLACED ( 2700 15660 ) N ;
    - buffer_26 BUFx2_ASAP7_75t_R + PLACED ( 3240 15660 ) N ;
    - buffer_27 BUFx2_ASAP7_75t_R + PLACED ( 3780 15660 ) N ;
    - buffer_28 BUFx2_ASAP7_75t_R + PLACED ( 4320 15660 ) N ;
    - buffer_29 BUFx2_ASAP7_75t_R + PLACED ( 4860 15660 ) N ;
    - buffer_30 BUFx2_ASAP7_75t_R + PLACED ( 5400 15660 ) N ;
    - buffer_31 BUFx2_ASAP7_75t_R + PLACED ( 5940 15660 ) N ;
END COMPONENTS
PINS 6 ;
    - s_axis_shot_tvalid + NET s_axis_shot_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 100 19980 ) N ;
    - m_axis_tile_tvalid + NET m_axis_tile_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M6 ( -100 -16 ) ( 100 16 ) + PLACED ( 39900 30000 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 5004 100 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -100 ) ( 16 100 ) + PLACED ( 10000 100 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 20004 100 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -100 ) ( 16 100 ) + PLACED ( 20400 100 ) N ;
END PINS
BLOCKAGES 12 ;
    - LAYER M1 RECT ( 40000 20000 ) ( 60048 40000 ) ;
    - LAYER M2 RECT ( 40000 20000 ) ( 60048 40000 ) ;
    - LAYER M3 RECT ( 40000 20000 ) ( 60048 40000 ) ;
    - LAYER M4 RECT ( 40000 20000 ) ( 60048 40000 ) ;
    - LAYER M5 RECT ( 40000 20000 ) ( 60048 40000 ) ;
    - LAYER M6 RECT ( 40000 20000 ) ( 60048 40000 ) ;
    - LAYER M7 RECT ( 40000 20000 ) ( 60048 40000 ) ;
    - LAYER M8 RECT ( 40000 20000 ) ( 60048 40000 ) ;
    - LAYER M9 RECT ( 40000 20000 ) ( 60048 40000 ) ;
    - LAYER Pad RECT ( 40000 20000 ) ( 60048 40000 ) ;
    - PLACEMENT RECT ( 40000 20000 ) ( 60048 40000 ) ;
    - PLACEMENT RECT ( 17840 0 ) ( 30520 37760 ) ;
END BLOCKAGES
END DESIGN
