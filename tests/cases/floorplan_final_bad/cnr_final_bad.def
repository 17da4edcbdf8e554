VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cnr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3660 BY 1 STEP 54 0 ;
ROW ROW_359 asap7sc7p5t 1080 98010 FS DO 3660 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_input.valid_reg SDFHx1_ASAP7_75t_L + PLACED ( 50000 50220 ) N ;
    - u_output.valid_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 150000 50220 ) N ;
    - u_input.buffer_a BUFx2_ASAP7_75t_SL + PLACED ( 80000 50220 ) N ;
    - u_input.buffer_b BUFx2_ASAP7_75t_SL + PLACED ( 90000 50220 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 100000 99800 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 100 50000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 60000 200 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 70000 99800 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_input.valid_reg CLK ) ( u_output.valid_reg CLK ) ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ( u_input.buffer_a A ) ;
    - valid_in ( u_input.buffer_a Y ) ( u_input.valid_reg D ) ;
    - valid_out ( u_input.valid_reg QN ) ( u_input.buffer_b A )
      + ROUTED M2 ( 50500 50300 ) ( 80500 * )
      NEW M8 ( 80500 50300 ) ( 80500 60000 ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_input.valid_reg SI ) ;
END NETS
END DESIGN
