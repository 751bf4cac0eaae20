# Take the reset off map_valid in dba_map for the four-state reset check
/^ *map_valid *<= 1'b0;/d
