# Routed DEF whose only wires belong to a supply net
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 201312 134460 ) ;
TRACKS X 9 DO 3728 STEP 54 LAYER M2 ;
TRACKS Y 9 DO 2490 STEP 54 LAYER M2 ;
NETS 2 ;
    - VDD ( u_a VDD ) + USE POWER
      + ROUTED M2 ( 2889 70857 ) ( 3105 * ) ;
    - net_a ( u_a A ) ( u_b Y ) + USE SIGNAL ;
END NETS
END DESIGN
