VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN own_eco_modes ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 4320 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_launch SDFHx1_ASAP7_75t_L + PLACED ( 540 540 ) N ;
    - u_chain0 BUFx2_ASAP7_75t_L + PLACED ( 1620 540 ) N ;
    - u_chain1 BUFx2_ASAP7_75t_L + PLACED ( 2430 540 ) N ;
    - u_chain2 BUFx2_ASAP7_75t_L + PLACED ( 3240 540 ) N ;
    - u_chain3 BUFx2_ASAP7_75t_L + PLACED ( 4050 540 ) N ;
    - u_chain4 BUFx2_ASAP7_75t_L + PLACED ( 4860 540 ) N ;
    - u_chain5 BUFx2_ASAP7_75t_L + PLACED ( 5670 540 ) N ;
    - u_capture SDFHx1_ASAP7_75t_L + PLACED ( 540 810 ) FS ;
    - u_hold BUFx2_ASAP7_75t_R + PLACED ( 2700 810 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 675 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 945 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1215 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1485 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 6480 675 ) N ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( u_launch CLK ) ( u_capture CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_launch SE ) ( u_capture SE ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( u_launch D ) ( u_launch SI ) + USE SIGNAL ;
    - launch_q ( u_launch QN ) ( u_chain0 A ) + USE SIGNAL ;
    - chain0 ( u_chain0 Y ) ( u_chain1 A ) + USE SIGNAL ;
    - chain1 ( u_chain1 Y ) ( u_chain2 A ) + USE SIGNAL ;
    - chain2 ( u_chain2 Y ) ( u_chain3 A ) + USE SIGNAL ;
    - chain3 ( u_chain3 Y ) ( u_chain4 A ) + USE SIGNAL ;
    - chain4 ( u_chain4 Y ) ( u_chain5 A ) + USE SIGNAL ;
    - capture_d ( u_chain5 Y ) ( u_capture D ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_hold A ) + USE SIGNAL ;
    - capture_si ( u_hold Y ) ( u_capture SI ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( u_capture QN ) + USE SIGNAL ;
END NETS
END DESIGN
