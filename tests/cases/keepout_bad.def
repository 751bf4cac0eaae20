# Bad routed layout for the keep-out check: an M3 wire that runs into the keep-out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN keepout_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 2 ;
    - source BUFx2_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
    - sink BUFx2_ASAP7_75t_L + PLACED ( 8640 2160 ) N ;
END COMPONENTS
NETS 1 ;
    - stray ( source Y ) ( sink A )
      + ROUTED M3 ( 30006 2300 ) ( 30006 25000 )
      NEW M4 ( 5000 2300 ) ( 30006 2300 ) ;
END NETS
END DESIGN
