VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gwd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_1 asap7sc7p5t 2700 2700 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - g_bank\[0\].u_bank.u_pos_lo.u_mem fakeram_256x64 + FIXED ( 10800 9984 ) N ;
    - g_bank\[0\].u_bank.u_pos_hi.u_mem fakeram_256x64 + FIXED ( 37800 9984 ) N ;
    - buffer_in_halo BUFx2_ASAP7_75t_L + PLACED ( 27540 20250 ) N ;
END COMPONENTS
PINS 2 ;
    - disp0_valid + NET disp0_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 48 )
      + PLACED ( 100000 60012 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M9 ( -200 -40000 ) ( 200 40000 )
      + FIXED ( 50000 50000 ) N ;
END PINS
NETS 1 ;
    - disp0_valid ( PIN disp0_valid ) ( buffer_in_halo Y ) + USE SIGNAL ;
END NETS
END DESIGN
