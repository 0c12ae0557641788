#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")

# TARGETS (ns)
GRAY_SPREAD = 0.6
GRAY_DELAY = 4.0

MODULE_PATTERN = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
INSTANCE_PATTERN = re.compile(r"\b(\w+)\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", re.S)
COMMENT_PATTERN = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def connection(text, port):
    match = re.search(rf"\.{port}\s*\(\s*([^()]*?)\s*\)", text)
    return match[1] if match else ""


def expected_buses(files, synchronizer, top):
    """Multi-bit synchronizers reachable from the top, by instance path and width. Generate blocks are not
    expanded, so a synchronizer inside one is expected without its block's name and then reported missing."""
    modules = {}
    for path in files:
        text = COMMENT_PATTERN.sub("", Path(path).read_text())
        for match in MODULE_PATTERN.finditer(text):
            modules[match[1]] = match[2]
    if synchronizer not in modules:
        raise RuntimeError(f"module {synchronizer} not found in the RTL")
    default = re.search(r"parameter\s+(?:int\s+)?WIDTH\s*=\s*(\d+)", modules[synchronizer])
    default_width = int(default[1]) if default else 1
    first_stage = re.search(r"(\w+)\s*<=\s*d\s*;", modules[synchronizer])
    if not first_stage:
        raise RuntimeError(f"no first stage register found in {synchronizer}")

    buses = []

    def walk(module, prefix):
        body = modules[module]
        for match in INSTANCE_PATTERN.finditer(body):
            child, parameters, name = match[1], match[2] or "", match[3]
            if child not in modules:
                continue
            if child == synchronizer:
                width = re.search(r"\.WIDTH\s*\(\s*(\d+)\s*\)", parameters)
                width = int(width[1]) if width else default_width
                if width > 1:
                    end = body.find(");", match.end())
                    ports = body[match.end():end]
                    buses.append({"path": prefix + name, "width": width, "module": module, "stage": first_stage[1],
                                  "data": connection(ports, "d"), "clock": connection(ports, "clk")})
            else:
                walk(child, prefix + name + ".")

    if top not in modules:
        raise RuntimeError(f"top module {top} not found in the RTL")
    walk(top, "")
    return buses


def read_synchronizers(folder):
    if not (folder / "done").is_file():
        raise RuntimeError(f"{folder}: the session did not complete")
    with open(folder / "synchronizers.tsv", newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def bus_bits(rows, bus):
    """First-stage D pins of one bus, by bit. The netlist joins hierarchy levels with '.' or '/'."""
    pattern = re.compile(r"[./\\]".join(re.escape(part) for part in bus["path"].split("."))
                         + r"[./\\]" + re.escape(bus["stage"]) + r"\[(\d+)\][^/]*/D$")
    bits = {}
    for row in rows:
        match = pattern.match(row["data_pin"])
        if match:
            bits[int(match[1])] = row
    return bits


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, label, value, limit):
        status = "PASS" if value <= limit else "FAIL"
        self.passed += status == "PASS"
        self.failed += status == "FAIL"
        print(f"{status}  {label}: {value:.3f} ns (limit {limit})")

    def fail(self, label, reason):
        self.failed += 1
        print(f"FAIL  {label}: {reason}")


def judge_bus(report, label, bus, bits):
    if sorted(bits) != list(range(bus["width"])):
        report.fail(label, f"bits {sorted(bits)} found in the netlist, {bus['width']} expected")
        return
    rows = [bits[bit] for bit in range(bus["width"])]
    for row in rows:
        if "NA" in (row["data_late_ns"], row["source_late_ns"], row["capture_late_ns"]):
            report.fail(label, f"no launching flop or arrival at {row['data_pin']}")
            return
    capture_clocks = {row["capture_clocks"] for row in rows}
    source_clocks = {row["source_clocks"] for row in rows}
    clocks = capture_clocks | source_clocks
    crosses = len(capture_clocks) == 1 and len(source_clocks) == 1 and capture_clocks != source_clocks
    if not crosses or not any(clock.startswith("rx_clk") for clock in clocks) or "core_clk" not in clocks:
        report.fail(label, f"launched on {','.join(sorted(source_clocks))} and taken on "
                    f"{','.join(sorted(capture_clocks))}, not a crossing between rx_clk and core_clk")
        return
    arrivals = [float(row["data_late_ns"]) for row in rows]
    delays = [float(row["data_late_ns"]) - float(row["source_late_ns"]) for row in rows]
    captures = [float(row["capture_late_ns"]) for row in rows]
    print(f"INFO  {label}: {source_clocks.pop()} to {capture_clocks.pop()}, bit 0 from {rows[0]['source_pin']}, arrival "
          f"{min(arrivals):.3f} to {max(arrivals):.3f} ns, first stage clocks spread {max(captures) - min(captures):.3f} ns")
    report.judge(f"{label} spread", max(arrivals) - min(arrivals), GRAY_SPREAD)
    report.judge(f"{label} source to first stage", max(delays), GRAY_DELAY)


def main():
    parser = argparse.ArgumentParser(description="Arrival spread and delay of every Gray bus at its synchronizer.")
    parser.add_argument("--sessions", type=Path, required=True, help="folder of the timing sessions")
    parser.add_argument("--stage", required=True, help="what was timed, printed with the figures")
    parser.add_argument("--design", type=Path, required=True, help="design description with the RTL file list")
    parser.add_argument("--partition", default="hdb_partition", help="partition module")
    parser.add_argument("--synchronizer", default="hdb_synchronizer", help="synchronizer module")
    parser.add_argument("--buses", type=Path, help="where to write the buses found in the RTL")
    args = parser.parse_args()

    report = Report()
    print(f"Gray buses: {args.stage}")
    try:
        design = json.loads(args.design.read_text())
        files = [args.design.parent.parent / name for name in design["files"]]
        top = design["top"]
        partition_buses = expected_buses(files, args.synchronizer, args.partition)
        block_buses = expected_buses(files, args.synchronizer, top)
    except (OSError, RuntimeError, KeyError, ValueError) as error:
        report.fail("RTL", error)
        print(f"gray buses: {report.passed} passed, {report.failed} failed")
        return 1
    if not partition_buses or not block_buses:
        report.fail("RTL", "no multi-bit synchronizer found")
    for bus in block_buses:
        print(f"INFO  bus {bus['path']}.{bus['stage']}: {bus['width']} bits of {bus['data']} into {bus['module']} on {bus['clock']}")
    if args.buses:
        args.buses.write_text("path\twidth\tdata\tclock\n" + "".join(
            f"{bus['path']}.{bus['stage']}\t{bus['width']}\t{bus['data']}\t{bus['clock']}\n" for bus in block_buses))

    for corner in CORNERS:
        levels = (("partition", partition_buses, f"partition_{corner}_func"), ("block", block_buses, f"flat_{corner}_func"))
        for level, buses, session in levels:
            try:
                rows = read_synchronizers(args.sessions / session)
            except (OSError, RuntimeError, KeyError) as error:
                report.fail(f"{level} {corner}", error)
                continue
            for bus in buses:
                judge_bus(report, f"{level} {corner} {bus['path']}", bus, bus_bits(rows, bus))

    print(f"gray buses: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
