VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hge_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 232416 355050 ) ;
COMPONENTS 5 ;
    - u_slice0 hge_slice + FIXED ( 0 0 ) FN ;
    - u_slice1 hge_slice + FIXED ( 145206 0 ) N ;
    - u_slice2 hge_slice + FIXED ( 0 182520 ) FN ;
    - u_reorder.g_ram\[0\].u_ram.u_ram fakeregfile_64x64 + FIXED ( 87210 269970 ) FN ;
    - u_control.u_tap.ir\[0\] DFFASRHQNx1_ASAP7_75t_R + PLACED ( 100008 100170 ) N ;
END COMPONENTS
END DESIGN
