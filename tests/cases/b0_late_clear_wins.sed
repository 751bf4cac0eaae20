# Let a clear of LATE win over a late pop in the same cycle (dba_regs_core of
# revision B0), for the late run's check of a clear that meets a late pop
s/late_flag <= late_pop | (late_flag & ~clear_late);/late_flag <= (late_pop | late_flag) \& ~clear_late;/
