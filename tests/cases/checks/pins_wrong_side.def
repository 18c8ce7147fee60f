# Large top outline whose feature and TAP pins sit on the south edge beside the samples
VERSION 5.8 ;
DESIGN hge_top_large ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 292000 468000 ) ;
PINS 6 ;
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
        + PLACED ( 140000 0 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 141000 0 ) N ;
    - feat_data[3] + NET feat_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 0 ) ( 12 48 )
        + PLACED ( 142000 0 ) N ;
    - tdo + NET tdo + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 143000 0 ) N ;
END PINS
END DESIGN
