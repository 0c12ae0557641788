"""Move the partition's own wires at its pins from the abstract's obstructions into the pins.

The abstract lists every shape near the die edge as an obstruction, the partition's wires that leave a
pin on its own layer too. The top level's router then keeps its wire to the pin apart from them as from
another net's metal, and top runs 15 and 16 ended detailed routing with about 300 spacing faults at the
link pins. Each obstruction rectangle that touches a pin's rectangle on the same layer, directly or
through other such rectangles, becomes a port rectangle of that pin.
"""

import argparse
import re
import sys

RECT = re.compile(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def parse(lines):
    """Pin port rectangles by layer, and the obstruction section's rectangles with their line numbers."""
    pins = {}
    obstructions = []
    section = None
    pin = None
    layer = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("PIN "):
            section, pin = "pin", stripped.split()[1]
            pins[pin] = []
        elif stripped == "OBS":
            section = "obs"
        elif section == "pin" and stripped == f"END {pin}":
            section = None
        elif section == "obs" and stripped == "END":
            section = None
        elif section in ("pin", "obs"):
            match = LAYER.match(line)
            if match:
                layer = match.group(1)
                continue
            match = RECT.match(line)
            if match:
                box = tuple(float(value) for value in match.groups())
                if section == "pin":
                    pins[pin].append((layer, box))
                else:
                    obstructions.append((number, layer, box))
    return pins, obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("--out", required=True)
    parser.add_argument("--edge", type=float, required=True,
                        help="width of the strip along the die edge that is left open for the pins, um")
    parser.add_argument("--grow", action="append", default=[], metavar="LAYER=WIDTH:AMOUNT",
                        help="obstruction rectangles of a layer at least WIDTH um wide grow by AMOUNT um on each side")
    args = parser.parse_args()

    with open(args.lef) as stream:
        lines = stream.read().split("\n")
    pins, obstructions = parse(lines)
    if not pins or not obstructions:
        sys.exit(f"{args.lef}: no pins or no obstructions found")
    size = [re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line) for line in lines]
    size = [match for match in size if match]
    if len(size) != 1:
        sys.exit(f"{args.lef}: expected one SIZE line")
    width, height = (float(value) for value in size[0].groups())

    # Only rectangles wholly inside the open strip can be a pin's own wire; the closed interior never is.
    def in_strip(box):
        return box[2] <= args.edge or box[0] >= width - args.edge or box[3] <= args.edge or box[1] >= height - args.edge

    obstructions = [item for item in obstructions if in_strip(item[2])]

    owned = {}
    shapes = {name: list(ports) for name, ports in pins.items()}
    changed = True
    while changed:
        changed = False
        for number, layer, box in obstructions:
            if number in owned:
                continue
            for name, ports in shapes.items():
                if any(port_layer == layer and touches(port, box) for port_layer, port in ports):
                    owned[number] = name
                    ports.append((layer, box))
                    changed = True
                    break

    moved = {}
    for number, name in owned.items():
        layer = next(item[1] for item in obstructions if item[0] == number)
        moved.setdefault(name, []).append((layer, lines[number].strip()))

    growth = {}
    for item in args.grow:
        layer, values = item.split("=")
        wide, amount = (float(value) for value in values.split(":"))
        growth[layer] = (wide, amount)
    grown = 0
    out = []
    section_pin = None
    in_obstructions = False
    obstruction_layer = None
    for number, line in enumerate(lines):
        if number in owned:
            continue
        stripped = line.strip()
        if stripped == "OBS":
            in_obstructions = True
        elif in_obstructions and stripped == "END":
            in_obstructions = False
        match = LAYER.match(line)
        if in_obstructions and match:
            obstruction_layer = match.group(1)
        rect = RECT.match(line)
        if in_obstructions and rect and obstruction_layer in growth:
            box = [float(value) for value in rect.groups()]
            wide, amount = growth[obstruction_layer]
            if min(box[2] - box[0], box[3] - box[1]) >= wide:
                box = [max(0.0, box[0] - amount), max(0.0, box[1] - amount),
                       min(width, box[2] + amount), min(height, box[3] + amount)]
                indent = line[:len(line) - len(line.lstrip())]
                line = f"{indent}RECT {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} ;"
                grown += 1
        if stripped.startswith("PIN "):
            section_pin = stripped.split()[1]
        if section_pin and stripped == "END" and section_pin in moved and out and out[-1].strip().startswith("RECT"):
            # end of the pin's first PORT: the moved rectangles join it
            for layer, rect in moved.pop(section_pin):
                out.append(f"      LAYER {layer} ;")
                out.append(f"        {rect}")
        if section_pin and stripped == f"END {section_pin}":
            section_pin = None
        out.append(line)
    if moved:
        sys.exit(f"{args.lef}: no port found for the pins {sorted(moved)}")

    with open(args.out, "w") as stream:
        stream.write("\n".join(out))
    if args.grow and grown == 0:
        sys.exit(f"{args.lef}: no obstruction rectangle wide enough to grow")
    print(f"abstract_pins: {len(owned)} obstruction rectangles moved into {len(set(owned.values()))} pins, "
          f"{grown} wide obstruction rectangles grown")


if __name__ == "__main__":
    main()
