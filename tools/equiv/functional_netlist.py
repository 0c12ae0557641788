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


# Chains pass the partitions in layout, so their scan inputs carry flop outputs in the netlist, where
# the RTL ties them low. As box pins they would be compared, so the copy ties them as the RTL does.
def tie_pin(text, module, pin, value):
    instance = re.compile(r"^\s*" + re.escape(module) + r"\s+(\S+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\." + re.escape(pin) + r"\s*\((\s*\{[^}]*\}\s*|[^()]*)\)")
    pieces = []
    position = 0
    count = 0
    for match in instance.finditer(text):
        body, replaced = connection.subn(f".{pin}({value})", match.group(2))
        if replaced != 1:
            fail(f"instance {match.group(1)} of {module} has no connection of {pin}")
        pieces.append(text[position:match.start(2)])
        pieces.append(body)
        position = match.end(2)
        count += 1
    if count == 0:
        fail(f"no instance of {module}")
    pieces.append(text[position:])
    return "".join(pieces), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--tie", action="append", default=[], metavar="MODULE.PIN=VALUE",
                        help="Verilog constant such as 2'b00")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    for port in arguments.remove_output:
        text = remove_output(text, arguments.top, port)
        print(f"output {port} of {arguments.top} made a wire")

    for tie in arguments.tie:
        target, value = tie.split("=", 1)
        module, pin = target.rsplit(".", 1)
        text, count = tie_pin(text, module, pin, value)
        print(f"{pin} of {count} instances of {module} tied to {value}")

    with open(arguments.copy, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
