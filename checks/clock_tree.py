#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")

# TARGETS (ns)
PARTITION_CORE_SKEW = 0.5
BLOCK_CORE_INSERTION = 5.1
BLOCK_CORE_SKEW = 0.8
RX_INSERTION = 2.7
RX_SKEW = 0.5

# CLOCK PLAN (ns), reported and not judged
PLANNED_PARTITION_INSERTION = 2.2
PLANNED_SRAM_LEAD = 0.3

COPY_PATTERN = re.compile(r"^(u_part\d+)/")


def level_of(pin):
    match = COPY_PATTERN.match(pin)
    return match[1] if match else "top"


def read_rows(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_session(folder):
    if not (folder / "done").is_file():
        raise RuntimeError(f"{folder}: the session did not complete")
    registers = read_rows(folder / "clock_pins.tsv")
    srams = read_rows(folder / "srams.tsv")
    arrivals = {}
    for row in registers:
        if row["late_ns"] == "NA":
            raise RuntimeError(f"{folder}: no clock arrival at {row['pin']}")
        arrivals[row["pin"]] = float(row["late_ns"])
    return registers, srams, arrivals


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

    def info(self, label, text):
        print(f"INFO  {label}: {text}")


def spread(report, label, registers, clock, insertion_limit=None, skew_limit=None, planned_insertion=None):
    """Late arrivals of the registers of one clock: insertion is the latest, skew the spread."""
    arrivals = [float(row["late_ns"]) for row in registers if clock in row["clocks"].split(",")]
    if not arrivals:
        report.fail(f"{label} {clock}", "no register clock pin found")
        return
    earliest = min(arrivals)
    latest = max(arrivals)
    report.info(f"{label} {clock}", f"{len(arrivals)} registers, arrival {earliest:.3f} to {latest:.3f} ns, "
                f"spread {latest - earliest:.3f} ns")
    if insertion_limit is not None:
        report.judge(f"{label} {clock} insertion", latest, insertion_limit)
    if skew_limit is not None:
        report.judge(f"{label} {clock} skew", latest - earliest, skew_limit)
    if planned_insertion is not None:
        report.info(f"{label} {clock} insertion", f"{latest:.3f} ns against about {planned_insertion} ns planned")


def sram_leads(report, label, srams, arrivals, each=True):
    """Lead of each SRAM clock over the earliest and latest of its read registers."""
    every_lead = []
    for row in srams:
        if row["late_ns"] == "NA" or not row["read_register_clock_pins"]:
            report.fail(f"{label} {row['pin']}", "no clock arrival or no read register found")
            continue
        register_pins = row["read_register_clock_pins"].split(",")
        missing = [pin for pin in register_pins if pin not in arrivals]
        if missing:
            report.fail(f"{label} {row['pin']}", f"no arrival at read register {missing[0]}")
            continue
        sram = float(row["late_ns"])
        leads = [arrivals[pin] - sram for pin in register_pins]
        every_lead.extend(leads)
        if each:
            report.info(f"{label} {row['pin']}", f"lead {min(leads):.3f} to {max(leads):.3f} ns over {len(leads)} "
                        f"read registers, about {PLANNED_SRAM_LEAD} ns planned")
    if not each and every_lead:
        report.info(f"{label} SRAM clocks", f"lead {min(every_lead):.3f} to {max(every_lead):.3f} ns over {len(srams)} "
                    f"SRAMs, about {PLANNED_SRAM_LEAD} ns planned")


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew from register clock arrivals.")
    parser.add_argument("--sessions", type=Path, required=True, help="folder of the timing sessions")
    parser.add_argument("--stage", required=True, help="what was timed, printed with the figures")
    parser.add_argument("--copies", type=int, default=4, help="partition copies at the top")
    args = parser.parse_args()

    print(f"Clock trees: {args.stage}")
    print("Late arrivals at the clock pins of edge-triggered flops, from the level's clock pin.")
    report = Report()
    for corner in CORNERS:
        # PARTITION ALONE
        label = f"partition {corner}"
        try:
            registers, srams, arrivals = read_session(args.sessions / f"partition_{corner}_func")
        except (OSError, RuntimeError, KeyError, ValueError) as error:
            report.fail(label, error)
        else:
            spread(report, label, registers, "core_clk", skew_limit=PARTITION_CORE_SKEW,
                   planned_insertion=PLANNED_PARTITION_INSERTION if corner == "slow" else None)
            spread(report, label, registers, "rx_clk", insertion_limit=RX_INSERTION, skew_limit=RX_SKEW)
            sram_leads(report, label, srams, arrivals)

        # FLAT BLOCK
        label = f"block {corner}"
        try:
            registers, srams, arrivals = read_session(args.sessions / f"flat_{corner}_func")
        except (OSError, RuntimeError, KeyError, ValueError) as error:
            report.fail(label, error)
            continue
        by_level = {}
        for row in registers:
            by_level.setdefault(level_of(row["pin"]), []).append(row)
        copies = sorted(level for level in by_level if level != "top")
        if len(copies) != args.copies:
            report.fail(label, f"{len(copies)} partition copies found, {args.copies} expected")
        for copy in copies:
            index = copy.removeprefix("u_part")
            spread(report, f"{label} {copy}", by_level[copy], "core_clk", skew_limit=PARTITION_CORE_SKEW)
            spread(report, f"{label} {copy}", by_level[copy], f"rx_clk{index}", insertion_limit=RX_INSERTION,
                   skew_limit=RX_SKEW)
        spread(report, f"{label} top logic", by_level.get("top", []), "core_clk")
        spread(report, f"{label} top logic", by_level.get("top", []), "pclk")
        spread(report, label, registers, "core_clk", insertion_limit=BLOCK_CORE_INSERTION, skew_limit=BLOCK_CORE_SKEW)
        # The copies hold the partition's own tree, whose SRAMs are listed one by one above.
        for level in ["top"] + copies:
            level_srams = [row for row in srams if level_of(row["pin"]) == level]
            sram_leads(report, f"{label} {level}", level_srams, arrivals, each=level == "top")

    print(f"clock trees: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
