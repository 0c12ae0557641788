#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

SUMMARY_PATTERN = re.compile(r"^(setup|hold)_(wns|tns) (?:worst slack|tns) (?:max|min) (-?\d+(?:\.\d+)?)$")


def read_session(folder):
    if not (folder / "done").is_file():
        raise RuntimeError(f"{folder}: the session did not complete")
    figures = {}
    for line in (folder / "summary.txt").read_text().splitlines():
        match = SUMMARY_PATTERN.match(line.strip())
        if not match:
            raise RuntimeError(f"{folder}/summary.txt: unparsed line '{line}'")
        figures[(match[1], match[2])] = float(match[3])
    if len(figures) != 4:
        raise RuntimeError(f"{folder}/summary.txt: {len(figures)} of 4 figures")
    with open(folder / "violators.tsv", newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        row["slack_ns"] = float(row["slack_ns"])
    return figures, rows


def main():
    parser = argparse.ArgumentParser(description="Setup and hold of the block timed flat, per corner and mode.")
    parser.add_argument("--sessions", type=Path, required=True, help="folder of the timing sessions")
    parser.add_argument("--level", default="flat", help="session name prefix")
    parser.add_argument("--stage", required=True, help="what was timed, printed with the figures")
    parser.add_argument("--accept", nargs="*", default=[], help="endpoint patterns of accepted misses")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()

    print(f"Flat timing: {args.stage}")
    passed = 0
    failed = 0
    for corner in args.corners:
        for mode in args.modes:
            folder = args.sessions / f"{args.level}_{corner}_{mode}"
            try:
                figures, rows = read_session(folder)
            except (OSError, RuntimeError, KeyError, ValueError) as error:
                print(f"FAIL  {corner} {mode}: {error}")
                failed += 1
                continue
            for check in ("setup", "hold"):
                wns = figures[(check, "wns")]
                tns = figures[(check, "tns")]
                misses = [row for row in rows if row["check"] == check and row["slack_ns"] < 0.0]
                accepted = [row for row in misses if any(fnmatch.fnmatchcase(row["endpoint"], pattern) for pattern in args.accept)]
                open_misses = [row for row in misses if row not in accepted]
                if wns < 0.0 and not misses:
                    status = "FAIL"
                    note = "negative slack without a listed endpoint"
                elif open_misses:
                    status = "FAIL"
                    note = f"{len(open_misses)} endpoints"
                else:
                    status = "PASS"
                    note = f"{len(accepted)} accepted misses" if accepted else "no miss"
                passed += status == "PASS"
                failed += status == "FAIL"
                print(f"{status}  {check} {corner} {mode}: WNS {wns:.3f} ns, TNS {tns:.3f} ns, {note} (limit 0.0)")
                for row in sorted(open_misses, key=lambda row: row["slack_ns"])[:10]:
                    print(f"        {row['slack_ns']:8.3f}  {row['endpoint']}  from {row['startpoint']}")
                for row in sorted(accepted, key=lambda row: row["slack_ns"])[:5]:
                    print(f"        {row['slack_ns']:8.3f}  {row['endpoint']}  accepted")

    print(f"flat timing: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
