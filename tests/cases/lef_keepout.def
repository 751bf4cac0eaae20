# Small block with its north-east keep-out, for the abstract's keep-out check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lef_keepout ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
BLOCKAGES 6 ;
    - LAYER M1 RECT ( 20000 10000 ) ( 40000 30000 ) ;
    - LAYER M2 RECT ( 20000 10000 ) ( 40000 30000 ) ;
    - LAYER M3 RECT ( 20000 10000 ) ( 40000 30000 ) ;
    - LAYER M4 RECT ( 20000 10000 ) ( 40000 30000 ) ;
    - LAYER M5 RECT ( 20000 10000 ) ( 40000 30000 ) ;
    - PLACEMENT RECT ( 20000 10000 ) ( 40000 30000 ) ;
END BLOCKAGES
END DESIGN
