VERSION 5.7 ;
BUSBITCHARS "[]" ;
MACRO fakeram_256x128
  CLASS BLOCK ;
  SIZE 4.000 BY 4.000 ;
END fakeram_256x128
MACRO spare_block
  CLASS BLOCK ;
  SIZE 4.000 BY 1.500 ;
END spare_block
END LIBRARY
