import argparse
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


# LEF
def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                raise CheckError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1).split())
        for match in re.finditer(r"^[ \t]*SITE[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not masters:
        raise CheckError("no macro in the LEF files")
    return masters, sites


def is_block(master):
    return master[2][0] == "BLOCK"


def is_spacer(master):
    return master[2][0] == "CORE" and "SPACER" in master[2]


# Flops are counted at the size of their scan twin, as the floorplan counts them
def read_scan_twins(path):
    text = Path(path).read_text()
    match = re.search(r"set\s+::scan_twins\s*\{([^}]*)\}", text)
    if not match:
        raise CheckError(f"{path}: no scan_twins table")
    words = match.group(1).split()
    if not words or len(words) % 2:
        raise CheckError(f"{path}: scan_twins table is not in pairs")
    return dict(zip(words[0::2], words[1::2]))


# NETLIST
VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
                    "supply1", "tri", "parameter", "localparam", "defparam"}


def netlist_masters(path, top):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+([^\s(;]+)[^;]*;(.*?)\bendmodule\b", text, re.S):
        counts = {}
        for statement in match.group(2).split(";"):
            words = statement.split()
            if not words or words[0] in VERILOG_KEYWORDS or words[0].startswith("`"):
                continue
            if len(words) < 2 or "(" not in statement:
                raise CheckError(f"{path}: statement not understood: {' '.join(words)[:80]}")
            counts[words[0]] = counts.get(words[0], 0) + 1
        modules[match.group(1)] = counts
    if top not in modules:
        raise CheckError(f"{path}: no module {top}")

    # Submodules of a hierarchical netlist are flattened into their cells
    def flatten(name, depth):
        if depth > 64:
            raise CheckError(f"{path}: module hierarchy too deep at {name}")
        total = {}
        for master, count in modules[name].items():
            inner = flatten(master, depth + 1) if master in modules else {master: 1}
            for cell, number in inner.items():
                total[cell] = total.get(cell, 0) + number * count
        return total

    return flatten(top, 0)


def netlist_area(path, top, masters, twins):
    plain = 0.0
    with_twins = 0.0
    cells = 0
    for name, count in netlist_masters(path, top).items():
        if name not in masters:
            raise CheckError(f"{path}: cell {name} is in no LEF file")
        width, height, _ = masters[name]
        if is_block(masters[name]):
            continue
        twin_width = width
        if name in twins:
            if twins[name] not in masters:
                raise CheckError(f"scan twin {twins[name]} of {name} is in no LEF file")
            twin_width = masters[twins[name]][0]
        plain += count * width * height
        with_twins += count * twin_width * height
        cells += count
    if cells == 0:
        raise CheckError(f"{path}: no standard cell")
    return plain, with_twins, cells


# DEF
def def_statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}\b", text, re.S | re.M)
    if not match:
        return None
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def read_def(path, masters, sites):
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) != 2:
        raise CheckError(f"{path}: DIEAREA is not a rectangle")

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", text, re.M):
        site, x, y, columns, lines = match.group(1), int(match.group(2)), int(match.group(3)), \
            int(match.group(4)), int(match.group(5))
        if site not in sites:
            raise CheckError(f"{path}: site {site} is in no LEF file")
        width, height = sites[site]
        step_y = int(match.group(7) or 0) / scale
        for line in range(lines):
            bottom = y / scale + line * step_y
            rows.append((x / scale, bottom, x / scale + columns * width, bottom + height))

    components = def_statements(text, "COMPONENTS")
    if components is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    cells = 0
    cell_area = 0.0
    blocks = []
    for item in components:
        words = item.split()
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: component not understood: {item[:80]}")
        name, master_name = words[1], words[2]
        if master_name not in masters:
            raise CheckError(f"{path}: component master {master_name} is in no LEF file")
        width, height, _ = masters[master_name]
        if is_block(masters[master_name]):
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", item)
            if not place:
                raise CheckError(f"{path}: macro {name} is not placed")
            x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = [x, y, x + width, y + height]
            halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", item)
            if halo:
                left, bottom, right, top = (int(value) / scale for value in halo.groups())
                box = [box[0] - left, box[1] - bottom, box[2] + right, box[3] + top]
            blocks.append((name, master_name, tuple(box)))
        elif not is_spacer(masters[master_name]):
            cells += 1
            cell_area += width * height

    keep_outs = []
    for item in def_statements(text, "BLOCKAGES") or []:
        words = item.split()
        if len(words) < 2 or words[1] != "PLACEMENT":
            continue
        if "SOFT" in words or "PARTIAL" in words:
            continue
        for x1, y1, x2, y2 in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            keep_outs.append((int(x1) / scale, int(y1) / scale, int(x2) / scale, int(y2) / scale))

    return {"die": points, "rows": rows, "cells": cells, "cell_area": cell_area, "blocks": blocks,
            "keep_outs": keep_outs}


# FREE AREA
# Row length that no macro, halo or hard keep-out covers. A keep-out that reaches into a row at all
# takes that stretch of the row, because no cell can stand there.
def free_area(layout):
    blockers = [box for _, _, box in layout["blocks"]] + layout["keep_outs"]
    total = 0.0
    for left, bottom, right, top in layout["rows"]:
        spans = sorted((max(left, box[0]), min(right, box[2])) for box in blockers
                       if box[1] < top and box[3] > bottom and box[0] < right and box[2] > left)
        covered = 0.0
        end = left
        for start, stop in spans:
            start = max(start, end)
            if stop > start:
                covered += stop - start
                end = stop
        total += (right - left - covered) * (top - bottom)
    return total


def main():
    parser = argparse.ArgumentParser(description="standard-cell utilization of a level's free area")
    parser.add_argument("--level", required=True)
    parser.add_argument("--target", type=float, required=True, help="planned utilization in percent")
    parser.add_argument("--margin", type=float, default=1.0, help="points above the target that still pass")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--final", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--scan-twins", required=True, help="flow script that holds the scan twin table")
    parser.add_argument("--partition", help="master of the partitions, whose area is outside the region")
    parser.add_argument("--partitions", type=int, default=4)
    args = parser.parse_args()

    failed = False
    level = args.level
    limit = args.target + args.margin
    try:
        masters, sites = read_lefs(args.lef)
        twins = read_scan_twins(args.scan_twins)
        plain, with_twins, synth_cells = netlist_area(args.netlist, level, masters, twins)
        stages = {}
        for stage, path in (("placed", args.placed), ("final", args.final)):
            if not Path(path).is_file():
                raise CheckError(f"{stage} layout {path} is missing")
            stages[stage] = read_def(path, masters, sites)
    except (CheckError, OSError) as error:
        print(f"FAIL {level} utilization: {error}")
        return 1

    # FLOORPLAN REGION
    for stage, layout in stages.items():
        macros = [block for block in layout["blocks"] if block[1] != args.partition]
        region = "core"
        if args.partition:
            partitions = [block for block in layout["blocks"] if block[1] == args.partition]
            region = "top logic region"
            if len(partitions) != args.partitions:
                print(f"FAIL {level} {stage} {region}: {len(partitions)} instances of {args.partition}, "
                      f"expected {args.partitions}")
                failed = True
                continue
        layout["free"] = free_area(layout)
        rows_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in layout["rows"])
        if layout["free"] <= 0.0:
            print(f"FAIL {level} {stage} {region}: no free row area")
            failed = True
            continue
        die = layout["die"]
        print(f"INFO {level} {stage} {region}: die {die[1][0] - die[0][0]:.2f} x {die[1][1] - die[0][1]:.2f} um, "
              f"rows {rows_area:.0f} um2, {len(macros)} macros, free {layout['free']:.0f} um2")
    if failed:
        return 1

    # SYNTHESIZED
    placed_free = stages["placed"]["free"]
    synth = 100.0 * with_twins / placed_free
    verdict = "PASS" if synth <= limit else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} {level} synthesized {synth:.1f}% ({synth_cells} cells, {with_twins:.0f} um2 with scan flops, "
          f"{100.0 * plain / placed_free:.1f}% as synthesized), limit {limit:.1f}% (target {args.target:.0f}%)")

    # PLACED AND FINAL
    for stage, layout in stages.items():
        figure = 100.0 * layout["cell_area"] / layout["free"]
        print(f"INFO {level} {stage} {figure:.1f}% ({layout['cells']} cells, {layout['cell_area']:.0f} um2), "
              f"{figure - synth:+.1f} points over synthesized, reported only")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
