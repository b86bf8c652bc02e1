VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gwd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5940 ) ;
ROW ROW_0 asap7sc7p5t 2700 2700 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2700 2970 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 2700 ) N ;
    - u_reg_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 2700 ) N ;
    - u_reg_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 2700 ) N ;
    - u_reg_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 5940 2700 ) N ;
    - u_reg_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 2970 ) FS ;
    - u_reg_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 2970 ) FS ;
    - u_reg_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 2970 ) FS ;
    - u_reg_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 5940 2970 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 7020 2700 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 7020 2970 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 7128 2700 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 7128 2970 ) FS ;
END COMPONENTS
END DESIGN
