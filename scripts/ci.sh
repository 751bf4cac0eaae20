#!/usr/bin/env bash
# Landing checks of dba_sched

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "=== ci: $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

# Read a sign-off verdict: PASS, OPEN and PARTIAL are accepted here
verdict() {
  local log=$1
  shift
  "$@" > "$log" 2>&1
  local status=$?
  tail -n 30 "$log"
  [ $status -eq 0 ] && grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)" "$log"
}

mkdir -p build/ci

step bench verdict build/ci/bench.log \
  signoff run signoff/dba_sched.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench
step synthesis make synth
step equivalence-synthesis make equiv-synth
step placement make place
step equivalence-placement make equiv-place
step early verdict build/ci/early.log \
  signoff run signoff/dba_sched.toml --early build/dba_sched/place/dba_sched.def --out build/signoff/ci-early
step floorplan make check-floorplan
step floorplan-check-fails make check-floorplan-bad
step keepout-check-fails make check-keepout-bad
step slvt make check-slvt SLVT_DEF=build/dba_sched/place/dba_sched.def
step slvt-check-fails make check-slvt-bad
step clock-check-fails make clock-report-bad
step scan-shift make scan-shift SCAN_STAGE=place
step scan-check-fails make scan-shift-bad SCAN_STAGE=place
step reset-xcheck make xcheck
step reset-check-fails make xcheck-bad
step spare-map make spare-map SPARE_STAGE=place
step spare-check-fails make spare-map-bad SPARE_STAGE=place

# Revision B0: the bench, the metal change on the routed A0 and its proofs
step b0-bench make b0-sim
step b0-late-check-fails make -j2 b0-late-bad
step b0-synthesis-proof make b0-equiv-synth
step b0-layout make gds eco-gds
step b0-layout-proof make b0-equiv
step b0-spares make b0-spares
step b0-spares-check-fails make b0-spares-bad
step b0-rename-check-fails make b0-rename-bad
step b0-xor make b0-xor
step b0-scan-shift make scan-shift SCAN_STAGE=eco
step b0-reset-xcheck make xcheck XCHECK_NETLIST=build/dba_sched/eco/dba_sched.v
step feed-points make feed-built
step b0-xor-check-fails make b0-xor-bad

# The 1.0 GHz grade: synthesis and its proof, the flow through placement,
# the early check, the placed netlist's proof, floorplan rules and pins
step g1000-synthesis make g1000-synth
step g1000-equivalence-synthesis make g1000-equiv-synth
step g1000-placement make g1000-place
step g1000-equivalence-placement make g1000-equiv-place
step g1000-early verdict build/ci/g1000-early.log \
  signoff run signoff/dba_sched_g1000.toml --early build/g1000/place/dba_sched.def --out build/signoff/ci-g1000-early
step g1000-floorplan make g1000-check-floorplan
step g1000-pins make g1000-check-pins
step g1000-pins-check-fails make g1000-check-pins-bad
step g1000-pin-list bash -c 'make pin-list-built && cmp build/dba_sched/pins/dba_sched_pins.tcl flow/dba_sched_pins.tcl'
step g1000-constraints bash -c 'make grade-sdc-built && cmp build/g1000/sdc/dba_sched_g1000.sdc constraints/dba_sched_g1000.sdc'
step g1000-feed-points bash -c 'make g1000-feed-built && cmp build/g1000/feed/dba_sched.feed.toml signoff/dba_sched_g1000.feed.toml'

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
