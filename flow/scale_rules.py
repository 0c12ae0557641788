#!/usr/bin/env python3
"""Writes a copy of an extraction rules file with every capacitance scaled by one factor.

Sign-off extracts with the kit's nominal rules and gives the slow corner's wire capacitance 12% more
(its parasitics' C_UNIT); the timing ECO extracts with a copy scaled the same way, so that it repairs
what sign-off will read. In the rules' distance tables each line is: distance, coupling capacitance,
fringe capacitance, resistance. The two capacitance columns are scaled; distances, resistances and
every other line are copied as they are. A table line of another shape stops the script.
"""
import argparse
import re
import sys

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
TABLE_LINE = re.compile(rf"^({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*$")


def scale(lines, factor):
    out = []
    in_table = False
    rows = 0
    for number, line in enumerate(lines, 1):
        text = line.rstrip("\n")
        if text.startswith("DIST count"):
            in_table = True
            out.append(text)
            continue
        if text.startswith("END DIST"):
            in_table = False
            out.append(text)
            continue
        if in_table:
            match = TABLE_LINE.match(text.strip())
            if not match:
                raise ValueError(f"line {number}: a table line without four numbers: {text!r}")
            distance, coupling, fringe, resistance = match.groups()
            out.append(f"{distance} {float(coupling) * factor:.6g} {float(fringe) * factor:.6g} {resistance}")
            rows += 1
            continue
        out.append(text)
    if in_table:
        raise ValueError("the file ends inside a table")
    if rows == 0:
        raise ValueError("no distance table found")
    return out, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("rules", help="extraction rules file")
    parser.add_argument("--factor", type=float, required=True, help="capacitance factor")
    parser.add_argument("--out", required=True, help="scaled copy")
    args = parser.parse_args()
    with open(args.rules) as stream:
        lines = stream.readlines()
    try:
        out, rows = scale(lines, args.factor)
    except ValueError as error:
        sys.exit(f"scale_rules: {args.rules}: {error}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print(f"scale_rules: {rows} table lines scaled by {args.factor:g} into {args.out}")


if __name__ == "__main__":
    main()
