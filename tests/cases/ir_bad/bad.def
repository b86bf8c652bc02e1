VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gwd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 113400 5670 ) ;
ROW ROW_0 asap7sc7p5t 2700 2700 N DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_load_0 BUFx16f_ASAP7_75t_R + PLACED ( 102168 2700 ) N ;
    - u_load_1 BUFx16f_ASAP7_75t_R + PLACED ( 103356 2700 ) N ;
    - u_load_2 BUFx16f_ASAP7_75t_R + PLACED ( 104544 2700 ) N ;
    - u_load_3 BUFx16f_ASAP7_75t_R + PLACED ( 105732 2700 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2700 2970 ) ( 110700 2970 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2700 2700 ) ( 110700 2700 ) ;
END SPECIALNETS
NETS 1 ;
    - chain ( u_load_0 Y ) ( u_load_1 A ) + USE SIGNAL ;
END NETS
END DESIGN
