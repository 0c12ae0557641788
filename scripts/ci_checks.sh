#!/bin/bash
# Continuous-integration checks; each step's log is kept in build/ci.
set -u
cd "$(dirname "$0")/.."
LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"
passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -25 "$LOGS/$name.log" | sed 's/^/      /'
  fi
}

# signoff exits 0 on PASS, OPEN and PARTIAL, 1 on FAIL and 2 on a configuration it cannot read
signoff_only() {
  signoff run "signoff/$1.toml" -j 12 --only "$2" --out "$3"
}

signoff_early() {
  signoff run "signoff/$1.toml" -j 4 --early "$2" --out "$3"
}

# MODEL
step model_tests python3 -m pytest -q model

# FUNCTION
step partition_function signoff_only hdb_partition lock,design,bench,coverage,mutants build/ci/signoff_partition
step top_function signoff_only padma_hdb lock,design,bench,coverage,mutants build/ci/signoff_top

# FLOW
step partition_flow make place-partition cts-partition abstract-partition
step partition_early signoff_early hdb_partition build/hdb_partition/place.def build/ci/early_partition
step top_flow make place-top cts-top
step top_early signoff_early padma_hdb build/padma_hdb/place.def build/ci/early_top

echo
[ "$failed" -eq 0 ] || echo "failed steps: ${failed_steps[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
