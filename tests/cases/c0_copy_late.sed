# Load the MIN_GRANT_OFF copy one edge after the map starts (dba_split of
# revision C0), for the minoff_switch run's comparison with CAPACITY
s/^  logic         min_off_q;$/  logic         min_off_q;\n  logic         map_start_late;/
s/min_off_q <= map_start ? min_grant_off : min_off_q;/map_start_late <= map_start;\n    min_off_q <= map_start_late ? min_grant_off : min_off_q;/
