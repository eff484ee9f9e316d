VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vrf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 2 ;
    - child_0 child + PLACED ( 2000 1000 ) N ;
    - child_1 child + PLACED ( 6000 1000 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -500 -4500 ) ( 500 4500 )
        + FIXED ( 4500 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -500 -4500 ) ( 500 4500 )
        + FIXED ( 14500 5000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + PLACED ( 200 5000 ) N ;
    - data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 7000 200 ) N ;
    - data_in[1] + NET data_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 13000 200 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 10000 9800 ) N ;
END PINS
END DESIGN
