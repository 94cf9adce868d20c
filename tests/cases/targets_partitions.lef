VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO atc_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 209.52 BY 82.08 ;
END atc_slice

MACRO atc_table
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 245.808 BY 102.33 ;
END atc_table

END LIBRARY
