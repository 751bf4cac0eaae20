# Bad cell mix for the SLVT count: half of the logic cells in SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - fast1 NAND2x1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - fast2 INVx2_ASAP7_75t_SL + PLACED ( 2592 2160 ) N ;
    - slow1 NAND2x1_ASAP7_75t_L + PLACED ( 2160 2430 ) FS ;
    - slow2 INVx2_ASAP7_75t_L + PLACED ( 2592 2430 ) FS ;
    - tap1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 2160 ) N ;
    - fill1 FILLER_ASAP7_75t_L + PLACED ( 3240 2160 ) N ;
END COMPONENTS
END DESIGN
