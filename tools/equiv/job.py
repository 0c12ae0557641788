import argparse
import json


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description (JSON)")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--hints", required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget", type=int, required=True, help="wall-clock seconds")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as source:
        design = json.load(source)
    clocks = [clock["port"] for clock in design["clocks"]]
    constants = ", ".join(constant.replace("=", ": ") for constant in arguments.constant)
    boxes = arguments.reference + ".boxes"

    # Registers are matched by function, not paired by name, since a paired run on the synthesized
    # partition ended undecided on registers that no name pairs. Every power-up of the netlist must
    # act as one of the RTL (mode replace), and an x of the RTL must hold for every value.
    lines = [
        "input_paths:",
        f"  - {quoted([arguments.reference, boxes])}",
        f"  - {quoted([arguments.netlist, boxes])}",
        f"verilog_design1_top: '{design['top']}'",
        f"verilog_design2_top: '{design['top']}'",
        f"liberty_files: {quoted(arguments.liberty)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "control_rule: off",
        f"constants: {{{constants}}}",
        f"hints: {quoted([arguments.hints])}",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(arguments.out, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
