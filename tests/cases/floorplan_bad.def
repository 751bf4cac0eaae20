# Bad floorplan for the floorplan check: the burst table in R180 and a cell in the keep-out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dba_sched ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200826 127440 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3639 BY 1 STEP 54 0 ;
ROW ROW_455 asap7sc7p5t 2160 125010 FS DO 3639 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - u_mem.u_state0.u_macro fakeram_256x64 + FIXED ( 2160 2160 ) FN ;
    - u_mem.u_state1.u_macro fakeram_256x64 + FIXED ( 28492 2160 ) N ;
    - u_mem.u_state2.u_macro fakeram_256x64 + FIXED ( 45212 2160 ) FN ;
    - u_mem.u_state3.u_macro fakeram_256x64 + FIXED ( 71544 2160 ) N ;
    - u_heap.g_level\[9\].u_macro fakeram_256x64 + FIXED ( 88264 2160 ) FN ;
    - u_heap.g_level\[8\].u_macro fakeram7_128x64 + FIXED ( 114596 2160 ) N ;
    - u_heap.g_level\[7\].g_side\[0\].u_macro fakeram7_64x28 + FIXED ( 131316 2160 ) FN ;
    - u_heap.g_level\[7\].g_side\[1\].u_macro fakeram7_64x28 + FIXED ( 131316 10320 ) FN ;
    - u_map.u_buf0.u_macro fakeram_256x64 + FIXED ( 155558 2160 ) N ;
    - u_map.u_buf1.u_macro fakeram_256x64 + FIXED ( 181890 2160 ) N ;
    - u_mem.u_cfg0.u_macro fakeram_256x64 + FIXED ( 2160 83280 ) FN ;
    - u_mem.u_cfg1.u_macro fakeram_256x64 + FIXED ( 28492 83280 ) N ;
    - u_mem.u_cfg2.u_macro fakeram_256x64 + FIXED ( 45212 83280 ) FN ;
    - u_mem.u_cfg3.u_macro fakeram_256x64 + FIXED ( 71544 83280 ) N ;
    - u_mem.u_burst.u_macro fakeram7_256x32 + FIXED ( 88264 83280 ) S ;
    - u_frame.probe NAND2x1_ASAP7_75t_L + PLACED ( 190026 120150 ) N ;
END COMPONENTS
END DESIGN
