#!/bin/bash
# Continuous-integration checks; each step's log is kept in build/ci.
# The function checks and the layout flow run side by side, each as a sequence of steps.
set -u
cd "$(dirname "$0")/.."
LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

# step: name, command. A step's result goes to its lane's list.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)" | tee -a "$LOGS/$LANE.results"
  else
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:" | tee -a "$LOGS/$LANE.results"
    tail -25 "$LOGS/$name.log" | sed 's/^/      /'
  fi
}

# signoff exits 0 on PASS, OPEN and PARTIAL, 1 on FAIL and 2 on a configuration it cannot read
signoff_only() {
  signoff run "signoff/$1.toml" -j 6 --only "$2" --out "$3"
}

signoff_early() {
  signoff run "signoff/$1.toml" -j 4 --early "$2" --out "$3"
}

# FUNCTION
function_lane() {
  LANE=function
  step model_tests python3 -m pytest -q model
  step exceptions_listed make check-exceptions-listed
  step partition_function signoff_only hdb_partition lock,design,bench,coverage,mutants build/ci/signoff_partition
  step top_function signoff_only padma_hdb lock,design,bench,coverage,mutants build/ci/signoff_top
  step bench_engines make bench-engines
  step bench_seed_holds make bench-seed-holds
  step bench_number_check make bench-number-check
}

# LAYOUT
# Each level through detailed routing, its checks, and the equivalence of its last netlist. To keep
# the lane within the CI's time, the antenna repair after detailed routing is left out, and the
# partition's ECO runs neither its repair rounds nor its strong-drive rounds, whose routing steps run
# up to their half-hour bound: with the strong-drive rounds, the CI run of commit 0450862 took 150
# minutes over the partition and left it with 11 shorts (runs/ci.rst). Its passes still give the
# SRAM inputs their strong drivers, give late clocks, extract, fill and check. The top's ECO runs as in
# the release flow, which repairs the hold misses that its route check bounds. Detailed routing keeps
# the release flow's bound of an hour.
export SKIP_ANTENNA_REPAIR_POST_DRT=1
CI_LAYOUT_SETTINGS="PARTITION_ECO_ROUNDS=0 PARTITION_DRIVE="
layout_lane() {
  LANE=layout
  step partition_flow make $CI_LAYOUT_SETTINGS place-partition cts-partition final-partition views-partition
  step partition_floorplan make check-floorplan-partition
  step partition_constraints make check-constraints-partition
  step partition_early signoff_early hdb_partition build/hdb_partition/place.def build/ci/early_partition
  step partition_route make check-route-partition
  step partition_equiv make equiv-partition
  step top_flow make $CI_LAYOUT_SETTINGS place-top cts-top route-top
  step top_floorplan make check-floorplan-top
  step top_constraints make check-constraints-top
  step top_early signoff_early padma_hdb build/padma_hdb/place.def build/ci/early_top
  step top_route make check-route-top
  step top_equiv make equiv-top
  step layout_checks_bad make check-floorplan-bad check-constraints-bad check-route-bad signoff-summary-bad
}

function_lane &
layout_lane &
wait

passed=$(cat "$LOGS"/*.results | grep -c '^PASS')
failed=$(cat "$LOGS"/*.results | grep -c '^FAIL')
echo
[ "$failed" -eq 0 ] || echo "failed steps: $(grep '^FAIL' "$LOGS"/*.results | awk '{print $2}' | tr '\n' ' ')"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 20 ]
