VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gwd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - u_launch DFFHQNx1_ASAP7_75t_R + PLACED ( 2052 5130 ) N ;
    - u_capture DFFHQNx1_ASAP7_75t_R + PLACED ( 17010 5130 ) N ;
END COMPONENTS
PINS 2 ;
    - gpu_clk + NET gpu_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 48 )
      + PLACED ( 0 7536 ) E ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 48 )
      + PLACED ( 0 9000 ) E ;
END PINS
NETS 3 ;
    - gpu_clk ( PIN gpu_clk ) ( u_launch CLK ) ( u_capture CLK ) + USE CLOCK ;
    - data_in ( PIN data_in ) ( u_launch D ) + USE SIGNAL ;
    - link ( u_launch QN ) ( u_capture D ) + USE SIGNAL ;
END NETS
END DESIGN
