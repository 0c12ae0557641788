#!/usr/bin/env bash
# Proof that the deskew buffer's arrival number, loaded apart from the release input, leaves every
# output as the version before that change gave it (arrival_equivalence.sv), and two broken copies
# that the proof must fail on.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${FORMAL_BUILD:-$root/build/formal}
limit_seconds=600
failures=0

# The deskew buffer as it stood before its arrival number loaded apart from the release input
reference_commit=8f0c338

# The deskew buffer whose arrival number loads apart from the release input, as it stood before its
# number check of markers reported without a number, which the proof does not cover
design_commit=bdf6c9f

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
  cp "$root/rtl/hdb_pkg.sv" "$root/rtl/hdb_clock_gate.sv" \
     "$here/gating_cell.sv" "$here/arrival_equivalence.sv" "$folder/source/"
  cp "$here/arrival_equivalence.sby" "$folder/"
  if ! git -C "$root" show "$design_commit:rtl/hdb_deskew.sv" > "$folder/source/hdb_deskew.sv" \
     || ! grep -q '^module hdb_deskew$' "$folder/source/hdb_deskew.sv"; then
    echo "FAIL: no deskew buffer at commit $design_commit"
    failures=$((failures + 1))
    return 1
  fi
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
  work=$folder/arrival_equivalence_$task
  (cd "$folder" && timeout "$limit_seconds" sby -f arrival_equivalence.sby "$task" > "$folder/$task.log" 2>&1)
  status=$(cut -d' ' -f1 "$work/status" 2>/dev/null)
  failed_line=$(sed -n 's/.*failed assertion .* at arrival_equivalence\.sv:\([0-9]*\)\..*/\1/p' \
    "$work/logfile.txt" 2>/dev/null | head -n 1)
  text=""
  if [ -n "$failed_line" ]; then
    text=$(sed -n "${failed_line}p" "$here/arrival_equivalence.sv" | sed 's/^[[:space:]]*//')
  fi
  if [ "$expected" = pass ]; then
    if [ "$status" = PASS ] && { [ "$task" = reach ] || grep -q 'successful proof' "$work/logfile.txt"; }; then
      if [ "$task" = reach ]; then
        # Cover mode passes only when every cover statement is reached
        echo "PASS $name: all $(grep -c '^ *cover (' "$here/arrival_equivalence.sv") cases reached"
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

if prepare "$build/arrival"; then
  check "$build/arrival" functional pass
  check "$build/arrival" reach pass
fi

# A select that loads the entering word whenever a marker enters, even behind a marker at the head
if prepare "$build/arrival_any_entry" && break_design "$build/arrival_any_entry" \
     "      if (buffer_unmarked & entry_mark) begin" "      if (entry_mark) begin"; then
  check "$build/arrival_any_entry" functional fail
fi

# A clock gate that leaves out the arrival at the head
if prepare "$build/arrival_no_head" && break_design "$build/arrival_no_head" \
     "    .enable    ((buffer_unmarked & (entry_mark | rd_marker_held)) | head_arrival)," \
     "    .enable    (buffer_unmarked & (entry_mark | rd_marker_held)),"; then
  check "$build/arrival_no_head" functional fail
fi

if [ "$failures" -ne 0 ]; then
  echo "FORMAL FAIL: $failures check(s) failed"
  exit 1
fi
echo "FORMAL PASS"
