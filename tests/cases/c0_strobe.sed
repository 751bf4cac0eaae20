# Write MIN_GRANT_OFF on every CTRL write, whatever apb_pstrb[0] (dba_regs_core
# of revision C0), for the minoff_regs run's checks of the byte strobe
s/min_grant_off <= (write_ctrl & strb\[0\]) ? wdata\[2\] : min_grant_off;/min_grant_off <= write_ctrl ? wdata[2] : min_grant_off;/
