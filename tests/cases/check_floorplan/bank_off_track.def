VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hge_slice_large ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 115830 229770 ) ;
TRACKS X 45 DO 3216 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 4787 STEP 48 LAYER M4 ;

COMPONENTS 8 ;
    - g_bank\[0\].sram.macro fakeram_256x128 + FIXED ( 20034 1104 ) S ;
    - g_bank\[1\].sram.macro fakeram_256x128 + FIXED ( 48762 1080 ) FS ;
    - g_bank\[2\].sram.macro fakeram_256x128 + FIXED ( 69336 1080 ) S ;
    - g_bank\[3\].sram.macro fakeram_256x128 + FIXED ( 98064 1080 ) FS ;
    - g_bank\[4\].sram.macro fakeram_256x128 + FIXED ( 20034 144672 ) FN ;
    - g_bank\[5\].sram.macro fakeram_256x128 + FIXED ( 48762 144672 ) N ;
    - g_bank\[6\].sram.macro fakeram_256x128 + FIXED ( 69336 144672 ) FN ;
    - g_bank\[7\].sram.macro fakeram_256x128 + FIXED ( 98064 144672 ) N ;
END COMPONENTS

PINS 0 ;
END PINS

NETS 0 ;
END NETS

END DESIGN
