# Test input written for the Vt mix check: a made-up core cell whose name carries no Vt suffix
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO NAND2x1_SPARE
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.324 BY 0.27 ;
  SYMMETRY X Y ;
  SITE asap7sc7p5t ;
END NAND2x1_SPARE

END LIBRARY
