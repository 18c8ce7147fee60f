VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO hge_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 87.21 BY 172.53 ;
END hge_slice

END LIBRARY
