# Routed DEF whose second net holds a wire point that is never closed
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 201312 134460 ) ;
TRACKS X 9 DO 3728 STEP 54 LAYER M2 ;
TRACKS Y 9 DO 2490 STEP 54 LAYER M2 ;
TRACKS X 9 DO 3728 STEP 54 LAYER M3 ;
TRACKS Y 9 DO 2490 STEP 54 LAYER M3 ;
NETS 2 ;
    - net_a ( u_a A ) ( u_b Y ) + USE SIGNAL
      + ROUTED M3 ( 3105 70623 ) ( * 70857 )
      NEW M2 ( 2889 70857 ) ( 3105 * )
      NEW M2 ( 3105 70857 ) VIA23 ;
    - net_b ( u_c A ) ( u_d Y ) + USE SIGNAL
      + ROUTED M3 ( 4437 70857 ) ( * 71703 )
      NEW M2 ( 3915 71703 ) ( 4437
      NEW M2 ( 4437 71703 ) VIA23 ;
END NETS
END DESIGN
