# Count only the late entries that the map itself handles (dba_split of
# revision B0): the test moves to the grant stage and drops the entries
# popped after the close, for the late run's check of those entries
s/assign lateness = now - issue_deadline;/assign lateness = now - grant_entry[27:16];/
s/assign late_pop = issue_valid & /assign late_pop = grant_valid \& open_q \& /
