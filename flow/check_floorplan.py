import argparse
import os
import re
import sys
from fnmatch import fnmatchcase
from pathlib import Path

# The netlist's cell area is counted as the utilization check counts it.
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "checks"))
import utilization  # noqa: E402


class CheckError(Exception):
    pass


# LEVEL RULES
# Pin sides as the interface note gives them, in the level's own frame. A pin that matches no
# pattern fails.
TOP_SIDES = [
    ("north", ["core_clk", "rst_core_n", "road_*"]),
    ("south", ["lane*", "rx_clk*", "rst_rx*"]),
    ("west", ["seed_*"]),
    ("east", ["apb_*", "pclk", "rst_apb_n", "test_mode", "scan_*"]),
]
PARTITION_SIDES = [
    ("south", ["lane_*", "rx_clk", "rst_rx_n"]),
    ("east", ["*"]),
]
PARTITION_MASTER = "hdb_partition"
PARTITION_NAMES = ["u_part0", "u_part1", "u_part2", "u_part3"]
PARTITION_ORIENTATIONS = ["R0", "R0", "MY", "MY"]
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv_",)

DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90",
                    "FE": "MY90"}


# LEF
def read_lefs(paths):
    masters = {}
    layers = []
    sites = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            if re.search(r"^\s*TYPE\s+ROUTING\s*;", match.group(2), re.M) and match.group(1) not in layers:
                layers.append(match.group(1))
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                raise CheckError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            masters[match.group(1)] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                       "class": kind.group(1).split()[0], "spacer": "SPACER" in kind.group(1),
                                       "pins": pins}
    if not masters or not layers:
        raise CheckError("the LEF files hold no macro or no routing layer")
    return masters, sites, layers


# FLOW SETTINGS
# Plain assignments of the make files, with $(NAME) references expanded. Anything else a setting
# holds stays as written, so a setting the checks need fails when it is not plain.
def read_settings(paths):
    raw = {}
    for path in paths:
        text = Path(path).read_text().replace("\\\n", " ")
        for line in text.splitlines():
            match = re.match(r"^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|=)\s*(.*?)\s*$", line)
            if match and not line.lstrip().startswith("#"):
                if match.group(2) == "?=" and match.group(1) in raw:
                    continue
                raw[match.group(1)] = match.group(3)

    def expand(value, depth=0):
        if depth > 20:
            raise CheckError(f"settings refer to each other without end: {value}")
        return re.sub(r"\$\((\w+)\)", lambda ref: expand(raw[ref.group(1)], depth + 1) if ref.group(1) in raw
                      else os.environ.get(ref.group(1), ref.group(0)), value)

    return {name: expand(value) for name, value in raw.items()}


def setting(settings, name):
    if name not in settings:
        raise CheckError(f"flow setting {name} is missing")
    value = settings[name]
    if "$" in value:
        raise CheckError(f"flow setting {name} = {value} is not a plain value")
    return value


def number_setting(settings, name):
    value = setting(settings, name)
    try:
        return float(value)
    except ValueError:
        raise CheckError(f"flow setting {name} = {value} is not a number") from None


# DEF
def def_section(text, name, required=True):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not match:
        if required:
            raise CheckError(f"the DEF has no {name} section")
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def oriented_box(x, y, width, height, orientation):
    if orientation in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def transform(rect, x, y, orientation):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turned = {
        "R0": lambda u, v: (u, v), "R180": lambda u, v: (-u, -v), "MY": lambda u, v: (-u, v),
        "MX": lambda u, v: (u, -v), "R90": lambda u, v: (-v, u), "R270": lambda u, v: (v, -u),
        "MX90": lambda u, v: (v, u), "MY90": lambda u, v: (-v, -u),
    }[orientation]
    points = [turned(u, v) for u, v in corners]
    return (x + min(p[0] for p in points), y + min(p[1] for p in points),
            x + max(p[0] for p in points), y + max(p[1] for p in points))


def read_def(path, masters, sites):
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    layout = {"die": tuple(int(value) / scale for value in die.groups()), "rows": [], "components": {},
              "pins": {}, "blockages": [], "nets": {}, "wire_layers": set(), "supply_layers": set()}

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", text, re.M):
        x, y = int(match.group(2)) / scale, int(match.group(3)) / scale
        columns, lines = int(match.group(4)), int(match.group(5))
        step_x = int(match.group(6) or 0) / scale
        if lines != 1 or match.group(1) not in sites:
            raise CheckError(f"{path}: row of site {match.group(1)} with {lines} lines is not understood")
        layout["rows"].append((x, y, x + columns * step_x, y + sites[match.group(1)][1]))
    if not layout["rows"]:
        raise CheckError(f"{path}: no ROW")

    for item in def_section(text, "COMPONENTS"):
        words = item.split()
        if len(words) < 3 or words[0] != "-":
            raise CheckError(f"{path}: component not understood: {item[:80]}")
        name, master_name = words[1], words[2]
        if master_name not in masters:
            raise CheckError(f"{path}: component master {master_name} is in no LEF file")
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        if not place:
            raise CheckError(f"{path}: component {name} is not placed")
        orientation = DEF_ORIENTATIONS[place.group(4)]
        master = masters[master_name]
        x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
        layout["components"][name] = {"master": master_name, "orientation": orientation, "x": x, "y": y,
                                      "box": oriented_box(x, y, master["width"], master["height"], orientation)}

    for item in def_section(text, "PINS"):
        name = re.match(r"-\s+(\S+)", item)
        if not name:
            raise CheckError(f"{path}: pin not understood: {item[:80]}")
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", item)
        use = re.search(r"\+\s*USE\s+(\w+)", item)
        shapes = []
        for port in re.split(r"\+\s*PORT\b", item)[1:] or [item]:
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            for layer, x1, y1, x2, y2 in re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+\w+\s+\d+)*\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                                    r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                if not place:
                    continue
                rect = tuple(int(value) / scale for value in (x1, y1, x2, y2))
                shapes.append((layer, transform(rect, int(place.group(1)) / scale, int(place.group(2)) / scale,
                                                DEF_ORIENTATIONS[place.group(3)])))
        layout["pins"][name.group(1)] = {"direction": direction.group(1) if direction else "INPUT",
                                         "use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    for item in def_section(text, "BLOCKAGES", required=False):
        words = item.split()
        if len(words) < 2 or words[1] != "PLACEMENT":
            continue
        soft = "SOFT" in words or "PARTIAL" in words
        for x1, y1, x2, y2 in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            layout["blockages"].append({"box": tuple(int(value) / scale for value in (x1, y1, x2, y2)), "soft": soft})

    for item in def_section(text, "SPECIALNETS", required=False):
        layout["supply_layers"].update(re.findall(r"(?:ROUTED|FIXED|COVER|SHIELD|NEW)\s+(\w+)\s+\d+", item))

    for item in def_section(text, "NETS"):
        name = re.match(r"-\s+(\S+)", item)
        if not name:
            raise CheckError(f"{path}: net not understood: {item[:80]}")
        head, _, wiring = item.partition(" + ")
        layout["nets"][name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[name.end():])
        layout["wire_layers"].update(re.findall(r"(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\s+(\w+)", wiring))
    return layout


# GEOMETRY
def overlaps(a, b, slack=1e-6):
    # Boxes that only touch do not overlap. Coordinates are DEF units over the DEF's scale, so a sum
    # such as 4823.52 + 1.92 can come out a rounding error past 4825.44: the slack takes that out.
    return (a[0] < b[2] - slack and b[0] < a[2] - slack and a[1] < b[3] - slack
            and b[1] < a[3] - slack)


def contains(outer, inner, slack=1e-6):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and outer[2] >= inner[2] - slack
            and outer[3] >= inner[3] - slack)


def grown(box, west, south, east, north):
    return (box[0] - west, box[1] - south, box[2] + east, box[3] + north)


def clipped(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


# Area of a region that no macro or hard keep-out covers
def free_area(region, blockers):
    boxes = [clipped(box, region) for box in blockers]
    boxes = [box for box in boxes if box[2] > box[0] and box[3] > box[1]]
    edges = sorted({region[0], region[2]} | {box[0] for box in boxes} | {box[2] for box in boxes})
    covered = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        end = region[1]
        for bottom, top in spans:
            bottom = max(bottom, end)
            if top > bottom:
                covered += (right - left) * (top - bottom)
                end = top
    return (region[2] - region[0]) * (region[3] - region[1]) - covered


# CHECKS
class Report:
    def __init__(self):
        self.failed = False

    def line(self, passed, name, detail, notes=()):
        self.failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'} {name:<18} {detail}")
        for note in list(notes)[:20]:
            print(f"     {note}")
        if len(notes) > 20:
            print(f"     and {len(notes) - 20} more")

    def info(self, name, detail):
        print(f"INFO {name:<18} {detail}")


def is_macro(masters, component):
    return masters[component["master"]]["class"] == "BLOCK"


def partitions_of(layout):
    return sorted((name for name, item in layout["components"].items() if item["master"] == PARTITION_MASTER),
                  key=lambda name: layout["components"][name]["x"])


def srams_of(layout, masters):
    return sorted(name for name, item in layout["components"].items()
                  if is_macro(masters, item) and item["master"] != PARTITION_MASTER)


def core_of(layout):
    rows = layout["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows),
            max(row[3] for row in rows))


def check_utilization(report, args, layout, masters, settings):
    planned = number_setting(settings, "FLOORPLAN_UTILIZATION")
    report.line(planned == args.utilization, "utilization_plan",
                f"FLOORPLAN_UTILIZATION {planned:g}%, target {args.utilization:g}%")

    core = core_of(layout)
    region = core
    name = "core"
    if args.level != PARTITION_MASTER:
        partitions = partitions_of(layout)
        if len(partitions) != 4:
            raise CheckError(f"{len(partitions)} partitions in the DEF, expected 4")
        # Between the channels beside u_part1 and u_part2, as the floorplan sizes it
        channel = number_setting(settings, "PARTITION_CHANNEL")
        west = layout["components"][partitions[1]]["box"][2] + channel
        east = layout["components"][partitions[2]]["box"][0] - channel
        region = (west, core[1], east, core[3])
        name = "top logic region"
    blockers = [item["box"] for item in layout["components"].values() if is_macro(masters, item)]
    blockers += [item["box"] for item in layout["blockages"] if not item["soft"]]
    free = free_area(region, blockers)
    if free <= 0:
        raise CheckError(f"no free row area in the {name}")

    twins = utilization.read_scan_twins(args.scan_twins)
    lef_masters = {key: (value["width"], value["height"], [value["class"]]) for key, value in masters.items()}
    _, with_twins, synthesized_cells = utilization.netlist_area(args.netlist, args.level, lef_masters, twins)
    figure = 100.0 * with_twins / free
    report.line(figure <= args.utilization + args.tolerance, "utilization",
                f"{figure:.1f}% ({synthesized_cells} synthesized cells, {with_twins:.0f} um2 with scan flops, "
                f"over {free:.0f} um2 free in the {name}), target {args.utilization:g}%, "
                f"at most {args.utilization + args.tolerance:g}%")

    placed_area = 0.0
    placed_cells = 0
    for item in layout["components"].values():
        master = masters[item["master"]]
        centre_x = (item["box"][0] + item["box"][2]) / 2
        if master["class"] == "CORE" and not master["spacer"] and region[0] <= centre_x <= region[2]:
            placed_area += master["width"] * master["height"]
            placed_cells += 1
    report.info("utilization_placed", f"{100.0 * placed_area / free:.1f}% ({placed_cells} placed cells, "
                f"{placed_area:.0f} um2, {100.0 * (placed_area / with_twins - 1):+.1f}% over synthesis), reported only")


# Keep-outs: SRAM_HALO on each side of an SRAM, or SRAM_PIN_HALO on its pin edge and SRAM_END_HALO
# on its west and east ends where the level sets them. The kit's SRAMs have their pins on the bottom
# edge, which faces south unless the macro is flipped (MX).
def keep_out_sides(settings, orientation):
    halo = number_setting(settings, "SRAM_HALO")
    pin_halo = number_setting(settings, "SRAM_PIN_HALO") if "SRAM_PIN_HALO" in settings else halo
    end_halo = number_setting(settings, "SRAM_END_HALO") if "SRAM_END_HALO" in settings else halo
    if orientation in ("MX", "R180"):
        return end_halo, halo, end_halo, pin_halo
    return end_halo, pin_halo, end_halo, halo


def check_keep_outs(report, layout, masters, settings):
    halo = number_setting(settings, "SRAM_HALO")
    placer_halo = setting(settings, "MACRO_PLACE_HALO").split()
    core = core_of(layout)
    faults = []
    if [float(value) for value in placer_halo] != [halo, halo]:
        faults.append(f"MACRO_PLACE_HALO {' '.join(placer_halo)} is not the SRAM halo {halo:g}")

    srams = srams_of(layout, masters)
    if not srams:
        raise CheckError("no SRAM in the DEF")
    hard = [item["box"] for item in layout["blockages"] if not item["soft"]]
    keep_outs = []
    for name in srams:
        item = layout["components"][name]
        sides = keep_out_sides(settings, item["orientation"])
        ring = clipped(grown(item["box"], *sides), core)
        keep_outs.append((name, ring))
        if not any(contains(clipped(blockage, core), ring) and contains(ring, clipped(blockage, core)) for blockage in hard):
            covering = [blockage for blockage in hard if contains(blockage, ring)]
            found = f", the one that covers it is ({', '.join(f'{value:.2f}' for value in covering[0])})" if covering else ""
            faults.append(f"{name}: no placement blockage is its keep-out ({', '.join(f'{value:.2f}' for value in ring)}; W S E N "
                          f"{' '.join(f'{side:g}' for side in sides)} um){found}")

    keep_outs += [(name, item["box"]) for name, item in layout["components"].items()
                  if item["master"] == PARTITION_MASTER]
    keep_outs += [("placement blockage", box) for box in hard]
    inside = []
    for name, item in layout["components"].items():
        if masters[item["master"]]["class"] != "CORE":
            continue
        for owner, box in keep_outs:
            if overlaps(item["box"], box):
                inside.append(f"{name} ({item['master']}) inside the keep-out of {owner}")
                break
    end_halo, pin_halo, _, back_halo = keep_out_sides(settings, "R0")
    report.line(not faults and not inside, "keep_outs",
                f"{len(srams)} SRAMs with keep-outs of {pin_halo:g} um on the pin edge, {end_halo:g} um at the ends and "
                f"{back_halo:g} um on the back, {len(faults)} faults, {len(inside)} cells inside keep-outs",
                faults + inside)


def pin_side(shapes, die):
    sides = set()
    for _, (x1, y1, x2, y2) in shapes:
        if abs(x1 - die[0]) < 1e-6:
            sides.add("west")
        if abs(x2 - die[2]) < 1e-6:
            sides.add("east")
        if abs(y1 - die[1]) < 1e-6:
            sides.add("south")
        if abs(y2 - die[3]) < 1e-6:
            sides.add("north")
    return sides


def check_pins(report, args, layout):
    rules = PARTITION_SIDES if args.level == PARTITION_MASTER else TOP_SIDES
    faults = []
    counts = {}
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = next((side for side, patterns in rules if any(fnmatchcase(name, p) for p in patterns)), None)
        if wanted is None:
            faults.append(f"{name}: no side is specified for it")
            continue
        if not pin["shapes"]:
            faults.append(f"{name}: not placed")
            continue
        sides = pin_side(pin["shapes"], layout["die"])
        if sides != {wanted}:
            faults.append(f"{name}: on {' and '.join(sorted(sides)) or 'no edge'}, specified {wanted}")
        counts[wanted] = counts.get(wanted, 0) + 1

    # Each lane's pins under its own partition
    if args.level != PARTITION_MASTER:
        partitions = {name: layout["components"][name]["box"] for name in partitions_of(layout)}
        for name, pin in layout["pins"].items():
            lane = re.match(r"(?:lane|rx_clk|rst_rx)(\d)", name)
            if not lane or not pin["shapes"]:
                continue
            owner = f"u_part{lane.group(1)}"
            if owner not in partitions:
                faults.append(f"{name}: no partition {owner}")
                continue
            box = partitions[owner]
            if not all(box[0] <= shape[0] and shape[2] <= box[2] for _, shape in pin["shapes"]):
                faults.append(f"{name}: not under {owner}")
    summary = ", ".join(f"{count} {side}" for side, count in sorted(counts.items()))
    report.line(not faults and bool(counts), "pin_sides", f"{summary}; {len(faults)} faults", faults)


def check_macros(report, args, layout, masters, settings):
    faults = []
    srams = srams_of(layout, masters)
    placed = {name: layout["components"][name] for name in srams}
    core = core_of(layout)
    halo = number_setting(settings, "SRAM_HALO")
    if args.level == PARTITION_MASTER:
        # A stack of unflipped rows, set in from the west edge by the outer logic region
        west_gap = number_setting(settings, "SRAM_WEST_GAP")
        for name, item in placed.items():
            if item["orientation"] != "R0":
                faults.append(f"{name}: {item['orientation']}, expected R0")
            if abs(item["box"][0] - core[0] - west_gap) > halo:
                faults.append(f"{name}: {item['box'][0] - core[0]:.2f} um from the core's west edge, "
                              f"expected {west_gap:.2f}")
        boxes = sorted(item["box"] for item in placed.values())
        if len({box[0] for box in boxes}) > 1:
            faults.append("the SRAMs do not share one west edge")
        stacked = sorted(boxes, key=lambda box: box[1])
        for lower, upper in zip(stacked, stacked[1:]):
            if upper[1] < lower[3]:
                faults.append("two SRAMs overlap in height")
        detail = f"{len(placed)} SRAMs"
    else:
        # One column of pairs from the south, the lower macro of each pair flipped
        column = sorted(placed.items(), key=lambda entry: entry[1]["y"])
        for index, (name, item) in enumerate(column):
            expected = "MX" if index % 2 == 0 else "R0"
            if item["orientation"] != expected:
                faults.append(f"{name}: {item['orientation']}, expected {expected}")
        if len({item["x"] for _, item in column}) > 1:
            faults.append("the SRAMs are not in one column")
        if len(column) % 2:
            faults.append(f"{len(column)} SRAMs do not make pairs")
        partitions = partitions_of(layout)
        if partitions != PARTITION_NAMES:
            faults.append(f"partitions west to east are {' '.join(partitions)}, expected {' '.join(PARTITION_NAMES)}")
        for name, expected in zip(partitions, PARTITION_ORIENTATIONS):
            orientation = layout["components"][name]["orientation"]
            if orientation != expected:
                faults.append(f"{name}: {orientation}, expected {expected}")
        if len(partitions) == 4 and column:
            west = layout["components"][partitions[1]]["box"][2]
            east = layout["components"][partitions[2]]["box"][0]
            if not all(west <= item["box"][0] and item["box"][2] <= east for _, item in column):
                faults.append("the SRAM column is not in the top logic region")
        detail = f"{len(placed)} SRAMs, {len(partitions)} partitions"
    report.line(bool(placed) and not faults, "macro_orientation", f"{detail}, {len(faults)} faults", faults)


def read_chains(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "kind", "instance", "scan_input", "clock"]:
        raise CheckError(f"{path}: not a scan chain table")
    chains = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{path}:{number}: line not understood")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2], fields[3], fields[4]))
    for chain in chains.values():
        chain.sort()
    return chains


def output_pin(kind, scan_input):
    if kind == "partition":
        return scan_input.replace("scan_in", "scan_out")
    return "Q"


def check_chains(report, args, layout, masters, settings):
    wanted = int(number_setting(settings, "SCAN_CHAINS"))
    chains = read_chains(args.chains)
    faults = []
    if wanted != args.scan_chains:
        faults.append(f"SCAN_CHAINS is {wanted}, the specification asks for {args.scan_chains}")
    if sorted(chains) != list(range(args.scan_chains)):
        faults.append(f"chains {sorted(chains)} in the table, expected 0 to {args.scan_chains - 1}")

    # CONNECTIONS
    net_of = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def driver(net):
        for inst, pin in layout["nets"].get(net, []):
            if inst == "PIN":
                if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                    return inst, pin
            elif inst in layout["components"]:
                pins = masters[layout["components"][inst]["master"]]["pins"]
                if pins.get(pin, ("INPUT",))[0] == "OUTPUT":
                    return inst, pin
        return None

    # The source behind a pin, through buffers and pairs of inverters
    def source(inst, pin):
        inverted = False
        for _ in range(64):
            net = net_of.get((inst, pin))
            found = driver(net) if net else None
            if not found:
                return None
            inst, pin = found
            master = layout["components"][inst]["master"] if inst != "PIN" else ""
            if not master.startswith(BUFFERS + INVERTERS):
                return (inst, pin) if not inverted else None
            inverted ^= master.startswith(INVERTERS)
            inputs = [name for name, (direction, use) in masters[master]["pins"].items()
                      if direction == "INPUT" and use == "SIGNAL"]
            if len(inputs) != 1:
                return None
            pin = inputs[0]
        return None

    flops = {name for name, item in layout["components"].items() if item["master"].startswith("sg13g2_sdf")}
    plain = sorted(name for name, item in layout["components"].items() if item["master"].startswith("sg13g2_df"))
    faults += [f"{name}: a flop without scan" for name in plain]
    seen = {}
    partitions = partitions_of(layout)
    per_chain = []
    for chain, elements in sorted(chains.items()):
        per_chain.append(sum(1 for element in elements if element[1] == "flop"))
        if [element[0] for element in elements] != list(range(len(elements))):
            faults.append(f"chain {chain}: positions are not 0 to {len(elements) - 1}")
        if args.level != PARTITION_MASTER:
            first = elements[0]
            expected = (f"u_part{chain // 2}", f"scan_in[{chain % 2}]")
            if first[1] != "partition" or (first[2], first[3]) != expected:
                faults.append(f"chain {chain}: starts at {first[2]}/{first[3]}, expected {expected[0]}/{expected[1]}")
        previous = ("PIN", f"scan_in[{chain}]")
        for position, kind, inst, scan_input in elements:
            if inst not in layout["components"]:
                faults.append(f"chain {chain}: {inst} is not in the DEF")
                previous = None
                continue
            if kind == "flop":
                if inst in seen:
                    faults.append(f"{inst}: in chain {seen[inst]} and chain {chain}")
                seen[inst] = chain
            found = source(inst, scan_input)
            if previous and found != previous:
                faults.append(f"chain {chain} position {position}: {inst}/{scan_input} is driven from "
                              f"{'/'.join(found) if found else 'nothing traceable'}, expected {'/'.join(previous)}")
            previous = (inst, output_pin(kind, scan_input))
        if previous and source("PIN", f"scan_out[{chain}]") != previous:
            faults.append(f"chain {chain}: scan_out[{chain}] is not driven from {'/'.join(previous)}")
    if args.level != PARTITION_MASTER and len(partitions) != 4:
        faults.append(f"{len(partitions)} partitions in the DEF")

    missing = sorted(flops - set(seen))
    faults += [f"{name}: in no chain" for name in missing]
    report.line(not faults and bool(flops), "scan_chains",
                f"{len(chains)} chains ({' '.join(str(count) for count in per_chain)} flops), {len(flops)} scan flops "
                f"in the DEF, {len(missing)} in no chain, {len(faults)} faults", faults)


def check_layers(report, args, layout, settings, layers):
    faults = []
    low = setting(settings, "MIN_ROUTING_LAYER")
    high = setting(settings, "MAX_ROUTING_LAYER")
    for name, value, expected in (("MIN_ROUTING_LAYER", low, args.min_layer),
                                  ("MAX_ROUTING_LAYER", high, args.max_layer)):
        if value != expected:
            faults.append(f"{name} is {value}, expected {expected}")
    for layer in (low, high, args.supply_layer):
        if layer not in layers:
            raise CheckError(f"layer {layer} is not a routing layer of the technology")
    top = layers.index(args.max_layer)
    used = sorted({shape[0] for pin in layout["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                   for shape in pin["shapes"]})
    for layer in used:
        if layer not in layers or not layers.index(low) <= layers.index(layer) <= top:
            faults.append(f"pins on {layer}, outside {low} to {high}")
    for layer in sorted(layout["wire_layers"]):
        if layer not in layers or layers.index(layer) > top:
            faults.append(f"signal wires on {layer}, above {args.max_layer}")
    supply = sorted((layer for layer in layout["supply_layers"] if layer in layers), key=layers.index)
    if not supply:
        faults.append("no supply wires in the DEF")
    elif supply[-1] != args.supply_layer:
        faults.append(f"the supply grid reaches {supply[-1]}, expected {args.supply_layer}")
    report.line(not faults, "routing_layers",
                f"signals {low} to {high}, pins on {' '.join(used)}, "
                f"{len(layout['wire_layers'])} signal wire layers, supply on {' '.join(supply)}; {len(faults)} faults",
                faults)


def main():
    parser = argparse.ArgumentParser(description="placed floorplan and scan against their targets")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", action="append", required=True, help="make file with the level's settings")
    parser.add_argument("--chains", required=True, help="scan chain table of the level")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--scan-twins", required=True, help="flow script with the scan twin table")
    parser.add_argument("--utilization", type=float, required=True, help="target in percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="points above the target that still pass")
    parser.add_argument("--scan-chains", type=int, required=True)
    parser.add_argument("--min-layer", required=True)
    parser.add_argument("--max-layer", required=True)
    parser.add_argument("--supply-layer", required=True, help="highest layer of the level's supply grid")
    args = parser.parse_args()

    report = Report()
    try:
        for path in args.lef + args.settings + [args.def_file, args.chains, args.netlist, args.scan_twins]:
            if not Path(path).is_file():
                raise CheckError(f"input {path} is missing")
        masters, sites, layers = read_lefs(args.lef)
        settings = read_settings(args.settings)
        layout = read_def(args.def_file, masters, sites)
        report.info("layout", f"{args.level}: die {layout['die'][2] - layout['die'][0]:.2f} x "
                    f"{layout['die'][3] - layout['die'][1]:.2f} um, {len(layout['components'])} components")
        checks = [("utilization", lambda: check_utilization(report, args, layout, masters, settings)),
                  ("keep_outs", lambda: check_keep_outs(report, layout, masters, settings)),
                  ("pin_sides", lambda: check_pins(report, args, layout)),
                  ("macro_orientation", lambda: check_macros(report, args, layout, masters, settings)),
                  ("scan_chains", lambda: check_chains(report, args, layout, masters, settings)),
                  ("routing_layers", lambda: check_layers(report, args, layout, settings, layers))]
        for name, check in checks:
            try:
                check()
            except (CheckError, utilization.CheckError, OSError) as error:
                report.line(False, name, str(error))
    except (CheckError, utilization.CheckError, OSError) as error:
        report.line(False, "inputs", str(error))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
