# Let the splitter read MIN_GRANT_OFF from the register rather than from the
# cutoff's copy (dba_split of revision C0), for the minoff_switch run's
# writes of the bit during a map
s/assign split_short = ~min_off_q & /assign split_short = ~min_grant_off \& /
