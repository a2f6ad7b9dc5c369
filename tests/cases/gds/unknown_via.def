# ==============================================================
# unknown_via.def  Routed wire through a via that no LEF defines
# ==============================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 1 ;
    - wire_a
      + ROUTED Metal1 ( 2000 10000 ) ( 10000 * ) Via1_missing
      NEW Metal2 ( 10000 10000 ) ( * 18000 ) ;
END NETS
END DESIGN
