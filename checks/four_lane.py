import argparse
import hashlib
import re
import sys
import textwrap
from pathlib import Path

PARTITIONS = 4
LEVELS = ("rtl", "netlist")
WORD_FIGURES = ("words", "delivered", "lost", "misaligned", "unknown")
PATH_FIGURES = ("before_marker", "out_of_range", "markers", "boundaries", "token_errors")
BUFFER_FIGURES = ("deskew_peak", "elastic_peak", "held_peak", "longest_wait_cycles")
PHASE_SPACING = 0.1          # ns, the least distance between two lane clock phases
PERIOD_TOLERANCE = 0.0005    # relative, against the specification's lane clock period


class CheckError(Exception):
    pass


# SPECIFICATION
# The figures are read from the text with its line breaks joined, so a sentence may wrap anywhere.
SPEC_FIGURES = {
    "deskew_depth": r"``hdb_deskew`` - [^*]*?(\d+) entries",
    "elastic_depth": r"``hdb_elastic_buffer`` - (\d+) entries",
    "timeout_cycles": r"or (\d+) core cycles after it registered the first arrival",
    "skew_words": r"covers (\d+) words of inter-lane skew plus the release round trip",
    "held_deskew": r"against (\d+) \+ \d+ entries",
    "held_elastic": r"against \d+ \+ (\d+) entries",
    "wait_words": r"about \d+ core cycles or (\d+) lane words",
    "core_period": r"``core_clk`` - ([\d.]+) ns",
    "rx_period": r"``rx_clk0`` to ``rx_clk3`` - ([\d.]+) ns",
}


def specified_figures(path):
    text = " ".join(Path(path).read_text().split())
    figures = {}
    for name, pattern in SPEC_FIGURES.items():
        found = re.search(pattern, text)
        if not found:
            raise CheckError(f"{path}: no figure {name} (pattern {pattern})")
        figures[name] = float(found.group(1))
    return figures


# SIMULATION LOG
class Run:
    def __init__(self, name, level, log, status):
        self.name = name
        self.level = level
        self.log = log
        self.status = status
        self.partitions = {p: {} for p in range(PARTITIONS)}
        self.clocks = {}
        self.timeslices = {}
        self.incomplete = []
        self.core_period = None
        self.bench_pass = False
        self.bench_failures = []
        self.unparsed = []


def read_run(name, level, log, status_file):
    try:
        status = int(Path(status_file).read_text().strip())
    except (OSError, ValueError):
        status = None
    run = Run(name, level, log, status)
    for line in Path(log).read_text(errors="replace").splitlines():
        line = line.strip()
        if line == "BENCH PASS":
            run.bench_pass = True
        elif line.startswith("BENCH FAIL"):
            run.bench_failures.append(line)
        elif line.startswith("BENCH partition"):
            elastic = re.fullmatch(r"BENCH partition (\d) elastic buffer occupancy min (\d+) max (\d+)", line)
            if elastic:
                figures = run.partitions[int(elastic.group(1))]
                figures["elastic_min"] = int(elastic.group(2))
                figures["elastic_max"] = int(elastic.group(3))
        elif line.startswith("FOUR_LANE "):
            read_monitor_line(run, line)
    return run


def read_monitor_line(run, line):
    pairs = dict(word.split("=", 1) for word in line.split()[1:] if "=" in word)
    words = line.split()[1:]
    try:
        if "partition" in pairs and int(pairs["partition"]) in run.partitions and len(pairs) == len(words):
            figures = run.partitions[int(pairs.pop("partition"))]
            figures.update({key: int(value) for key, value in pairs.items()})
        elif "rx_clk" in pairs and len(pairs) == 4 == len(words):
            run.clocks[int(pairs["rx_clk"])] = (float(pairs["phase_ns"]), float(pairs["period_ns"]),
                                                int(pairs["rises"]))
        elif "timeslice" in pairs and words[1:] == ["incomplete"]:
            run.incomplete.append(int(pairs["timeslice"]))
        elif "timeslice" in pairs and len(pairs) == 5 == len(words):
            run.timeslices[int(pairs["timeslice"])] = (float(pairs["skew_ns"]), float(pairs["skew_words"]),
                                                       int(pairs["early_lane"]), int(pairs["late_lane"]))
        elif "core_period_ns" in pairs and len(words) == 1:
            run.core_period = float(pairs["core_period_ns"])
        else:
            run.unparsed.append(line)
    except (KeyError, ValueError):
        run.unparsed.append(line)


# CHECKS
class Verdicts:
    def __init__(self):
        self.lines = []
        self.failed = False

    def judge(self, passed, text):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {text}")
        self.failed |= not passed

    def fail(self, text):
        self.judge(False, text)

    def info(self, text):
        self.lines.append(f"INFO {text}")


def phase_distance(first, second, period):
    distance = abs(first - second) % period
    return min(distance, period - distance)


def check_run(run, spec, verdicts):
    name = run.name
    if run.status != 0:
        verdicts.fail(f"{name} simulation ended with status {run.status} (124 is the time-out), see {run.log}")
    if run.bench_failures or not run.bench_pass:
        verdicts.fail(f"{name} bench: {len(run.bench_failures)} failed checks, BENCH PASS "
                      f"{'printed' if run.bench_pass else 'missing'}, see {run.log}")
        for line in run.bench_failures[:5]:
            verdicts.info(f"{name} {line}")
    else:
        verdicts.judge(True, f"{name} bench: every check of the skew case held (BENCH PASS)")
    for line in run.unparsed:
        verdicts.fail(f"{name} monitor line not understood: {line}")

    # LANE CLOCKS AND SKEW
    if sorted(run.clocks) != list(range(PARTITIONS)) or run.core_period is None:
        verdicts.fail(f"{name} lane clock figures missing: rx_clk {sorted(run.clocks)}, core period {run.core_period}")
    else:
        phases = [run.clocks[lane][0] for lane in range(PARTITIONS)]
        periods = [run.clocks[lane][1] for lane in range(PARTITIONS)]
        spacing = min(phase_distance(phases[a], phases[b], spec["rx_period"])
                      for a in range(PARTITIONS) for b in range(a + 1, PARTITIONS))
        verdicts.judge(spacing >= PHASE_SPACING, f"{name} rx_clk0 to rx_clk3 phases "
                       f"{', '.join(f'{phase:g}' for phase in phases)} ns, closest two {spacing:.3f} ns apart, "
                       f"limit at least {PHASE_SPACING} ns")
        locked = all(abs(period - spec["rx_period"]) <= PERIOD_TOLERANCE * spec["rx_period"] for period in periods)
        verdicts.judge(locked and min(run.clocks[lane][2] for lane in range(PARTITIONS)) > 1,
                       f"{name} rx_clk0 to rx_clk3 periods {', '.join(f'{period:.4f}' for period in periods)} ns, "
                       f"the specification's {spec['rx_period']:g} ns within {PERIOD_TOLERANCE:.2%}")
    for number in run.incomplete:
        verdicts.fail(f"{name} timeslice {number} was not marked on every lane")
    if not run.timeslices:
        verdicts.fail(f"{name} no timeslice skew reported")
    else:
        number, (skew_ns, skew_words, early, late) = max(run.timeslices.items(), key=lambda item: item[1][1])
        verdicts.judge(skew_words >= spec["skew_words"],
                       f"{name} largest skew at the pins {skew_words:.2f} lane words ({skew_ns:.1f} ns, timeslice "
                       f"{number}, lane {late} behind lane {early}), limit at least {spec['skew_words']:g}")

    # WORDS AND BUFFERS OF EACH PARTITION
    required = WORD_FIGURES + PATH_FIGURES + BUFFER_FIGURES + ("elastic_min", "elastic_max")
    if run.level == "rtl":
        required += ("handshake_mismatches",)
    for p in range(PARTITIONS):
        figures = run.partitions[p]
        missing = [figure for figure in required if figure not in figures]
        if missing:
            verdicts.fail(f"{name} partition {p} figures missing: {', '.join(missing)}")
            continue
        where = f"{name} partition {p}"
        verdicts.judge(figures["lost"] == 0, f"{where} lost words {figures['lost']}, limit 0")
        verdicts.judge(figures["misaligned"] == 0,
                       f"{where} misaligned words {figures['misaligned']} (in another timeslice's fill), limit 0")
        in_order = (figures["words"] > 0 and figures["delivered"] == figures["words"] and figures["unknown"] == 0
                    and figures["before_marker"] == 0 and figures["boundaries"] > 0 and figures["token_errors"] == 0)
        verdicts.judge(in_order, f"{where} words {figures['delivered']} of {figures['words']} delivered, "
                       f"{figures['unknown']} that the lane never sent, {figures['before_marker']} ahead of the first "
                       f"marker, {figures['boundaries']} release boundaries, {figures['token_errors']} token errors "
                       f"(boundary without its release or of another epoch, unknown handshake)")
        if run.level == "rtl":
            verdicts.judge(figures["handshake_mismatches"] == 0,
                           f"{where} handshake rebuilt from registers against the design's own, "
                           f"{figures['handshake_mismatches']} cycles apart, limit 0")
        verdicts.judge(figures["deskew_peak"] <= spec["deskew_depth"],
                       f"{where} deskew buffer peak {figures['deskew_peak']} of {spec['deskew_depth']:g} entries")
        elastic_peak = max(figures["elastic_max"], figures["elastic_peak"])
        verdicts.judge(elastic_peak <= spec["elastic_depth"],
                       f"{where} elastic buffer ELASTIC_MIN {figures['elastic_min']} ELASTIC_MAX "
                       f"{figures['elastic_max']}, write-side peak {figures['elastic_peak']}, "
                       f"of {spec['elastic_depth']:g} entries")
        held_limit = spec["held_deskew"] + spec["held_elastic"]
        verdicts.info(f"{where} held in both buffers at most {figures['held_peak']} of {held_limit:g} entries, "
                      f"longest wait at the deskew head {figures['longest_wait_cycles']} core cycles, timeout "
                      f"{spec['timeout_cycles']:g}, words of other partitions {figures['out_of_range']}")


# RECORD
WIDTH = 118


def paragraph(text):
    return textwrap.wrap(text, WIDTH) + [""]


def bullets(items):
    lines = []
    for item in items:
        lines += textwrap.wrap(item, WIDTH, initial_indent="- ", subsequent_indent="  ")
    return lines + [""]


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def per_partition(run, key):
    return ", ".join(str(run.partitions[p].get(key, "missing")) for p in range(PARTITIONS))


def largest_skew(run):
    return max(run.timeslices.values(), key=lambda value: value[1])[1] if run.timeslices else None


def record(runs, spec, verdicts, netlists, netlist_name, note):
    held_limit = spec["held_deskew"] + spec["held_elastic"]
    lines = ["Four-lane run", "=============", ""]
    lines += paragraph("We run the ``skew`` case of the top-level testbench with each lane clock at a phase of its own "
                       f"and up to {spec['skew_words']:g} lane words of skew between the lanes, at full lane rate, on "
                       "the RTL and on the routed top with the routed partition in its four copies. A monitor bound "
                       "into the bench and into each partition follows every lane word from its pins to the insert "
                       "queue, and records the occupancy of the lane's buffers. ``make four-lane-run`` "
                       "(``checks/four_lane.py``) writes this record to ``build/checks/four_lane/four_lane.rst`` from "
                       "the runs below.")
    if netlists:
        files = " and ".join(f"``{Path(path).name}`` (SHA-256 {digest[:16]})" for path, digest in netlists)
        lines += paragraph(f"The netlist runs read {netlist_name}: {files}. They use the kit's Verilog models of the "
                           "cells and SRAMs with the cells' timing off, and start from unknown values.")
    if note:
        lines += paragraph(note)

    lines += ["Runs", "----", ""]
    rows = []
    for run in runs:
        phases = ", ".join(f"{run.clocks[lane][0]:g}" for lane in sorted(run.clocks)) or "missing"
        skew = largest_skew(run)
        failed = any(line.startswith(f"FAIL {run.name} ") for line in verdicts.lines)
        rows.append([run.name, "RTL" if run.level == "rtl" else "routed netlists", phases,
                     f"{skew:.2f}" if skew is not None else "missing",
                     "pass" if run.bench_pass and not run.bench_failures else "fail", "FAIL" if failed else "PASS"])
    lines += table(["Run", "Design", "rx_clk0 to rx_clk3 phase (ns)", "Largest skew (lane words)", "Bench",
                    "Result"], rows)

    lines += ["Skew applied", "------------", ""]
    lines += paragraph("The skew of a timeslice is measured at the pins, from the first lane's marker to the last "
                       f"one's, in lane words of {spec['rx_period']:g} ns. The case places the markers up to "
                       f"{spec['skew_words']:g} words apart, and the phases add to that or take from it. The lane "
                       "that comes last is given in parentheses.")
    numbers = sorted(set().union(*(run.timeslices.keys() for run in runs)))
    rows = []
    for number in numbers:
        row = [str(number)]
        for run in runs:
            value = run.timeslices.get(number)
            row.append(f"{value[1]:.2f} ({value[3]})" if value else "missing")
        rows.append(row)
    lines += table(["Timeslice"] + [run.name for run in runs], rows)

    lines += ["Occupancy and words", "-------------------", ""]
    lines += paragraph("Each cell gives partitions 0 to 3 in order. ``ELASTIC_MIN`` and ``ELASTIC_MAX`` are the "
                       "partition's registers, read over APB at the end of the run, which see the elastic buffer "
                       "from ``core_clk``. The monitor samples every core cycle: the elastic buffer from its write "
                       "pointer, the deskew buffer with the marker at its head, and both together. The wait runs "
                       "from the partition's arrival to the release, in core cycles.")
    rows = []
    for run in runs:
        rows.append([run.name] + [per_partition(run, key) for key in
                                  ("elastic_min", "elastic_max", "elastic_peak", "deskew_peak", "held_peak",
                                   "longest_wait_cycles", "words", "lost", "misaligned")])
    lines += table(["Run", "ELASTIC_MIN", "ELASTIC_MAX", "Elastic peak", f"Deskew peak (of {spec['deskew_depth']:g})",
                    f"Held (of {held_limit:g})", f"Longest wait (of {spec['timeout_cycles']:g})", "Words", "Lost",
                    "Misaligned"], rows)

    lines += depth_lines(runs, spec)

    lines += ["Not covered", "-----------", ""]
    lines += bullets(["The cells run without delays, so the runs say nothing of timing at the crossings.",
                      f"The specification gives every lane clock the period {spec['rx_period']:g} ns and no "
                      "tolerance, so the lane clocks run at 4/3 of the core clock's period, never drift against it, "
                      "and differ only in phase. No run offsets a lane clock's frequency.",
                      "Each run plays one case with one set of phases. The phases are chosen so that the lane that "
                      "comes last also lags in phase in some timeslice.",
                      "The routed netlists have no net for the deskew buffer's handshake, so the monitor rebuilds it "
                      "from registers. The RTL runs compare the rebuilt handshake with the design's own in every "
                      "cycle."])

    failures = [line for line in verdicts.lines if line.startswith("FAIL")]
    lines += ["Result", "------", ""]
    if failures:
        lines += paragraph(f"{len(failures)} checks failed:") + bullets(line[5:] for line in failures)
    else:
        lines += paragraph("Every run passed. Every check of the skew case held, and no word was lost or misaligned.")
    return "\n".join(lines).rstrip() + "\n"


def depth_lines(runs, spec):
    held_limit = spec["held_deskew"] + spec["held_elastic"]
    lines = ["Deskew depth", "------------", ""]
    lines += paragraph("The specification (section Timeslices and epochs) releases a timeslice when every partition "
                       f"has arrived, or {spec['timeout_cycles']:g} core cycles after the first arrival, which it "
                       f"sizes for {spec['skew_words']:g} lane words of skew plus the release round trip. At the full "
                       "skew the first partition to arrive holds its marker at the head of its deskew buffer for "
                       f"{spec['skew_words']:g} lane words and the round trip, while its lane goes on delivering a "
                       f"word every {spec['rx_period']:g} ns. More words then arrive behind the marker than the "
                       f"deskew buffer's {spec['deskew_depth']:g} entries, the marker among them, can hold, so its "
                       "depth alone does not cover the skew and the round trip. The specification does not ask it to: "
                       "the words collect in the deskew buffer and then in the elastic buffer, "
                       f"{spec['held_deskew']:g} + {spec['held_elastic']:g} entries against a longest wait of about "
                       f"{spec['wait_words']:g} lane words.")
    complete = [run for run in runs
                if all(key in run.partitions[p] for p in range(PARTITIONS) for key in BUFFER_FIGURES)]
    if not complete:
        return lines + paragraph("No run gave all of the occupancy figures.")
    peaks = {key: max(run.partitions[p][key] for run in complete for p in range(PARTITIONS))
             for key in BUFFER_FIGURES}
    full = sum(1 for run in complete for p in range(PARTITIONS)
               if run.partitions[p]["deskew_peak"] >= spec["deskew_depth"])
    spare = spec["timeout_cycles"] - peaks["longest_wait_cycles"]
    deskew_margin = spec["deskew_depth"] - peaks["deskew_peak"]
    held_margin = held_limit - peaks["held_peak"]
    lines += paragraph(f"In these runs the deskew buffer filled to {peaks['deskew_peak']} of its "
                       f"{spec['deskew_depth']:g} entries, a margin of {deskew_margin:g}, in {full} of the "
                       f"{len(complete) * PARTITIONS} partitions of the runs, and the rest waited in the elastic "
                       f"buffer. Both buffers together held at most {peaks['held_peak']} entries, a margin of "
                       f"{held_margin:g} against the specification's {held_limit:g}. The longest "
                       f"wait at the head of a deskew buffer was {peaks['longest_wait_cycles']} core cycles, "
                       f"{spare:g} cycles ({spare * spec['core_period'] / spec['rx_period']:.1f} lane words) inside "
                       f"the timeout of {spec['timeout_cycles']:g}.")
    return lines


def main():
    parser = argparse.ArgumentParser(description="four-lane runs: lost and misaligned words, skew and occupancy")
    parser.add_argument("--spec", required=True, help="the specification")
    parser.add_argument("--run", nargs=4, action="append", default=[], metavar=("NAME", "LEVEL", "LOG", "STATUS"),
                        help="a run: name, rtl or netlist, simulation log, file with the simulation's exit status")
    parser.add_argument("--require", nargs="+", default=list(LEVELS), choices=LEVELS,
                        help="levels that must have a run")
    parser.add_argument("--netlist", action="append", default=[], help="a netlist of the netlist runs")
    parser.add_argument("--netlist-name", default="the routed netlists", help="what the netlists are, for the record")
    parser.add_argument("--note", default="", help="a paragraph for the record about the netlists")
    parser.add_argument("--record", type=Path, help="write the record (reStructuredText) here")
    args = parser.parse_args()

    verdicts = Verdicts()
    try:
        spec = specified_figures(args.spec)
    except (CheckError, OSError) as error:
        print(f"FAIL four-lane run: {error}")
        return 1

    runs = []
    for name, level, log, status in args.run:
        if level not in LEVELS:
            verdicts.fail(f"{name} level {level} is neither of {', '.join(LEVELS)}")
            continue
        try:
            runs.append(read_run(name, level, log, status))
        except OSError as error:
            verdicts.fail(f"{name} no simulation log: {error}")
    for level in args.require:
        if not any(run.level == level for run in runs):
            verdicts.fail(f"no run on the {level}")

    netlists = []
    if any(run.level == "netlist" for run in runs):
        if not args.netlist:
            verdicts.fail("netlist runs without --netlist")
        for path in args.netlist:
            try:
                netlists.append((path, hashlib.sha256(Path(path).read_bytes()).hexdigest()))
            except OSError:
                verdicts.fail(f"no routed netlist {path}")

    for run in runs:
        check_run(run, spec, verdicts)

    print("\n".join(verdicts.lines))
    if args.record:
        args.record.write_text(record(runs, spec, verdicts, netlists, args.netlist_name, args.note.strip()))
    return 1 if verdicts.failed else 0


if __name__ == "__main__":
    sys.exit(main())
