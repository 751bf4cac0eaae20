#!/usr/bin/env bash
# Landing checks of dba_sched

set -u
cd "$(dirname "$0")/.."

CI_DIR=build/ci
STEPS_DIR=$CI_DIR/steps
ENDED_DIR=$CI_DIR/ended
GROUPS_RUN=(a0-layout a0-checks bench-g1000 compact-b0 f6 c0-bench c0-layout)

# Progress lines go to the console on descriptor 3, the rest to the group's log
exec 3>&1

listing=""
current_group=""
blocked=""

# Run one step, or name it when the groups are listed
step() {
  local name=$1
  shift
  if [ -n "$listing" ]; then
    echo "$name"
    return
  fi
  echo "=== ci: $name"
  local start=$SECONDS result
  if [ -n "$blocked" ]; then
    echo "ci: $name not run, because$blocked failed or did not run"
    result=FAILED
  elif "$@" 3>&-; then
    result=passed
  else
    result=FAILED
  fi
  local elapsed=$((SECONDS - start))
  echo "=== ci: $name $result in $elapsed s"
  echo "ci: $current_group: $name $result in $elapsed s" >&3
  echo "$result $elapsed" > "$STEPS_DIR/$name.tmp" && mv "$STEPS_DIR/$name.tmp" "$STEPS_DIR/$name"
}

# Wait for a step of another group; true if it passed
wait_step() {
  local name=$1
  local group=${owner[$name]:-}
  if [ -z "$group" ]; then
    echo "ci: no step is named $name"
    return 1
  fi
  until [ -f "$STEPS_DIR/$name" ]; do
    if [ "$group" = "$current_group" ] || [ -f "$ENDED_DIR/$group" ]; then
      [ -f "$STEPS_DIR/$name" ] || return 1
      break
    fi
    sleep 5
  done
  [ "$(cut -d' ' -f1 "$STEPS_DIR/$name")" = passed ]
}

# Wait for steps of other groups. The steps after it run only if these
# passed, because a step would otherwise build their targets again while
# another group may be at work on them.
needs() {
  blocked=""
  [ -n "$listing" ] && return
  local name
  for name in "$@"; do
    echo "ci: waiting for $name (${owner[$name]:-no group})"
    wait_step "$name" || blocked="$blocked $name"
  done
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

# Run a check whose only failing rule is a listed miss. It passes when the
# check fails on that rule alone and signoff/pending holds its row, and fails
# once the check passes, since the row must then go.
listed_miss() {
  local row=$1 rule=$2 log=$3
  shift 3
  "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  if ! grep -q "^own-checks:$row " signoff/pending; then
    echo "ci: no row own-checks:$row in signoff/pending"
    return 1
  fi
  if [ $status -eq 0 ]; then
    echo "ci: $row passed, so its row in signoff/pending must go"
    return 1
  fi
  if ! grep -q "^FAIL $rule:" "$log"; then
    echo "ci: $row failed, but not on $rule"
    return 1
  fi
  if grep "^FAIL" "$log" | grep -v "^FAIL $rule:"; then
    echo "ci: $row failed on more than $rule"
    return 1
  fi
  echo "ci: $row failed on $rule alone, a listed miss"
}

# Every group runs about 4 threads, 28 in all: the flow's NUM_CORES, the
# simulators, the XOR and the proofs are pinned at 4. A0's detailed route
# (8 threads) and the two bench builds of each of b0-late-check-fails,
# c0-bench-copy-check-fails and c0-bench-bit-check-fails (2 x 4) are short
# peaks above that. The XOR keeps
# about one core busy, so C0's two run side by side.

# A0's layout to the XOR of both revisions, the longest chain
group_a0-layout() {
  step synthesis make synth
  step placement make place
  step a0-layout make gds a0-eco-gds
  step b0-layout make eco-gds
  step b0-xor make b0-xor
}

# A0's proofs, early sign-off and own checks, then B0's on the metal change
group_a0-checks() {
  step a0-synthesis make a0-synth
  step a0-synthesis-proof make a0-equiv-synth
  step b0-synthesis-proof make b0-equiv-synth
  step floorplan-check-fails make check-floorplan-bad
  step keepout-check-fails make check-keepout-bad
  step slvt-check-fails make check-slvt-bad
  step clock-check-fails make clock-report-bad
  step hold-aims-check-fails make hold-aims-bad
  step metal-gaps-check-fails make metal-gaps-bad
  step reset-xcheck make xcheck
  step reset-check-fails make xcheck-bad

  needs synthesis
  step equivalence-synthesis make equiv-synth

  needs placement
  step equivalence-placement make equiv-place
  step floorplan make check-floorplan
  step slvt make check-slvt SLVT_DEF=build/dba_sched/place/dba_sched.def
  step scan-shift make scan-shift SCAN_STAGE=place
  step scan-check-fails make scan-shift-bad SCAN_STAGE=place
  step spare-map listed_miss spare-map clock-minimum build/ci/spare-map.log make spare-map SPARE_STAGE=place
  step spare-check-fails make spare-map-bad SPARE_STAGE=place
  step spare-clock-check-fails make spare-clock-bad SPARE_CLOCK_BAD_SOURCE=build/dba_sched/place/dba_sched.def
  step feed-points make feed-built
  step early verdict build/ci/early.log \
    signoff run signoff/dba_sched.toml --early build/dba_sched/place/dba_sched.def --out build/signoff/ci-early

  needs a0-layout
  step a0-layout-proof make a0-equiv
  step a0-layout-proof-check-fails make a0-equiv-bad
  step a0-spares make a0-spares
  step a0-scan-shift make scan-shift SCAN_STAGE=eco_a0
  step a0-metal-gaps make metal-gaps GAPS_GDS=build/dba_sched/eco_a0/dba_sched.gds
  step a0-views make views VIEW_STAGE=eco_a0
  step a0-lef-keepout make check-lef VIEW_STAGE=eco_a0
  step lef-check-fails make check-lef-bad VIEW_STAGE=eco_a0

  needs b0-layout
  step b0-xor-check-fails make b0-xor-bad
  step b0-layout-proof make b0-equiv
  step b0-spares make b0-spares
  step b0-spares-check-fails make b0-spares-bad
  step b0-rename-check-fails make b0-rename-bad
  step b0-scan-shift make scan-shift SCAN_STAGE=eco
  step b0-metal-gaps make metal-gaps GAPS_GDS=build/dba_sched/eco/dba_sched.gds
  step b0-reset-xcheck make xcheck XCHECK_NETLIST=build/dba_sched/eco/dba_sched.v
}

# The sign-off bench, then the 1.0 GHz grade through placement, its proofs,
# early check, floorplan rules, supply grid gaps, pins, constraints and feed points
group_bench-g1000() {
  step bench verdict build/ci/bench.log \
    signoff run signoff/dba_sched.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench
  step g1000-synthesis make g1000-synth
  step g1000-equivalence-synthesis make g1000-equiv-synth
  step g1000-placement make g1000-place
  step g1000-equivalence-placement make g1000-equiv-place
  step g1000-early verdict build/ci/g1000-early.log \
    signoff run signoff/dba_sched_g1000.toml --early build/g1000/place/dba_sched.def --out build/signoff/ci-g1000-early
  step g1000-floorplan make g1000-check-floorplan
  step g1000-grid-gaps bash -c 'make g1000-place-gds && make metal-gaps GAPS_GDS=build/g1000/place/dba_sched.gds'
  step g1000-pins make g1000-check-pins
  step g1000-pins-check-fails make g1000-check-pins-bad
  step g1000-constraints bash -c 'make grade-sdc-built && cmp build/g1000/sdc/dba_sched_g1000.sdc constraints/dba_sched_g1000.sdc'
  step g1000-feed-points bash -c 'make g1000-feed-built && cmp build/g1000/feed/dba_sched.feed.toml signoff/dba_sched_g1000.feed.toml'

  needs placement
  step g1000-pin-list bash -c 'make pin-list-built && cmp build/dba_sched/pins/dba_sched_pins.tcl flow/dba_sched_pins.tcl'
}

# The compact derivative through placement and its checks, the checks that
# must fail on A0's layouts, then B0's bench
group_compact-b0() {
  step compact-synthesis make compact-synth
  step compact-equivalence-synthesis make compact-equiv-synth
  step compact-placement make compact-place
  step compact-equivalence-placement make compact-equiv-place
  step compact-early verdict build/ci/compact-early.log \
    signoff run signoff/dba_sched_compact.toml --early build/compact/place/dba_sched.def --out build/signoff/ci-compact-early
  step compact-floorplan make compact-check-floorplan
  step compact-grid-gaps bash -c 'make compact-place-gds && make metal-gaps GAPS_GDS=build/compact/place/dba_sched.gds'
  step compact-pins make compact-check-pins
  step compact-pins-check-fails make compact-check-pins-bad
  step compact-feed-points bash -c 'make compact-feed-built && cmp build/compact/feed/dba_sched.feed.toml signoff/dba_sched_compact.feed.toml'

  needs placement
  step compact-floorplan-check-fails make compact-check-floorplan-bad

  needs b0-layout
  step hold-cells-check-fails make compact-hold-cells-bad

  needs
  step a0-bench make a0-sim
  step a0-bench-check-fails make a0-bench-bad
  step b0-bench make b0-sim
  step b0-late-check-fails make -j2 b0-late-bad
}

# The six-level derivative's bench and lock checks on its configuration, then
# its synthesis and layout through placement, proofs, early check, floorplan
# rules and pins, and the checks that must fail on A0's layouts, then C0's
# synthesis proof on an RTL copy with the bit behind the clock gate
group_f6() {
  step f6-bench verdict build/ci/f6-bench.log \
    signoff run signoff/dba_sched_f6.toml --only lock,design,bench --out build/signoff/ci-f6-bench
  step f6-reset-xcheck make f6-xcheck-rtl
  step f6-reset-check-fails make f6-xcheck-heap-bad
  step f6-synthesis make f6-synth
  step f6-equivalence-synthesis make f6-equiv-synth
  step f6-placement make f6-place
  step f6-equivalence-placement make f6-equiv-place
  step f6-early verdict build/ci/f6-early.log \
    signoff run signoff/dba_sched_f6.toml --early build/f6/place/dba_sched.def --out build/signoff/ci-f6-early
  step f6-floorplan make f6-check-floorplan
  step f6-grid-gaps bash -c 'make f6-place-gds && make metal-gaps GAPS_GDS=build/f6/place/dba_sched.gds'
  step f6-pins make f6-check-pins
  step f6-pins-check-fails make f6-check-pins-bad
  step f6-feed-points bash -c 'make f6-feed-built && cmp build/f6/feed/dba_sched.feed.toml signoff/dba_sched_f6.feed.toml'

  needs placement
  step f6-floorplan-check-fails make f6-check-floorplan-bad

  needs b0-layout
  step f6-hold-cells-check-fails make f6-hold-cells-bad

  needs c0-synthesis
  step c0-gated-check-fails make c0-gated-bad
}

# Revision C0's synthesis and proof first, since C0's layout proof waits for
# them, then its bench and lock checks on its configuration and the checks
# that must fail on two faulty copies of its RTL. The proof's bad case with the
# bit behind the clock gate runs in the group f6.
group_c0-bench() {
  step c0-synthesis make c0-synth
  step c0-synthesis-proof make c0-equiv-synth
  step c0-bench verdict build/ci/c0-bench.log \
    signoff run signoff/dba_sched_c0.toml --only lock,design,bench --out build/signoff/ci-c0-bench
  step c0-bench-copy-check-fails make -j2 c0-bench-bad-copy_live c0-bench-bad-copy_late
  step c0-paths-check-fails make c0-paths-bad
}

# Revision C0's metal change on B0's layout, both XORs side by side, the
# layout proof, the spare list, the changed paths and the netlist benches,
# then two of the four faulty RTL copies of C0's bench (the other two run
# in the group c0-bench)
group_c0-layout() {
  needs b0-layout
  step c0-layout make c0-eco-gds
  step c0-xor make -j2 c0-xor
  step c0-spares make c0-spares
  step c0-spares-check-fails make c0-spares-bad
  step c0-paths make c0-paths
  step c0-scan-shift make scan-shift SCAN_STAGE=eco_c0
  step c0-metal-gaps make metal-gaps GAPS_GDS=build/dba_sched/eco_c0/dba_sched.gds
  step c0-reset-xcheck make xcheck XCHECK_NETLIST=build/dba_sched/eco_c0/dba_sched.v
  step c0-spare-map listed_miss c0-spare-map clock-minimum build/ci/c0-spare-map.log \
    make spare-map SPARE_STAGE=eco_c0 SPARE_IN_USE=1

  needs b0-layout c0-synthesis
  step c0-layout-proof make c0-equiv
  step c0-rename-check-fails make c0-rename-bad

  needs
  step c0-bench-bit-check-fails make -j2 c0-bench-bad-strobe c0-bench-bad-always_off
}

# List every group's steps
declare -A owner
all_steps=()
for group in "${GROUPS_RUN[@]}"; do
  mapfile -t names < <(listing=1; "group_$group")
  for name in "${names[@]}"; do
    if [ -n "${owner[$name]:-}" ]; then
      echo "ci: step $name is listed twice"
      exit 1
    fi
    owner[$name]=$group
    all_steps+=("$name")
  done
done

rm -rf "$STEPS_DIR" "$ENDED_DIR"
mkdir -p "$STEPS_DIR" "$ENDED_DIR"
start=$SECONDS

# Make the inputs that several groups share before any group starts: the B0
# sources (every g1000-, compact-, f6-, c0- and b0- target rebuilds them
# when stale), the six-level derivative's and C0's sources, which their
# first steps read without make, and the cell models of the netlist benches
echo "ci: preparing, log in $CI_DIR/prepare.log"
{ make b0-sources && make f6-sources && make c0-sources && make cell-models; } > "$CI_DIR/prepare.log" 2>&1 3>&-
prepare_status=$?
cat "$CI_DIR/prepare.log"
prepare_time=$((SECONDS - start))

# Run the groups side by side
declare -A group_of=() group_time=() group_status=()
groups_start=$SECONDS
if [ $prepare_status -eq 0 ]; then
  for group in "${GROUPS_RUN[@]}"; do
    (
      current_group=$group
      "group_$group"
    ) > "$CI_DIR/$group.log" 2>&1 &
    group_of[$!]=$group
    echo "ci: $group started, log in $CI_DIR/$group.log"
  done
else
  echo "ci: preparation FAILED, so no group was started"
fi

while [ ${#group_of[@]} -gt 0 ]; do
  wait -n -p finished "${!group_of[@]}"
  status=$?
  group=${group_of[$finished]}
  unset "group_of[$finished]"
  group_status[$group]=$status
  group_time[$group]=$((SECONDS - groups_start))
  touch "$ENDED_DIR/$group"
  echo "ci: $group ended in ${group_time[$group]} s"
done
total=$((SECONDS - start))

# Count the steps; one that never reported counts as failed
passed=0
failed=0
failures=()
crashed=()
declare -A group_failed group_steps
for group in "${GROUPS_RUN[@]}"; do
  group_failed[$group]=0
  group_steps[$group]=0
  if [ $prepare_status -eq 0 ] && [ "${group_status[$group]}" -ne 0 ]; then
    crashed+=("$group")
  fi
done
for name in "${all_steps[@]}"; do
  group=${owner[$name]}
  group_steps[$group]=$((group_steps[$group] + 1))
  if [ -f "$STEPS_DIR/$name" ] && [ "$(cut -d' ' -f1 "$STEPS_DIR/$name")" = passed ]; then
    passed=$((passed + 1))
    continue
  fi
  failed=$((failed + 1))
  group_failed[$group]=$((group_failed[$group] + 1))
  if [ -f "$STEPS_DIR/$name" ]; then
    failures+=("$name ($group)")
  else
    failures+=("$name ($group, not run)")
  fi
done

# Show the end of each failed step's part of its group's log
for group in "${GROUPS_RUN[@]}"; do
  [ "${group_failed[$group]}" -gt 0 ] || continue
  log=$CI_DIR/$group.log
  echo
  echo "--- $group: failed steps, from $log"
  for name in "${all_steps[@]}"; do
    [ "${owner[$name]}" = "$group" ] || continue
    [ -f "$STEPS_DIR/$name" ] && [ "$(cut -d' ' -f1 "$STEPS_DIR/$name")" = passed ] && continue
    if [ -f "$STEPS_DIR/$name" ]; then
      sed -n "/^=== ci: $name\$/,/^=== ci: $name FAILED in /p" "$log" | tail -n 30
    else
      echo "=== ci: $name did not run"
    fi
  done
done
for group in "${crashed[@]}"; do
  echo
  echo "--- $group ended with status ${group_status[$group]}; the end of $CI_DIR/$group.log:"
  tail -n 30 "$CI_DIR/$group.log"
done

# Wall time of each group and its share of the whole run
echo
printf "%-14s %8s %6s %6s %7s\n" group wall share steps failed
printf "%-14s %6d s %5d%%\n" prepare "$prepare_time" $((prepare_time * 100 / (total > 0 ? total : 1)))
for group in "${GROUPS_RUN[@]}"; do
  wall=${group_time[$group]:-0}
  printf "%-14s %6d s %5d%% %6d %7d\n" "$group" "$wall" $((wall * 100 / (total > 0 ? total : 1))) \
    "${group_steps[$group]}" "${group_failed[$group]}"
done
printf "%-14s %6d s\n" total "$total"

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
for group in "${crashed[@]}"; do
  echo "crashed: $group"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ ${#crashed[@]} -eq 0 ] && [ $prepare_status -eq 0 ]
