# Bad clock tree for the clock report: one register behind four extra buffers, a macro clocked after the registers
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 9 ;
    - root BUFx12_ASAP7_75t_L + PLACED ( 2160 10260 ) N ;
    - near BUFx12_ASAP7_75t_L + PLACED ( 4320 10260 ) N ;
    - late1 BUFx12_ASAP7_75t_L + PLACED ( 6480 10260 ) N ;
    - late2 BUFx12_ASAP7_75t_L + PLACED ( 8640 10260 ) N ;
    - late3 BUFx12_ASAP7_75t_L + PLACED ( 10800 10260 ) N ;
    - late4 BUFx12_ASAP7_75t_L + PLACED ( 12960 10260 ) N ;
    - reg_near SDFHx1_ASAP7_75t_L + PLACED ( 4320 10530 ) FS ;
    - reg_late SDFHx1_ASAP7_75t_L + PLACED ( 12960 10530 ) FS ;
    - ram fakeram7_64x28 + PLACED ( 20000 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 -24 ) ( 24 24 )
      + PLACED ( 0 10260 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( root A ) ;
    - trunk ( root Y ) ( near A ) ( late1 A ) ;
    - leaf_near ( near Y ) ( reg_near CLK ) ;
    - chain1 ( late1 Y ) ( late2 A ) ;
    - chain2 ( late2 Y ) ( late3 A ) ( ram clk ) ;
    - chain3 ( late3 Y ) ( late4 A ) ;
    - leaf_late ( late4 Y ) ( reg_late CLK ) ;
END NETS
END DESIGN
