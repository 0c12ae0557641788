#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

LEVELS = ("partition", "flat")
CORNERS = ("slow", "fast")
MODES = ("func", "shift")

LIMIT_COMMAND = re.compile(r"^\s*set_max_transition\b(.*)$")
CLOCK_OBJECTS = re.compile(r"^\[\s*get_clocks\s+\{?\s*([^\]\}]+?)\s*\}?\s*\]$")


def sdc_limits(files):
    """Slew limits that bind clock pins, as (clock pattern, limit). '*' stands for every clock."""
    limits = []
    for path in files:
        text = Path(path).read_text().replace("\\\n", " ")
        for line in text.splitlines():
            match = LIMIT_COMMAND.match(line)
            if not match:
                continue
            words = match[1].split()
            flags = [word for word in words if word.startswith("-")]
            values = [word for word in words if re.fullmatch(r"\d+(\.\d+)?", word)]
            objects = match[1].split(values[0], 1)[1].strip() if values else ""
            if "-data_path" in flags:
                continue
            if len(values) != 1 or set(flags) - {"-clock_path", "-rise", "-fall"}:
                raise RuntimeError(f"{path}: unparsed limit '{line.strip()}'")
            if "-clock_path" in flags:
                clocks = CLOCK_OBJECTS.match(objects)
                if objects == "[all_clocks]":
                    limits.append(("*", float(values[0])))
                elif clocks:
                    limits.extend((name, float(values[0])) for name in clocks[1].split())
                else:
                    raise RuntimeError(f"{path}: unparsed clock objects in '{line.strip()}'")
            elif objects == "[current_design]":
                limits.append(("*", float(values[0])))
    return limits


def group_body(text, start):
    """Text of the Liberty group whose opening brace follows start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[opening:index + 1]
    raise RuntimeError("unbalanced Liberty group")


class LibraryLimits:
    """max_transition of a cell's pin, or the library's default where the pin has none."""

    def __init__(self, files):
        self.texts = [Path(path).read_text() for path in files]
        self.cache = {}

    def limit(self, cell, pin):
        if (cell, pin) in self.cache:
            return self.cache[(cell, pin)]
        for text in self.texts:
            found = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", text)
            if not found:
                continue
            body = group_body(text, found.end())
            pin_group = re.search(rf"\bpin\s*\(\s*\"?{re.escape(pin)}\"?\s*\)", body)
            own = re.search(r"max_transition\s*:\s*\"?([\d.]+)", group_body(body, pin_group.end())) if pin_group else None
            default = re.search(r"default_max_transition\s*:\s*\"?([\d.]+)", text)
            if not own and not default:
                raise RuntimeError(f"no max_transition for {cell}/{pin}")
            self.cache[(cell, pin)] = float((own or default)[1])
            return self.cache[(cell, pin)]
        raise RuntimeError(f"cell {cell} not found in the Liberty files")


def read_session(folder):
    if not (folder / "done").is_file():
        raise RuntimeError(f"{folder}: the session did not complete")
    with open(folder / "clock_slew.tsv", newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise RuntimeError(f"{folder}: no clock tree pin")
    for row in rows:
        if row["slew_ns"] == "NA":
            raise RuntimeError(f"{folder}: no slew at {row['pin']}")
        row["slew_ns"] = float(row["slew_ns"])
    libraries = (folder / "libraries.txt").read_text().split()
    return rows, libraries


def main():
    parser = argparse.ArgumentParser(description="Slew at every clock tree pin against the clock-path limit.")
    parser.add_argument("--sessions", type=Path, required=True, help="folder of the timing sessions")
    parser.add_argument("--stage", required=True, help="what was timed, printed with the figures")
    parser.add_argument("--sdc", action="append", default=[], metavar="LEVEL_MODE=FILE,...",
                        help="constraints of each level and mode")
    args = parser.parse_args()

    constraints = {}
    for item in args.sdc:
        key, _, files = item.partition("=")
        constraints[key] = files.split(",")

    print(f"Clock-path slew: {args.stage}")
    passed = 0
    failed = 0
    for level in LEVELS:
        for corner in CORNERS:
            for mode in MODES:
                label = f"{level} {corner} {mode}"
                try:
                    limits = sdc_limits(constraints[f"{level}_{mode}"])
                    rows, libraries = read_session(args.sessions / f"{level}_{corner}_{mode}")
                    library = LibraryLimits(libraries)
                    judged = []
                    for row in rows:
                        clocks = row["clocks"].split(",")
                        bound = [limit for pattern, limit in limits
                                 if any(fnmatch.fnmatchcase(clock, pattern) for clock in clocks)]
                        if bound:
                            judged.append((row, min(bound), "the constraints' clock-path limit"))
                        else:
                            pin = row["pin"].rsplit("/", 1)[1]
                            judged.append((row, library.limit(row["cell"], pin), "the library's limit"))
                except (OSError, RuntimeError, KeyError, ValueError) as error:
                    print(f"FAIL  {label}: {error}")
                    failed += 1
                    continue

                over = [item for item in judged if item[0]["slew_ns"] > item[1]]
                worst, worst_limit, _ = max(judged, key=lambda item: item[0]["slew_ns"])
                tightest, tightest_limit, _ = min(judged, key=lambda item: item[1] - item[0]["slew_ns"])
                sources = " and ".join(sorted({item[2] for item in judged}))
                status = "FAIL" if over else "PASS"
                passed += status == "PASS"
                failed += status == "FAIL"
                print(f"{status}  {label}: worst {worst['slew_ns']:.3f} ns at {worst['pin']} ({worst['cell']}, limit "
                      f"{worst_limit}), least margin {tightest_limit - tightest['slew_ns']:.3f} ns at {tightest['pin']} "
                      f"(limit {tightest_limit}), {len(over)} of {len(judged)} pins over ({sources})")
                for row, limit, _ in sorted(over, key=lambda item: item[1] - item[0]["slew_ns"])[:10]:
                    print(f"        {row['slew_ns']:.3f} ns  {row['pin']}  limit {limit}")
                if not limits:
                    print(f"INFO  {label}: the constraints set no clock-path limit, so each pin has its library's")

    print(f"clock-path slew: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
