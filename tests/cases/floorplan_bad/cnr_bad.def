VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cnr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 100000 ) ;
COMPONENTS 6 ;
    - u_delay.u_luma_delay_a.u_macro fakeram7_256x256 + FIXED ( 1080 1080 ) N ;
    - u_delay.u_luma_delay_b.u_macro fakeram7_256x256 + FIXED ( 36000 1080 ) FN ;
    - u_delay.u_chroma_buffer.u_macro fakeram7_256x256 + FIXED ( 70000 1080 ) FN ;
    - u_window.u_coarse_window.u_macro fakeram_256x128 + FIXED ( 150000 1080 ) FN ;
    - u_window.u_level0_window.u_macro fakeram_256x128 + FIXED ( 120000 1080 ) N ;
    - u_coarse_store.u_coarse_rows.u_macro fakeram_256x128 + FIXED ( 200000 10000 ) E ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 40000 99800 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 150000 99800 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 299900 50000 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M8 ( -20 0 ) ( 20 200 ) + PLACED ( 160000 99800 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ;
    - m_axis_tvalid ( PIN m_axis_tvalid ) ;
    - ring_clk ( PIN ring_clk ) ;
END NETS
END DESIGN
