# Drop the minimum grant whatever MIN_GRANT_OFF (dba_split of revision C0),
# for the fit_small run's requests over fewer than 16 words left
s/assign split_short = ~min_off_q & ~fits & /assign split_short = 1'b0 \& ~fits \& /
