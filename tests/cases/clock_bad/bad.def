VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gwd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - u_root BUFx4_ASAP7_75t_R + PLACED ( 5022 5130 ) N ;
    - u_near DFFHQNx1_ASAP7_75t_R + PLACED ( 6048 5130 ) N ;
    - u_mid DFFHQNx1_ASAP7_75t_R + PLACED ( 8046 5130 ) N ;
    - u_far DFFHQNx1_ASAP7_75t_R + PLACED ( 15012 15120 ) N ;
END COMPONENTS
PINS 1 ;
    - gpu_clk + NET gpu_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 48 )
      + PLACED ( 0 5136 ) E ;
END PINS
NETS 2 ;
    - gpu_clk ( PIN gpu_clk ) ( u_root A ) + USE CLOCK ;
    - clk_leaf ( u_root Y ) ( u_near CLK ) ( u_mid CLK ) ( u_far CLK ) + USE CLOCK ;
END NETS
END DESIGN
