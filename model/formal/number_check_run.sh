#!/usr/bin/env bash
# Proof that the deskew buffer's number check of markers reported without a number only adds unnumbered
# pulses without an arrival to the outputs of the buffer before it (number_check_equivalence.sv), and
# two broken copies that the proof must fail on.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${FORMAL_BUILD:-$root/build/formal}
limit_seconds=600
failures=0

# The deskew buffer as it stood before its number check
reference_commit=bdf6c9f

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
  cp "$root/rtl/hdb_pkg.sv" "$root/rtl/hdb_clock_gate.sv" "$root/rtl/hdb_deskew.sv" \
     "$here/gating_cell.sv" "$here/number_check_equivalence.sv" "$folder/source/"
  cp "$here/number_check_equivalence.sby" "$folder/"
  if ! git -C "$root" show "$reference_commit:rtl/hdb_deskew.sv" \
       | sed 's/^module hdb_deskew$/module hdb_deskew_reference/' > "$folder/source/hdb_deskew_reference.sv" \
     || ! grep -q '^module hdb_deskew_reference$' "$folder/source/hdb_deskew_reference.sv"; then
    echo "FAIL: no deskew buffer at commit $reference_commit"
    failures=$((failures + 1))
    return 1
  fi
}

break_design() {
  local folder=$1 from=$2 to=$3
  local file=$folder/source/hdb_deskew.sv
  if ! grep -qF "$from" "$file"; then
    echo "FAIL $(basename "$folder"): line '$from' not found in hdb_deskew.sv"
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
  work=$folder/number_check_equivalence_$task
  (cd "$folder" && timeout "$limit_seconds" sby -f number_check_equivalence.sby "$task" > "$folder/$task.log" 2>&1)
  status=$(cut -d' ' -f1 "$work/status" 2>/dev/null)
  failed_line=$(sed -n 's/.*failed assertion .* at number_check_equivalence\.sv:\([0-9]*\)\..*/\1/p' \
    "$work/logfile.txt" 2>/dev/null | head -n 1)
  text=""
  if [ -n "$failed_line" ]; then
    text=$(sed -n "${failed_line}p" "$here/number_check_equivalence.sv" | sed 's/^[[:space:]]*//')
  fi
  if [ "$expected" = pass ]; then
    if [ "$status" = PASS ] && { [ "$task" = reach ] || grep -q 'successful proof' "$work/logfile.txt"; }; then
      if [ "$task" = reach ]; then
        # Cover mode passes only when every cover statement is reached
        echo "PASS $name: all $(grep -c '^ *cover (' "$here/number_check_equivalence.sv") cases reached"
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

if prepare "$build/number_check"; then
  check "$build/number_check" functional pass
  check "$build/number_check" reach pass
fi

# A mismatch sent as an arrival
if prepare "$build/number_check_as_arrival" && break_design "$build/number_check_as_arrival" \
     "      arrived_q <= entry_arrival | head_arrival | elastic_arrival;" \
     "      arrived_q <= entry_arrival | head_arrival | elastic_arrival | check_mismatch;"; then
  check "$build/number_check_as_arrival" functional fail
fi

# A check that keeps waiting after its release
if prepare "$build/number_check_kept" && break_design "$build/number_check_kept" \
     "      end else if (ts_release) begin
        check_waiting_q <= 1'b0;" \
     "      end else if (1'b0) begin
        check_waiting_q <= 1'b0;"; then
  check "$build/number_check_kept" functional fail
fi

if [ "$failures" -ne 0 ]; then
  echo "FORMAL FAIL: $failures check(s) failed"
  exit 1
fi
echo "FORMAL PASS"
