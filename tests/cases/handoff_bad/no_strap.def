VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gwd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 400 + SHAPE STRIPE ( 2000 0 ) ( 2000 10000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 400 + SHAPE STRIPE ( 0 5000 ) ( 10000 5000 ) ;
END SPECIALNETS
END DESIGN
