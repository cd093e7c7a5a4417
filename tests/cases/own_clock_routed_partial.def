VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN own_clock ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 3780 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 120 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_launch DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - u_capture DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 3240 ) N ;
    - u_inverter INVx1_ASAP7_75t_R + PLACED ( 3240 1620 ) N ;
    - u_delay0 BUFx2_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_delay1 BUFx2_ASAP7_75t_R + PLACED ( 2700 2430 ) FS ;
    - u_delay2 BUFx2_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - u_delay3 BUFx2_ASAP7_75t_R + PLACED ( 3780 2430 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1890 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 810 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 7560 3000 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( u_launch CLK ) ( u_delay0 A ) + USE CLOCK ;
    - delayed0 ( u_delay0 Y ) ( u_delay1 A ) + USE CLOCK ;
    - delayed1 ( u_delay1 Y ) ( u_delay2 A ) + USE CLOCK ;
    - delayed2 ( u_delay2 Y ) ( u_delay3 A ) + USE CLOCK ;
    - delayed3 ( u_delay3 Y ) ( u_capture CLK ) + USE CLOCK
      + ROUTED M1 ( 4023 2500 ) ( 4023 2600 ) ;
    - launch_q ( u_launch QN ) ( u_inverter A ) + USE SIGNAL ;
    - capture_d ( u_inverter Y ) ( u_capture D ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( u_launch D ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( u_capture QN ) + USE SIGNAL ;
END NETS
END DESIGN
