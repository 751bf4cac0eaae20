# Spare cells of revision B0

# B0_DEF, B0_SPARES, B0_REACH and B0_GATES_MAX override the layout, the list,
# the reach and the gate limit
foreach {name generic default} {
  B0_DEF SPARES_DEF build/dba_sched/route/dba_sched.def
  B0_SPARES SPARES_LIST eco/b0/spares.txt
  B0_REACH SPARES_REACH 30.0
  B0_GATES_MAX SPARES_GATES_MAX 30
} {
  set ::env($generic) [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
source scripts/check_spares.tcl
