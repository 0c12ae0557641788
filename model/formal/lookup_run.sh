#!/usr/bin/env bash
# Proof that the lookup port with a one-hot bank select, window ends summed from the entry and its
# pool request chosen by the head's finish last gives every output as the version before that change
# (lookup_equivalence.sv), and two broken copies that the proof must fail on.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${FORMAL_BUILD:-$root/build/formal}
limit_seconds=600
failures=0

# The lookup port as it stood before that change
reference_commit=3ddcaa0

for tool in sby yosys z3 git python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

prepare() {
  local folder=$1
  rm -rf "$folder"
  mkdir -p "$folder/source"
  cp "$root/rtl/hdb_pkg.sv" "$root/rtl/hdb_lookup_port.sv" "$here/lookup_equivalence.sv" "$folder/source/"
  cp "$here/lookup_equivalence.sby" "$folder/"
  if ! git -C "$root" show "$reference_commit:rtl/hdb_lookup_port.sv" \
       | sed 's/^module hdb_lookup_port$/module hdb_lookup_port_reference/' > "$folder/source/hdb_lookup_port_reference.sv" \
     || ! grep -q '^module hdb_lookup_port_reference$' "$folder/source/hdb_lookup_port_reference.sv"; then
    echo "FAIL: no lookup port at commit $reference_commit"
    failures=$((failures + 1))
    return 1
  fi
}

break_design() {
  local folder=$1 from=$2 to=$3
  local file=$folder/source/hdb_lookup_port.sv
  if ! grep -qF "$from" "$file"; then
    echo "FAIL $(basename "$folder"): line '$from' not found in hdb_lookup_port.sv"
    failures=$((failures + 1))
    return 1
  fi
  python3 - "$file" "$from" "$to" <<'PYTHON'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
open(path, "w").write(text.replace(old, new, 1))
PYTHON
}

# Run one task. Expected is "pass" or "fail" (a failed assertion in the base case).
check() {
  local folder=$1 task=$2 expected=$3
  local name work status failed_line text
  name="$(basename "$folder") $task"
  work=$folder/lookup_equivalence_$task
  (cd "$folder" && timeout "$limit_seconds" sby -f lookup_equivalence.sby "$task" > "$folder/$task.log" 2>&1)
  status=$(cut -d' ' -f1 "$work/status" 2>/dev/null)
  failed_line=$(sed -n 's/.*failed assertion .* at lookup_equivalence\.sv:\([0-9]*\)\..*/\1/p' \
    "$work/logfile.txt" 2>/dev/null | head -n 1)
  text=""
  if [ -n "$failed_line" ]; then
    text=$(sed -n "${failed_line}p" "$here/lookup_equivalence.sv" | sed 's/^[[:space:]]*//')
  fi
  if [ "$expected" = pass ]; then
    if [ "$status" = PASS ] && { [ "$task" = reach ] || grep -q 'successful proof' "$work/logfile.txt"; }; then
      if [ "$task" = reach ]; then
        # Cover mode passes only when every cover statement is reached
        echo "PASS $name: all $(grep -c '^ *cover (' "$here/lookup_equivalence.sv") cases reached"
      else
        echo "PASS $name: proved by induction"
      fi
    else
      echo "FAIL $name: status '${status:-none}' $text, see $folder/$task.log"
      failures=$((failures + 1))
    fi
    return
  fi
  if [ "$status" = FAIL ] && [ -n "$failed_line" ] && grep -q 'summary: *counterexample trace \[basecase\]\|BMC failed\|Assert failed' "$work/logfile.txt"; then
    echo "PASS $name: fails as it must, on '$text'"
  else
    echo "FAIL $name: expected a failed assertion, got '${status:-none}' $text"
    failures=$((failures + 1))
  fi
}

if prepare "$build/lookup"; then
  check "$build/lookup" functional pass
  check "$build/lookup" reach pass
fi

# A window that leaves out its last drift
if prepare "$build/lookup_drift_end" && break_design "$build/lookup_drift_end" \
     "drift >= window.drift_start && {1'b0, drift} <= drift_end;" \
     "drift >= window.drift_start && {1'b0, drift} < drift_end;"; then
  check "$build/lookup_drift_end" functional fail
fi

# A finishing head that takes the first read of its own bucket
if prepare "$build/lookup_finish_read" && break_design "$build/lookup_finish_read" \
     "  assign pool_req_finish = first_read_next;" "  assign pool_req_finish = first_read_head;"; then
  check "$build/lookup_finish_read" functional fail
fi

if [ "$failures" -ne 0 ]; then
  echo "FORMAL FAIL: $failures check(s) failed"
  exit 1
fi
echo "FORMAL PASS"
