VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gwd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - u_launch DFFHQNx1_ASAP7_75t_R + PLACED ( 2052 5130 ) N ;
    - u_capture DFFHQNx1_ASAP7_75t_R + PLACED ( 17010 5130 ) N ;
    - u_hold_launch DFFHQNx1_ASAP7_75t_R + PLACED ( 2052 10260 ) N ;
    - u_delay BUFx2_ASAP7_75t_R + PLACED ( 3510 10260 ) N ;
    - u_hold_capture DFFHQNx1_ASAP7_75t_R + PLACED ( 4050 10260 ) N ;
END COMPONENTS
PINS 1 ;
    - gpu_clk + NET gpu_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 48 )
      + PLACED ( 0 7536 ) E ;
END PINS
NETS 4 ;
    - gpu_clk ( PIN gpu_clk ) ( u_launch CLK ) ( u_capture CLK ) ( u_hold_launch CLK ) ( u_delay A ) + USE CLOCK ;
    - late_clk ( u_delay Y ) ( u_hold_capture CLK ) + USE CLOCK ;
    - long_wire ( u_launch QN ) ( u_capture D ) + USE SIGNAL ;
    - short_wire ( u_hold_launch QN ) ( u_hold_capture D ) + USE SIGNAL ;
END NETS
END DESIGN
