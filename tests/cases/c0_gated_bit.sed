# MIN_GRANT_OFF written with the other CTRL fields, behind u_gate_config
/Write MIN_GRANT_OFF of revision C0/,/^  end$/ {
  s/@(posedge clk)/@(posedge config_clk)/
  s/min_grant_off <= (write_ctrl & strb\[0\]) ? wdata\[2\] : min_grant_off;/if (write_ctrl \&\& strb[0]) min_grant_off <= wdata[2];/
}
