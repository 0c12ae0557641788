import argparse
import re
import sys
from pathlib import Path

PARTITIONS = 4


class CheckError(Exception):
    pass


# Minimum reset lengths from the specification's reset table; rst_rx<N>_n stands for every lane
def specified_lengths(path):
    text = Path(path).read_text()
    section = re.search(r"^Resets\n-+\n(.*?)^\S[^\n]*\n-+\n", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no section Resets")
    lengths = {}
    for row in re.split(r"^\s*\* - ", section.group(1), flags=re.M)[1:]:
        name = re.match(r"``(\w+(?:<N>)?\w*)``", row)
        cells = re.split(r"^\s*- ", row, flags=re.M)
        length = re.match(r"([\d.]+) ns\b", cells[-1].strip()) if len(cells) == 3 else None
        if not name:
            continue
        if not length:
            raise CheckError(f"{path}: reset {name.group(1)} has no length in ns")
        names = [name.group(1)]
        if "<N>" in names[0]:
            names = [names[0].replace("<N>", str(lane)) for lane in range(PARTITIONS)]
        for each in names:
            lengths[each] = float(length.group(1))
    if not lengths:
        raise CheckError(f"{path}: no reset in the reset table")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="control outputs after reset, from a four-state simulation log")
    parser.add_argument("--run", required=True, help="name of the run, such as rtl or netlist")
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    parser.add_argument("--spec", required=True, help="specification with the reset table")
    args = parser.parse_args()

    run = args.run
    try:
        lengths = specified_lengths(args.spec)
        lines = args.log.read_text(errors="replace").splitlines()
    except (CheckError, OSError) as error:
        print(f"FAIL {run}: {error}")
        return 1

    failed = False
    if args.status != 0:
        print(f"FAIL {run} simulation ended with status {args.status} (124 is the time-out), see {args.log}")
        failed = True

    # LOG
    applied = {}
    controls = []
    declared = None
    ended = False
    for line in lines:
        if not line.startswith("RESET_OUTPUTS "):
            continue
        words = line.split()
        reset = re.fullmatch(r"RESET_OUTPUTS reset (\w+) at ([\d.]+) ns length ([\d.]+) ns", line)
        control = re.fullmatch(r"RESET_OUTPUTS control (\S+) samples (\d+) high (\d+) unknown (\d+)(.*)", line)
        if reset:
            applied.setdefault(reset.group(1), []).append(float(reset.group(3)))
        elif control:
            controls.append((control.group(1), int(control.group(2)), int(control.group(3)), int(control.group(4)),
                             control.group(5).strip()))
        elif words[1] == "controls" and len(words) == 3 and words[2].isdigit():
            declared = int(words[2])
        elif words[1] == "end":
            ended = True
        elif words[1] != "checking":
            print(f"FAIL {run} log line not understood: {line}")
            failed = True

    if not ended:
        print(f"FAIL {run} simulation did not reach its end marker")
        return 1

    # RESETS AT THEIR MINIMUM LENGTH
    for name, length in lengths.items():
        seen = applied.get(name, [])
        if not seen:
            print(f"FAIL {run} reset {name} never applied, specified minimum {length:g} ns")
            failed = True
        elif any(abs(value - length) > 0.001 for value in seen):
            print(f"FAIL {run} reset {name} applied at {', '.join(f'{value:g}' for value in seen)} ns, "
                  f"specified minimum {length:g} ns")
            failed = True
        else:
            print(f"PASS {run} reset {name} applied {len(seen)} times at {length:g} ns, specified minimum {length:g} ns")
    for name in applied:
        if name not in lengths:
            print(f"FAIL {run} reset {name} is not in the specification's reset table")
            failed = True

    # CONTROL OUTPUTS
    if declared is None or declared == 0 or declared != len(controls):
        print(f"FAIL {run} {len(controls)} control outputs reported, the bench declares {declared}")
        failed = True
    for name, samples, highs, unknowns, first in controls:
        verdict = "PASS" if samples > 0 and unknowns == 0 else "FAIL"
        failed |= verdict == "FAIL"
        detail = f", {first}" if first else ""
        print(f"{verdict} {run} {name} unknown in {unknowns} of {samples} samples (high in {highs}){detail}, limit 0")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
