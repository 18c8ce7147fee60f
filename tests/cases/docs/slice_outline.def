# Slice outline with its supply pins and one signal pin on the west edge
VERSION 5.8 ;
DESIGN hge_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 87480 173070 ) ;
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -42714 -144 ) ( 42714 144 )
        + FIXED ( 43740 2000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -42714 -144 ) ( 42714 144 )
        + FIXED ( 43740 4000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 89490 ) N ;
END PINS
END DESIGN
