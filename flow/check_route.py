import argparse
import os
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


# PENDING
# A miss may stand when signoff/pending lists its key, the first word of a row, and the row's text
# begins with its bound: "at most N" for a count, "at least X ns" for a slack. A miss beyond the
# bound fails, as does a listed miss whose row states no bound. Keys of the project's own scripts
# have no colon.
def read_pending(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if words and not words[0].startswith("#"):
            rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


class Report:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.failed = False

    def figure(self, check, value, met, detail, at_least=False):
        key = f"{check}_{self.level}"
        if met:
            print(f"PASS    {key:<38} {detail}")
            if key in self.pending:
                print(f"INFO    {key:<38} met, but still listed in signoff/pending")
            return
        if key not in self.pending:
            print(f"FAIL    {key:<38} {detail}; not listed in signoff/pending")
            self.failed = True
            return
        row = self.pending[key]
        wanted = "at least" if at_least else "at most"
        bound = re.match(rf"{wanted}\s+(-?\d+(?:\.\d+)?)\b", row)
        if not bound:
            print(f"FAIL    {key:<38} {detail}; the row in signoff/pending states no bound ('{wanted} ...'): {row}")
            self.failed = True
        elif (value < float(bound.group(1))) if at_least else (value > float(bound.group(1))):
            print(f"FAIL    {key:<38} {detail}; beyond the bound in signoff/pending: {row}")
            self.failed = True
        else:
            print(f"PENDING {key:<38} {detail}; within the bound in signoff/pending: {row}")

    def error(self, check, detail):
        key = f"{check}_{self.level}"
        print(f"FAIL    {key:<38} {detail}")
        self.failed = True


def read_file(path):
    if not Path(path).is_file():
        raise CheckError(f"{path} is missing")
    return Path(path).read_text(errors="replace")


# DETAILED ROUTING
# The log of a rule check of the routed database, or of the router, which states its count after each
# pass: the last count stands.
def router_violations(path):
    counts = re.findall(r"Number of violations = (\d+)\.?\s*$|check_drc: (\d+) violations?\.", read_file(path), re.M)
    if not counts:
        raise CheckError(f"{path} states no violation count")
    return int(counts[-1][0] or counts[-1][1])


# GLOBAL ROUTING
# The figure is that of the log's last global route: a full route or the last incremental update, whichever
# comes last. An update that ends congested may state no count while an earlier one stated all edges within
# their free tracks (a CI layout of commit 4c5e32f), so earlier routes' lines are not read.
ROUTE_COMMAND = re.compile(r"^global_route\b(?!.*-start_incremental).*$", re.M)


def global_overflow(path):
    text = read_file(path)
    commands = list(ROUTE_COMMAND.finditer(text))
    if commands:
        text = text[commands[-1].start():]
    tables = text.split("Final congestion report")
    if len(tables) < 2:
        # A route that accepts congestion ends with a summary of the gcell edges short of tracks
        # in place of the table; one whose crowded edges all keep free tracks says so (top run 27),
        # and has none short.
        short = re.findall(r"GRT-9012\].*? (\d+) gcell edges short of free tracks|GRT-9014\] (\d+) gcell edges have more wires"
                           r"|GRT-9010\] \d+ gcell edges exceed the adjusted capacity by \d+ tracks; (all) have free tracks", text)
        short = [first or second or ("0" if third else "") for first, second, third in short]
        if short:
            return int(short[-1])
        # A route that ends congested and states no count: its congestion report lists each gcell edge over
        # its adjusted capacity, which bounds the edges short of free tracks from above.
        if "GRT-0115]" in text:
            named = re.search(r"-congestion_report_file (\S+)", commands[-1].group(0)) if commands else None
            if named:
                report = named.group(1)
            else:
                report = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(path))), "reports", "congestion.rpt")
            return len(re.findall(r"^violation type: ", read_file(report), re.M))
        raise CheckError(f"{path} has no final congestion report for its last global route")
    total = re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", tables[-1], re.M)
    if not total:
        raise CheckError(f"{path}: the last congestion report has no Total row")
    return int(total.group(3))


# UNROUTED NETS
# A signal net with two or more connections and no wire in the routed DEF
def unrouted_nets(path):
    text = read_file(path)
    nets = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END\s+NETS\b", text, re.S | re.M)
    if not nets:
        raise CheckError(f"{path} has no NETS section")
    items = [item.strip() for item in nets.group(2).split(";") if item.strip()]
    if len(items) != int(nets.group(1)):
        raise CheckError(f"{path}: {len(items)} nets read, the section states {nets.group(1)}")
    unrouted = []
    for item in items:
        name = re.match(r"-\s+(\S+)", item)
        if not name:
            raise CheckError(f"{path}: net not understood: {item[:80]}")
        head, _, wiring = item.partition(" + ")
        connections = re.findall(r"\(\s*\S+\s+\S+\s*\)", head)
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", item):
            continue
        if len(connections) >= 2 and not re.search(r"\b(ROUTED|FIXED|COVER|NOSHIELD)\b", wiring):
            unrouted.append(name.group(1))
    return len(items), unrouted


# TIMING
# Setup from the worst negative slack (zero when met) and hold from the worst slack
def slacks(path):
    text = read_file(path)
    setup = re.search(r"^wns max (\S+)\s*$", text, re.M)
    hold = re.search(r"^worst slack min (\S+)\s*$", text, re.M)
    if not setup or not hold:
        raise CheckError(f"{path} has no setup or hold figure")
    try:
        return float(setup.group(1)), float(hold.group(1))
    except ValueError:
        raise CheckError(f"{path}: slack not understood: {setup.group(1)} {hold.group(1)}") from None


def main():
    parser = argparse.ArgumentParser(description="routed results of a level against zero misses")
    parser.add_argument("--level", required=True)
    parser.add_argument("--global-route-log", required=True)
    parser.add_argument("--detailed-route-log", required=True, help="log of the rule check of the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--timing", action="append", required=True, metavar="CORNER:MODE:REPORT")
    parser.add_argument("--pending", required=True, help="signoff/pending")
    args = parser.parse_args()

    try:
        pending = read_pending(args.pending)
    except OSError as error:
        print(f"FAIL    pending {error}")
        return 1
    report = Report(args.level, pending)

    try:
        count = router_violations(args.detailed_route_log)
        report.figure("route_drc", count, count == 0, f"{count} violations in the routed database")
    except (CheckError, OSError) as error:
        report.error("route_drc", str(error))

    try:
        overflow = global_overflow(args.global_route_log)
        report.figure("route_overflow", overflow, overflow == 0, f"total overflow {overflow} after global routing")
    except (CheckError, OSError) as error:
        report.error("route_overflow", str(error))

    try:
        total, unrouted = unrouted_nets(args.def_file)
        shown = f" ({' '.join(unrouted[:5])}{' ...' if len(unrouted) > 5 else ''})" if unrouted else ""
        report.figure("route_unrouted", len(unrouted), not unrouted, f"{len(unrouted)} of {total} nets without wires{shown}")
    except (CheckError, OSError) as error:
        report.error("route_unrouted", str(error))

    for entry in args.timing:
        corner, mode, path = (entry.split(":", 2) + ["", ""])[:3]
        if not corner or not mode or not path:
            report.error("route_timing", f"--timing {entry} is not CORNER:MODE:REPORT")
            continue
        try:
            setup, hold = slacks(path)
            report.figure(f"route_setup_{corner}_{mode}", setup, setup >= 0, f"WNS {setup:.3f} ns", at_least=True)
            report.figure(f"route_hold_{corner}_{mode}", hold, hold >= 0, f"worst hold slack {hold:.3f} ns", at_least=True)
        except (CheckError, OSError) as error:
            report.error(f"route_timing_{corner}_{mode}", str(error))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
