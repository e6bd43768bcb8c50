VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -5000 ) ( 272 5000 )
        + LAYER M7 ( 10528 -5000 ) ( 11072 5000 )
        + FIXED ( 5000 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M7 ( -272 -5000 ) ( 272 5000 )
        + LAYER M7 ( 10528 -5000 ) ( 11072 5000 )
        + FIXED ( 5704 5000 ) N ;
    - data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 2016 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + FIXED ( 19965 7000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 5000 0 ) ( 5000 10000 )
      NEW M7 544 + SHAPE STRIPE ( 15800 0 ) ( 15800 10000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 5704 0 ) ( 5704 10000 )
      NEW M7 544 + SHAPE STRIPE ( 16504 0 ) ( 16504 10000 ) ;
END SPECIALNETS
END DESIGN
