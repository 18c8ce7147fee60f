# Top outline with one signal pin placed inside the die instead of on an edge
VERSION 5.8 ;
DESIGN hge_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 237276 356130 ) ;
COMPONENTS 4 ;
    - u_slice0 hge_slice + FIXED ( 0 0 ) FN ;
    - u_slice1 hge_slice + FIXED ( 149796 0 ) N ;
    - u_slice2 hge_slice + FIXED ( 0 183040 ) FN ;
    - u_slice3 hge_slice + FIXED ( 149796 183040 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M8 ( -20 -950 ) ( 20 950 )
        + FIXED ( 20 1000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M8 ( -20 -950 ) ( 20 950 )
        + FIXED ( 20 4000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 118380 0 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 136040 5000 ) N ;
END PINS
END DESIGN
