#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MODEL_BUILD:-$root/build/murphi}
threads=${MODEL_THREADS:-1}
limit_seconds=300
failures=0

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (apt-get install rumur gcc coreutils)"
    exit 1
  fi
done
mkdir -p "$build"

# Copy a model, changing one constant, and make sure the change took
variant() {
  local source=$1 name=$2 from=$3 to=$4
  sed "s/$from/$to/" "$here/$source.m" > "$build/$name.m"
  if ! grep -q "$to" "$build/$name.m" || cmp -s "$here/$source.m" "$build/$name.m"; then
    echo "FAIL $name: constant '$from' not found in $source.m"
    failures=$((failures + 1))
    return 1
  fi
}

# Generate, compile and run one model. Expected is "pass" or the error that must be found.
check() {
  local name=$1 expected=$2
  local model=$build/$name.m
  local log=$build/$name.log
  local status start seconds states

  if ! rumur --threads "$threads" --pack-state off -o "$build/$name.c" "$model" \
       > "$build/$name.generate.log" 2>&1; then
    echo "FAIL $name: the model does not generate, see $build/$name.generate.log"
    failures=$((failures + 1))
    return
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
       > "$build/$name.compile.log" 2>&1; then
    echo "FAIL $name: the verifier does not compile, see $build/$name.compile.log"
    failures=$((failures + 1))
    return
  fi

  start=$(date +%s)
  timeout "$limit_seconds" "$build/$name" > "$log" 2>&1
  status=$?
  seconds=$(($(date +%s) - start))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -n 1)

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: still running after $limit_seconds s"
    failures=$((failures + 1))
  elif [ -z "$states" ]; then
    echo "FAIL $name: no state count in $log (exit $status)"
    failures=$((failures + 1))
  elif [ "$expected" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
      echo "PASS $name: $states states, $seconds s"
    else
      echo "FAIL $name: $(grep -A 2 'error trace for' "$log" | tail -n 1 | sed 's/^[[:space:]]*//'), see $log"
      failures=$((failures + 1))
    fi
  else
    if [ "$status" -eq 1 ] && grep -A 2 "error trace for" "$log" | grep -qF "$expected"; then
      echo "PASS $name: found '$expected' after $states states, $seconds s"
    else
      echo "FAIL $name: expected '$expected' to be found, exit $status, see $log"
      failures=$((failures + 1))
    fi
  fi
}

# BANK PROTOCOL
cp "$here/bank_protocol.m" "$build/bank_protocol.m"
check bank_protocol pass

if variant bank_protocol bank_protocol_no_scrub "SCRUB: true;" "SCRUB: false;"; then
  check bank_protocol_no_scrub 'invariant "current buckets hold only hits of their fill" failed'
fi

# INSERT PIPELINE
cp "$here/insert_pipeline.m" "$build/insert_pipeline.m"
check insert_pipeline pass

if variant insert_pipeline insert_pipeline_no_read_gap "READ_GAP: true;" "READ_GAP: false;"; then
  check insert_pipeline_no_read_gap "merge with an old copy of its bucket"
fi

if [ "$failures" -ne 0 ]; then
  echo "MODEL FAIL: $failures check(s) failed"
  exit 1
fi
echo "MODEL PASS"
