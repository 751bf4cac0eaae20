#!/usr/bin/env bash
# Sign-off of revisions A0, B0 and C0, the 1.0 GHz grade and the compact and six-level derivatives

set -u
cd "$(dirname "$0")/.."

make_command=${MAKE:-make}
summary=build/signoff/levels.txt
mkdir -p build/signoff

own_passed=0
own_failed=0
own_pending=0
failures=()
pending=()
verdicts=()
all_passed=1

# Run one own check and count it. A failed check with a row of its own
# (own-checks:NAME) in signoff/pending counts as pending, and its level is
# not signed off.
own() {
  local name=$1
  shift
  echo "=== signoff: own check $name"
  if "$@"; then
    own_passed=$((own_passed + 1))
    echo "=== signoff: own check $name passed"
  elif grep -q "^own-checks:$name " signoff/pending; then
    own_pending=$((own_pending + 1))
    pending+=("$(grep "^own-checks:$name " signoff/pending | head -n 1)")
    all_passed=0
    echo "=== signoff: own check $name FAILED, pending"
  else
    own_failed=$((own_failed + 1))
    failures+=("$name")
    all_passed=0
    echo "=== signoff: own check $name FAILED"
  fi
}

# Run the sign-off command on one level and keep its last line
# (1) name, (2) configuration
judge() {
  local name=$1
  local config=$2
  local log=build/signoff/$name.log
  echo "=== signoff: $name"
  signoff run "$config" ${SIGNOFF_FLAGS:-} --out "build/signoff/$name" > "$log" 2>&1
  local status=$?
  tail -n 40 "$log"
  local line
  line=$(grep -E "^SIGNOFF " "$log" | tail -n 1)
  [ -n "$line" ] || line="SIGNOFF ERROR $name: no verdict line (exit $status)"
  verdicts+=("$line")
  case "$line" in
    "SIGNOFF PASS "*) [ $status -eq 0 ] || all_passed=0 ;;
    *) all_passed=0 ;;
  esac
}

# Record a level that could not be judged
not_judged() {
  verdicts+=("SIGNOFF NOT RUN $1: $2")
  all_passed=0
}

# Revision A0: synthesis, layout to GDS, sign-off, own checks
if $make_command gds a0-eco-gds feed-built a0-sources a0-synth; then
  judge dba_sched signoff/dba_sched.toml
  own hold-aims $make_command hold-aims HOLD_AIMS_LEVEL=dba_sched
  own a0-bench $make_command a0-sim
  own a0-synthesis-proof $make_command a0-equiv-synth
  own a0-layout-proof $make_command a0-equiv
  own scan-shift $make_command scan-shift SCAN_STAGE=eco_a0
  own reset-xcheck $make_command xcheck XCHECK_NETLIST=build/dba_sched/eco_a0/dba_sched.v
  own spare-map $make_command spare-map SPARE_STAGE=eco_a0 SPARE_IN_USE=1
  own slvt $make_command check-slvt SLVT_DEF=build/dba_sched/eco_a0/dba_sched.def
  own keepout $make_command check-keepout KEEPOUT_DEF=build/dba_sched/eco_a0/dba_sched.def
  own clock-report $make_command clock-report CLOCK_STAGE=eco_a0
  own metal-gaps $make_command metal-gaps GAPS_GDS=build/dba_sched/eco_a0/dba_sched.gds
  own a0-spares $make_command a0-spares
  own lef-keepout bash -c "$make_command views VIEW_STAGE=eco_a0 && $make_command check-lef VIEW_STAGE=eco_a0"
else
  not_judged dba_sched "the A0 layout or its mend did not build"
fi

# Revision B0: the metal change on A0's routed database, sign-off, own checks
if $make_command eco-gds b0-sources b0-synth; then
  judge dba_sched-b0 signoff/dba_sched_b0.toml
  own b0-hold-aims $make_command hold-aims HOLD_AIMS_LEVEL=dba_sched-b0
  own b0-bench $make_command b0-sim
  own b0-synthesis-proof $make_command b0-equiv-synth
  own b0-layout-proof $make_command b0-equiv
  own b0-spares $make_command b0-spares
  own b0-xor $make_command b0-xor
  own b0-scan-shift $make_command scan-shift SCAN_STAGE=eco
  own b0-reset-xcheck $make_command xcheck XCHECK_NETLIST=build/dba_sched/eco/dba_sched.v
  own b0-metal-gaps $make_command metal-gaps GAPS_GDS=build/dba_sched/eco/dba_sched.gds
  own b0-lef-keepout bash -c "$make_command views VIEW_STAGE=eco && $make_command check-lef VIEW_STAGE=eco"
else
  not_judged dba_sched-b0 "the B0 metal change did not build"
fi

# Revision C0: the metal change on B0's routed database, sign-off, own checks
if $make_command c0-eco-gds c0-sources c0-synth; then
  judge dba_sched-c0 signoff/dba_sched_c0.toml
  own c0-hold-aims $make_command hold-aims HOLD_AIMS_LEVEL=dba_sched-c0
  own c0-bench $make_command c0-sim
  own c0-synthesis-proof $make_command c0-equiv-synth
  own c0-layout-proof $make_command c0-equiv
  own c0-spares $make_command c0-spares
  own c0-xor $make_command -j2 c0-xor
  own c0-paths $make_command c0-paths
  own c0-scan-shift $make_command scan-shift SCAN_STAGE=eco_c0
  own c0-reset-xcheck $make_command xcheck XCHECK_NETLIST=build/dba_sched/eco_c0/dba_sched.v
  own c0-spare-map $make_command spare-map SPARE_STAGE=eco_c0 SPARE_IN_USE=1
  own c0-slvt $make_command check-slvt SLVT_DEF=build/dba_sched/eco_c0/dba_sched.def
  own c0-keepout $make_command check-keepout KEEPOUT_DEF=build/dba_sched/eco_c0/dba_sched.def
  own c0-clock-report $make_command clock-report CLOCK_STAGE=eco_c0
  own c0-metal-gaps $make_command metal-gaps GAPS_GDS=build/dba_sched/eco_c0/dba_sched.gds
  own c0-lef-keepout bash -c "$make_command views VIEW_STAGE=eco_c0 && $make_command check-lef VIEW_STAGE=eco_c0"
else
  not_judged dba_sched-c0 "the C0 metal change did not build"
fi

# The 1.0 GHz grade: B0's function laid out afresh with hold repaired by ECO
# on the routed stage, sign-off, own checks
if $make_command pin-list-built grade-sdc-built && $make_command g1000-hold-eco-gds g1000-feed-built; then
  judge dba_sched-g1000 signoff/dba_sched_g1000.toml
  own g1000-hold-aims $make_command hold-aims HOLD_AIMS_LEVEL=dba_sched-g1000
  own g1000-pins $make_command g1000-check-pins PINS_DEF=build/g1000/eco_hold/dba_sched.def
  own g1000-floorplan $make_command g1000-check-floorplan
  own g1000-synthesis-proof $make_command g1000-equiv-synth
  own g1000-layout-proof $make_command g1000-equiv-place EQUIV_STAGE=eco_hold
  own g1000-scan-shift $make_command g1000-scan-shift SCAN_STAGE=eco_hold
  own g1000-reset-xcheck $make_command g1000-xcheck XCHECK_NETLIST=build/g1000/eco_hold/dba_sched.v
  own g1000-spare-map $make_command g1000-spare-map SPARE_STAGE=eco_hold
  own g1000-slvt $make_command g1000-check-slvt SLVT_DEF=build/g1000/eco_hold/dba_sched.def
  own g1000-keepout $make_command g1000-check-keepout KEEPOUT_DEF=build/g1000/eco_hold/dba_sched.def
  own g1000-clock-report $make_command g1000-clock-report CLOCK_STAGE=eco_hold
  own g1000-metal-gaps $make_command metal-gaps GAPS_GDS=build/g1000/eco_hold/dba_sched.gds
  own g1000-lef-keepout bash -c "$make_command g1000-views && $make_command g1000-check-lef"
else
  not_judged dba_sched-g1000 "the grade's layout did not build"
fi

# The compact derivative: B0's function in a smaller outline with hold
# repaired by ECO on the routed stage, sign-off, own checks
if $make_command pin-list-built && $make_command compact-hold-eco-gds compact-feed-built; then
  judge dba_sched-compact signoff/dba_sched_compact.toml
  own compact-hold-aims $make_command hold-aims HOLD_AIMS_LEVEL=dba_sched-compact HOLD_AIMS_ARGS="--at-least build/signoff/dba_sched/report.json"
  own compact-pins $make_command compact-check-pins COMPACT_PINS_DEF=build/compact/eco_hold/dba_sched.def
  own compact-floorplan $make_command compact-check-floorplan
  own compact-synthesis-proof $make_command compact-equiv-synth
  own compact-layout-proof $make_command compact-equiv-place EQUIV_STAGE=eco_hold
  own compact-scan-shift $make_command compact-scan-shift SCAN_STAGE=eco_hold
  own compact-reset-xcheck $make_command compact-xcheck XCHECK_NETLIST=build/compact/eco_hold/dba_sched.v
  own compact-spare-map $make_command compact-spare-map SPARE_STAGE=eco_hold
  own compact-slvt $make_command compact-check-slvt SLVT_DEF=build/compact/eco_hold/dba_sched.def
  own compact-keepout $make_command compact-check-keepout KEEPOUT_DEF=build/compact/eco_hold/dba_sched.def
  own compact-clock-report $make_command compact-clock-report CLOCK_STAGE=eco_hold
  own compact-metal-gaps $make_command metal-gaps GAPS_GDS=build/compact/eco_hold/dba_sched.gds
  own compact-hold-cells $make_command compact-hold-cells
  own compact-lef-keepout bash -c "$make_command compact-views && $make_command compact-check-lef"
else
  not_judged dba_sched-compact "the derivative's layout did not build"
fi

# The six-level derivative: B0's function at FLOP_LEVELS 6, sign-off, own checks
if $make_command pin-list-built && $make_command f6-gds f6-feed-built; then
  judge dba_sched-f6 signoff/dba_sched_f6.toml
  own f6-hold-aims $make_command hold-aims HOLD_AIMS_LEVEL=dba_sched-f6 HOLD_AIMS_ARGS="--at-least build/signoff/dba_sched/report.json"
  own f6-pins $make_command f6-check-pins F6_PINS_DEF=build/f6/route/dba_sched.def
  own f6-floorplan $make_command f6-check-floorplan
  own f6-synthesis-proof $make_command f6-equiv-synth
  own f6-layout-proof $make_command f6-equiv-place EQUIV_STAGE=route
  own f6-scan-shift $make_command f6-scan-shift SCAN_STAGE=route
  own f6-reset-xcheck $make_command f6-xcheck XCHECK_NETLIST=build/f6/route/dba_sched.v
  own f6-spare-map $make_command f6-spare-map SPARE_STAGE=route
  own f6-slvt $make_command f6-check-slvt SLVT_DEF=build/f6/route/dba_sched.def
  own f6-keepout $make_command f6-check-keepout KEEPOUT_DEF=build/f6/route/dba_sched.def
  own f6-clock-report $make_command f6-clock-report CLOCK_STAGE=route
  own f6-metal-gaps $make_command metal-gaps GAPS_GDS=build/f6/route/dba_sched.gds
  own f6-hold-cells $make_command f6-hold-cells
  own f6-lef-keepout bash -c "$make_command f6-views && $make_command f6-check-lef"
else
  not_judged dba_sched-f6 "the six-level derivative's layout did not build"
fi

# Print one line for each level and the own checks
{
  for line in "${verdicts[@]}"; do
    echo "$line"
  done
  for name in "${failures[@]}"; do
    echo "own check failed: $name"
  done
  for name in "${pending[@]}"; do
    echo "own check pending: $name"
  done
  echo "own checks: $own_passed passed, $own_failed failed, $own_pending pending"
} | tee "$summary"
[ "$all_passed" -eq 1 ]
