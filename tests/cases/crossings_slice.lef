VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tsc_slice
  CLASS BLOCK ;
  FOREIGN tsc_slice 0 0 ;
  SIZE 20 BY 10 ;
  SYMMETRY X Y ;
END tsc_slice

END LIBRARY
