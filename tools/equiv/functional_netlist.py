import argparse
import re
import sys


def fail(message):
    sys.exit(f"functional_netlist: {message}")


def remove_output(text, top, port):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        fail(f"no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        fail(f"module {top} has no port {port}")
    ports = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + ports + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    if declaration.search(text) is None:
        fail(f"no output declaration of {port}")
    return declaration.sub(r"\1wire\2", text, count=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-output", action="append", default=[], metavar="PORT")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    for port in arguments.remove_output:
        text = remove_output(text, arguments.top, port)
        print(f"output {port} of {arguments.top} made a wire")

    with open(arguments.copy, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
