#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${FORMAL_BUILD:-$root/build/formal}
limit_seconds=600
failures=0

# The deskew buffer as it stood before its late flag was registered
reference_commit=8489117

# The proof is of the change that registered the late flag, and runs on the buffer as it stood at
# that change. The arrivals at deskew entry that came later load the arrival number from the entering
# marker, which the proof's check of that number does not allow.
design_commit=1228499

for tool in sby yosys z3 git python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

# SOURCES
# One folder per design under test, with the proof's files and both versions of the deskew buffer.
prepare() {
  local folder=$1
  rm -rf "$folder"
  mkdir -p "$folder/source"
  local file
  for file in rtl/hdb_pkg.sv rtl/hdb_clock_gate.sv; do
    if ! git -C "$root" show "$design_commit:$file" > "$folder/source/$(basename "$file")"; then
      echo "FAIL: no $file at commit $design_commit"
      failures=$((failures + 1))
      return 1
    fi
  done
  cp "$here/gating_cell.sv" "$here/deskew_equivalence.sv" "$folder/source/"
  cp "$here/deskew_equivalence.sby" "$folder/"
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

# Break the design under test in one line, and make sure the change took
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

# The source line of an assertion, for naming the one that must fail
line_of() {
  grep -nF "$1" "$here/deskew_equivalence.sv" | head -n 1 | cut -d: -f1
}

# Run one task. Expected is "pass", "fail" or "fail:LINE", the assertion that must fail.
check() {
  local folder=$1 task=$2 expected=$3
  local name work status failed_line failed_step text
  name="$(basename "$folder") $task"
  work=$folder/deskew_equivalence_$task

  (cd "$folder" && timeout "$limit_seconds" sby -f deskew_equivalence.sby "$task" > "$folder/$task.log" 2>&1)
  status=$(cut -d' ' -f1 "$work/status" 2>/dev/null)
  failed_line=$(sed -n 's/.*failed assertion .* at deskew_equivalence\.sv:\([0-9]*\)\..*/\1/p' \
    "$work/logfile.txt" 2>/dev/null | head -n 1)
  failed_step=$(sed -n 's/.*failed assertion .* step \([0-9]*\)$/\1/p' "$work/logfile.txt" 2>/dev/null | head -n 1)
  text=""
  if [ -n "$failed_line" ]; then
    text=$(sed -n "${failed_line}p" "$here/deskew_equivalence.sv" | sed 's/^[[:space:]]*//')
  fi

  if [ "$expected" = pass ]; then
    if [ "$status" = PASS ]; then
      if grep -q 'successful proof' "$work/logfile.txt"; then
        echo "PASS $name: proved by induction"
      else
        echo "PASS $name: $(grep -c 'summary: *reached cover statement' "$work/logfile.txt") cases reached"
      fi
    else
      echo "FAIL $name: status '${status:-none}' $text, see $folder/$task.log"
      failures=$((failures + 1))
    fi
    return
  fi

  local line=${expected#fail}
  line=${line#:}
  if [ "$status" = FAIL ] && [ -n "$failed_line" ] && { [ -z "$line" ] || [ "$failed_line" = "$line" ]; }; then
    echo "PASS $name: fails as it must, at step $failed_step on '$text'"
  else
    echo "FAIL $name: expected a failed assertion${line:+ at line $line}, got '${status:-none}' $text"
    failures=$((failures + 1))
  fi
}

late_line=$(line_of "assert (u_design.late == late_before);")
if [ -z "$late_line" ]; then
  echo "FAIL: no late flag assertion in deskew_equivalence.sv"
  exit 1
fi

# DESIGN
if prepare "$build/deskew"; then
  check "$build/deskew" functional pass
  check "$build/deskew" reach pass
  # In test mode every clock gate is open and the head loads each cycle, which the look-ahead does
  # not follow. Both runs must fail; they record where test mode differs.
  check "$build/deskew" test_mode_flag "fail:$late_line"
  check "$build/deskew" test_mode_outputs fail
fi

# BROKEN COPIES
if prepare "$build/deskew_no_lookahead" && break_design "$build/deskew_no_lookahead" \
     "assign store_is_last = store_word[TS_W-1:0] == last_number_q;" \
     "assign store_is_last = head_number == last_number_q;"; then
  check "$build/deskew_no_lookahead" functional "fail:$late_line"
fi

if prepare "$build/deskew_no_release_number" && break_design "$build/deskew_no_release_number" \
     "late_q <= head_load ? store_is_released : head_is_released;" \
     "late_q <= released_q & (head_load ? store_is_last : head_is_last);"; then
  check "$build/deskew_no_release_number" functional "fail:$late_line"
fi

if [ "$failures" -ne 0 ]; then
  echo "FORMAL FAIL: $failures check(s) failed"
  exit 1
fi
echo "FORMAL PASS"
