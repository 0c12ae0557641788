#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# NETLIST
# Structural Verilog as the router writes it: one module, cell instances with named pins, bit nets
# and a few assign statements.

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[^\n]*)
  | (?P<symbol>[()\[\]{},;.=:#])
""", re.VERBOSE | re.DOTALL)

BUFFER_CELLS = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER_CELLS = re.compile(r"sg13g2_inv_\d+$")
MUX_CELLS = re.compile(r"sg13g2_mux2_\d+$")
SCAN_FLOP_CELLS = re.compile(r"sg13g2_sdf\w+$")
STORAGE_CELLS = re.compile(r"sg13g2_(df|sdf|dl[hl])\w*$")
LOW_LATCH_CELLS = re.compile(r"sg13g2_dllr?q?_\d+$")
CLOCK_GATE_CELLS = re.compile(r"sg13g2_s?lgcp_\d+$")
SCAN_ENABLE_FANOUT = 8


class CheckError(Exception):
    pass


def tokens(text, source):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{source}:{line}: cannot parse '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        result.append((kind, value))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}        # name: (direction, msb, lsb) or (direction, None, None)
        self.buses = {}        # wire or port name: (msb, lsb)
        self.instances = {}    # name: (cell, {pin bit: net bit})
        self.assigns = []      # (left bit, right bit)

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        return [name] if msb is None else bit_names(name, msb, lsb)


class Parser:
    def __init__(self, items, source):
        self.items = items
        self.index = 0
        self.source = source

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise CheckError(f"{self.source}: unexpected end")
        item = self.items[self.index]
        if expected is not None and item[1] != expected:
            raise CheckError(f"{self.source}: expected '{expected}', found '{item[1]}' (token {self.index})")
        self.index += 1
        return item[1]

    def bounds(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb


def bit_names(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    width, value = text.split("'")
    radix = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if radix != "b" and any(digit in "xz" for digit in digits):
        raise CheckError(f"unsupported constant {text}")
    if radix == "b":
        bits = digits
    else:
        bits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[radix]))[2:]
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit}" for bit in bits]


def parse_expression(parser, module):
    kind, value = parser.peek()
    if value == ")":
        return []
    if value == "{":
        parser.take("{")
        bits = []
        while True:
            bits.extend(parse_expression(parser, module))
            if parser.take() == "}":
                return bits
    parser.take()
    if kind == "number":
        if "'" not in value:
            raise CheckError(f"{parser.source}: unsized constant {value}")
        return constant_bits(value)
    if parser.peek()[1] == "[":
        parser.take("[")
        first = int(parser.take())
        if parser.peek()[1] == ":":
            parser.take(":")
            second = int(parser.take())
            parser.take("]")
            return bit_names(value, first, second)
        parser.take("]")
        return [f"{value}[{first}]"]
    if value in module.buses:
        return bit_names(value, *module.buses[value])
    return [value]


def parse_netlist(path, library):
    text = pathlib.Path(path).read_text()
    parser = Parser(tokens(text, path), path)
    modules = {}
    while parser.peek()[1] is not None:
        parser.take("module")
        module = Module(parser.take())
        parser.take("(")
        while parser.peek()[1] != ")":
            name = parser.take()
            if name != ",":
                module.port_order.append(name)
        parser.take(")")
        parser.take(";")
        while parser.peek()[1] != "endmodule":
            keyword = parser.take()
            if keyword in ("input", "output", "inout", "wire"):
                bounds = (None, None)
                if parser.peek()[1] == "[":
                    bounds = parser.bounds()
                while True:
                    name = parser.take()
                    if keyword != "wire":
                        module.ports[name] = (keyword, *bounds)
                    if bounds[0] is not None:
                        module.buses[name] = bounds
                    if parser.take() == ";":
                        break
            elif keyword == "assign":
                left = parse_expression(parser, module)
                parser.take("=")
                right = parse_expression(parser, module)
                parser.take(";")
                if len(left) != len(right):
                    raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                cell = keyword
                name = parser.take()
                if cell not in library:
                    raise CheckError(f"{path}: instance {name} of unknown cell {cell}")
                pins = {}
                parser.take("(")
                while parser.peek()[1] != ")":
                    parser.take(".")
                    pin = parser.take()
                    parser.take("(")
                    bits = parse_expression(parser, module)
                    parser.take(")")
                    if parser.peek()[1] == ",":
                        parser.take(",")
                    if not bits:
                        continue
                    if pin not in library[cell]:
                        raise CheckError(f"{path}: {name} connects pin {pin}, which {cell} does not have")
                    width = library[cell][pin][1]
                    if len(bits) != width:
                        raise CheckError(f"{path}: {name}.{pin} takes {width} bits, given {len(bits)}")
                    if width == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{width - 1 - offset}]"] = bit
                parser.take(")")
                parser.take(";")
                module.instances[name] = (cell, pins)
        parser.take("endmodule")
        modules[module.name] = module
    return modules


# CELL LIBRARY
# Pin directions and widths of every cell, read from the simulation models.

def read_library(paths):
    library = {}
    for path in paths:
        text = pathlib.Path(path).read_text(errors="replace")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);",
                                           match.group(2)):
                width = 1
                if declaration.group(2):
                    width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1
                for name in declaration.group(5).split(","):
                    name = name.strip()
                    if re.fullmatch(r"\w+", name):
                        pins[name] = (declaration.group(1), width)
            library[match.group(1)] = pins
    return library


def module_as_cell(module):
    pins = {}
    for name, (direction, msb, lsb) in module.ports.items():
        pins[name] = (direction, 1 if msb is None else abs(msb - lsb) + 1)
    return pins


# CONNECTIVITY

class Graph:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.driver = {}
        self.loads = {}
        self.port_of = {}
        for name in module.port_order:
            direction = module.ports[name][0]
            for bit in module.port_bits(name):
                net = self.find(bit)
                if direction == "input":
                    self.set_driver(net, ("port", bit))
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
                self.port_of[bit] = net
        for instance, (cell, pins) in module.instances.items():
            # Antenna diodes and fill cells have no output and are left out
            if not any(direction == "output" for direction, width in library[cell].values()):
                continue
            for pin, bit in pins.items():
                net = self.find(bit)
                direction = library[cell][pin.split("[")[0]][0]
                if direction == "output":
                    self.set_driver(net, (instance, pin))
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        return root

    def union(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.parent[left] = right

    def set_driver(self, net, driver):
        if net in self.driver and self.driver[net] != driver:
            raise CheckError(f"net {net} has two drivers, {self.driver[net]} and {driver}")
        self.driver[net] = driver

    def cell(self, instance):
        return self.module.instances[instance][0]

    def pin_net(self, instance, pin):
        bit = self.module.instances[instance][1].get(pin)
        return None if bit is None else self.find(bit)

    # Driver behind buffers and inverters, and the number of inverters passed
    def trace_back(self, net):
        inversions = 0
        for _ in range(1000):
            if net.startswith("1'b"):
                return ("constant", net), inversions
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                return driver, inversions
            cell = self.cell(driver[0])
            if BUFFER_CELLS.match(cell) or INVERTER_CELLS.match(cell):
                inversions += 1 if INVERTER_CELLS.match(cell) else 0
                net = self.pin_net(driver[0], "A")
            else:
                return driver, inversions
        raise CheckError(f"buffer loop behind net {net}")

    def is_port(self, net, port):
        driver, inversions = self.trace_back(net)
        return driver == ("port", port) and inversions % 2 == 0

    # Port behind a clock net, through buffers, inverters, clock gates and the test multiplexers,
    # whose select must come from test_mode. The functional input is taken outside test mode.
    def root(self, net, test_mode):
        inversions = 0
        for _ in range(1000):
            driver, passed = self.trace_back(net)
            inversions += passed
            if driver is None:
                return ("undriven", net), inversions
            if driver[0] in ("port", "constant"):
                return driver, inversions
            instance = driver[0]
            cell = self.cell(instance)
            if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
                return ("constant", "1'b1" if cell == "sg13g2_tiehi" else "1'b0"), inversions
            if MUX_CELLS.match(cell):
                if not self.is_port(self.pin_net(instance, "S"), "test_mode"):
                    return ("logic", instance), inversions
                net = self.pin_net(instance, "A1" if test_mode else "A0")
            elif CLOCK_GATE_CELLS.match(cell):
                net = self.pin_net(instance, "CLK")
            else:
                return ("logic", instance), inversions
        raise CheckError(f"loop behind net {net}")


# CHAINS FILE

def read_chains(path):
    lines = pathlib.Path(path).read_text().splitlines()
    header = ["chain", "position", "kind", "instance", "scan_input", "clock"]
    if not lines or lines[0].split("\t") != header:
        raise CheckError(f"{path}: header is not {' '.join(header)}")
    chains = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise CheckError(f"{path}:{number}: {len(fields)} fields")
        chain, position, kind, instance, scan_input, clock = fields
        if kind not in ("flop", "lockup", "partition"):
            raise CheckError(f"{path}:{number}: unknown kind {kind}")
        elements = chains.setdefault(int(chain), [])
        if int(position) != len(elements):
            raise CheckError(f"{path}:{number}: position {position} out of order")
        elements.append({"kind": kind, "instance": instance.replace("\\", ""),
                         "input": scan_input.replace("\\", ""), "clock": clock})
    if sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{path}: chains {sorted(chains)} are not numbered from 0")
    return [chains[index] for index in range(len(chains))]


OUTPUT_PIN = {"flop": "Q", "lockup": "Q"}


def element_output(element):
    if element["kind"] == "partition":
        return element["input"].replace("scan_in", "scan_out")
    return OUTPUT_PIN[element["kind"]]


# SYNCHRONIZERS
# Instances of the two-flop synchronizers, found by name in the RTL. A flop whose name passes one
# of them and ends in stage1_q is a first stage.

def synchronizer_instances(rtl_dir):
    found = {}
    for path in sorted(pathlib.Path(rtl_dir).glob("*.sv")):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.DOTALL)
        for match in re.finditer(r"\b(hdb_synchronizer|hdb_reset_synchronizer)\s+(#\s*\()?", text):
            position = match.end()
            if match.group(2):
                depth = 1
                while depth:
                    depth += {"(": 1, ")": -1}.get(text[position], 0)
                    position += 1
            instance = re.match(r"\s*(\w+)\s*\(", text[position:])
            if instance:
                found[instance.group(1)] = match.group(1)
    if "hdb_synchronizer" not in found.values():
        raise CheckError(f"no hdb_synchronizer instance found in {rtl_dir}")
    return found


def first_stage(flop, synchronizers):
    parts = re.split(r"\.(?![^\[]*\])", flop)
    if len(parts) < 2 or not parts[-1].startswith("stage1_q"):
        return False
    return re.sub(r"\[\d+\]$", "", parts[-2]) in synchronizers


def second_stage_of(flop):
    parts = re.split(r"\.(?![^\[]*\])", flop)
    return ".".join(parts[:-1] + [parts[-1].replace("stage1_q", "stage2_q", 1)])


# STRUCTURE CHECK

class Report:
    def __init__(self):
        self.lines = []
        self.failed = False

    def item(self, passed, name, figure, limit):
        self.failed |= not passed
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name:<52} {figure:<30} {limit}")

    def note(self, text):
        self.lines.append(f"      {text}")

    def write(self, path):
        text = "\n".join(self.lines) + "\n"
        print(text, end="")
        if path:
            pathlib.Path(path).parent.mkdir(parents=True, exist_ok=True)
            pathlib.Path(path).write_text(text)


def load_level(arguments):
    library = read_library(arguments.cells + arguments.macros)
    partition = None
    if arguments.partition_netlist:
        partition_modules = parse_netlist(arguments.partition_netlist, library)
        if "hdb_partition" not in partition_modules:
            raise CheckError(f"{arguments.partition_netlist} has no module hdb_partition")
        partition = partition_modules["hdb_partition"]
        library["hdb_partition"] = module_as_cell(partition)
    modules = parse_netlist(arguments.netlist, library)
    if arguments.level not in modules:
        raise CheckError(f"{arguments.netlist} has no module {arguments.level}")
    level = Graph(modules[arguments.level], library)
    partition_graph = Graph(partition, library) if partition else None
    chains = read_chains(arguments.chains)
    partition_chains = read_chains(arguments.partition_chains) if arguments.partition_chains else None
    return library, level, partition_graph, chains, partition_chains


def check_chain_links(graph, chains, report, clock_of):
    bad_links = []
    bad_clocks = []
    missing_lockups = []
    bad_lockups = []
    for number, elements in enumerate(chains):
        previous = ("port", f"scan_in[{number}]")
        previous_clock = None
        previous_clock_net = None
        for position, element in enumerate(elements):
            instance = element["instance"]
            if instance not in graph.module.instances:
                bad_links.append(f"chain {number} position {position}: no instance {instance}")
                continue
            net = graph.pin_net(instance, element["input"])
            driver, inversions = graph.trace_back(net) if net else (None, 0)
            if driver != previous or inversions % 2:
                bad_links.append(f"chain {number} position {position}: {instance}/{element['input']} is driven by "
                                 f"{driver} (inverted {inversions}), listed after {previous}")
            if element["kind"] == "lockup":
                cell = graph.cell(instance)
                gate_net = graph.pin_net(instance, "GATE_N")
                if not LOW_LATCH_CELLS.match(cell) or gate_net is None:
                    bad_lockups.append(f"chain {number}: {instance} is a {cell}, not a latch open while its clock is low")
                elif previous_clock is None or graph.root(gate_net, False)[0] != previous_clock \
                        or graph.trace_back(gate_net) != graph.trace_back(previous_clock_net):
                    bad_lockups.append(f"chain {number}: {instance} is gated by {graph.root(gate_net, False)[0]}, "
                                       f"not by the clock of the flop before it")
            else:
                clock = clock_of(element)
                if clock != ("port", element["clock"]):
                    bad_clocks.append(f"chain {number} position {position}: {instance} is clocked from {clock}, "
                                      f"listed as {element['clock']}")
                if previous_clock is not None and clock != previous_clock \
                        and elements[position - 1]["kind"] != "lockup":
                    missing_lockups.append(f"chain {number} position {position}: {previous_clock[1]} to {clock[1]} "
                                           f"without a lockup latch")
                previous_clock = clock
                previous_clock_net = graph.pin_net(instance, "CLK" if element["kind"] == "flop" else "core_clk")
            previous = (instance, element_output(element))
        port = f"scan_out[{number}]"
        net = graph.port_of.get(port)
        driver, inversions = graph.trace_back(net) if net else (None, 0)
        if driver != previous or inversions % 2:
            bad_links.append(f"chain {number}: {port} is driven by {driver}, listed after {previous}")
    total = sum(len(elements) + 1 for elements in chains)
    report.item(not bad_links, "chains connect as listed", f"{total - len(bad_links)}/{total} links", "all")
    for line in bad_links[:20]:
        report.note(line)
    report.item(not bad_clocks, "listed clocks match the netlist", f"{len(bad_clocks)} differ", "0")
    for line in bad_clocks[:20]:
        report.note(line)
    steps = sum(1 for elements in chains for element in elements if element["kind"] == "lockup")
    report.item(not missing_lockups, "lockup latch at every change of clock",
                f"{len(missing_lockups)} missing, {steps} present", "0 missing")
    for line in missing_lockups[:20]:
        report.note(line)
    report.item(not bad_lockups, "lockup latches open in the low phase", f"{len(bad_lockups)} wrong", "0")
    for line in bad_lockups[:20]:
        report.note(line)


def check_scan_enable(graph, report):
    start = graph.port_of.get("scan_en")
    if start is None:
        report.item(False, "scan_en tree", "no port scan_en", "")
        return
    reached = set()
    worst = (0, None)
    wrong = []
    depth = 0
    level = [(start, 0)]
    while level:
        next_level = []
        for net, inversions in level:
            loads = graph.loads.get(net, [])
            if len(loads) > worst[0]:
                worst = (len(loads), net)
            for instance, pin in loads:
                if instance == "port":
                    wrong.append(f"scan_en reaches port {pin}")
                    continue
                cell = graph.cell(instance)
                if BUFFER_CELLS.match(cell) and pin == "A":
                    next_level.append((graph.pin_net(instance, "X"), inversions))
                elif INVERTER_CELLS.match(cell) and pin == "A":
                    next_level.append((graph.pin_net(instance, "Y"), inversions + 1))
                elif (SCAN_FLOP_CELLS.match(cell) and pin == "SCE") or (cell == "hdb_partition" and pin == "scan_en"):
                    if inversions % 2:
                        wrong.append(f"scan_en reaches {instance}/{pin} inverted")
                    reached.add(instance)
                else:
                    wrong.append(f"scan_en reaches {instance}/{pin} ({cell})")
        if next_level:
            depth += 1
        level = next_level
    scan_loads = {name for name, (cell, pins) in graph.module.instances.items()
                  if SCAN_FLOP_CELLS.match(cell) or cell == "hdb_partition"}
    unreached = sorted(scan_loads - reached)
    report.item(not unreached, "scan_en reaches every scan flop", f"{len(reached)}/{len(scan_loads)}", "all")
    for name in unreached[:10]:
        pin = "scan_en" if graph.cell(name) == "hdb_partition" else "SCE"
        report.note(f"{name}/{pin} is driven by {graph.trace_back(graph.pin_net(name, pin))[0]}")
    report.item(not wrong, "scan_en passes buffers and inverter pairs only", f"{len(wrong)} other loads", "0")
    for line in wrong[:10]:
        report.note(line)
    report.item(worst[0] <= SCAN_ENABLE_FANOUT, "scan_en fan-out per net", f"{worst[0]} ({depth} levels)",
                f"<= {SCAN_ENABLE_FANOUT}")
    if worst[0] > SCAN_ENABLE_FANOUT:
        report.note(f"worst net {worst[1]}")


def structure(arguments):
    report = Report()
    library, graph, partition_graph, chains, partition_chains = load_level(arguments)
    synchronizers = synchronizer_instances(arguments.rtl)
    instances = graph.module.instances

    # Membership
    flops = {name for name, (cell, pins) in instances.items() if SCAN_FLOP_CELLS.match(cell)}
    lockups = {element["instance"] for elements in chains for element in elements if element["kind"] == "lockup"}
    other_storage = sorted(name for name, (cell, pins) in instances.items()
                           if STORAGE_CELLS.match(cell) and name not in flops and name not in lockups)
    report.item(not other_storage, "every storage cell is a scan flop or lockup", f"{len(other_storage)} others", "0")
    for name in other_storage[:10]:
        report.note(f"{name} ({instances[name][0]})")
    listed = {}
    for number, elements in enumerate(chains):
        for element in elements:
            if element["kind"] == "flop":
                listed.setdefault(element["instance"], []).append(number)
    twice = sorted(name for name, numbers in listed.items() if len(numbers) > 1)
    unlisted = sorted(flops - set(listed))
    not_flops = sorted(set(listed) - flops)
    report.item(not twice and not unlisted and not not_flops, "every scan flop in exactly one chain",
                f"{len(flops)} flops, {len(unlisted)} unlisted, {len(twice)} twice, {len(not_flops)} not scan flops",
                "each once")
    for name in (unlisted + twice + not_flops)[:10]:
        report.note(name)

    # Partition chains
    partitions = sorted(name for name, (cell, pins) in instances.items() if cell == "hdb_partition")
    if partitions:
        used = {}
        wrong_order = []
        for number, elements in enumerate(chains):
            passes = [(element["instance"], element["input"]) for element in elements if element["kind"] == "partition"]
            expected = (f"u_part{number // 2}", f"scan_in[{number % 2}]")
            if passes != [expected] or elements[0]["kind"] != "partition":
                wrong_order.append(f"chain {number} passes {passes} first, not {expected}")
            for item in passes:
                used[item] = used.get(item, 0) + 1
        all_chains = {(name, f"scan_in[{bit}]") for name in partitions for bit in range(len(partition_chains or []))}
        report.item(not wrong_order and set(used) == all_chains and all(count == 1 for count in used.values()),
                    "chain k passes partition k/2, chain k mod 2",
                    f"{len(used)}/{len(all_chains)} partition chains", "each once, in order")
        for line in wrong_order[:10]:
            report.note(line)

    # Links, clocks and lockups
    def clock_of(element):
        if element["kind"] == "partition":
            return graph.root(graph.pin_net(element["instance"], "core_clk"), False)[0]
        return graph.root(graph.pin_net(element["instance"], "CLK"), False)[0]

    check_chain_links(graph, chains, report, clock_of)

    # Test clock
    not_test_clock = []
    for name in sorted(flops | lockups):
        pin = "GATE_N" if name in lockups else "CLK"
        source = graph.root(graph.pin_net(name, pin), True)[0]
        if source != ("port", "core_clk"):
            not_test_clock.append(f"{name}/{pin} is clocked from {source} in test mode")
    report.item(not not_test_clock, "test mode clocks every scan cell from core_clk",
                f"{len(not_test_clock)} others", "0")
    for line in not_test_clock[:10]:
        report.note(line)

    # Synchronizers
    first_stages = {name for name in flops if first_stage(name, synchronizers)}
    ends = []
    unpaired = []
    for number, elements in enumerate(chains):
        flop_elements = [element for element in elements if element["kind"] == "flop"]
        if flop_elements and flop_elements[-1]["instance"] in first_stages:
            ends.append(f"chain {number} ends on {flop_elements[-1]['instance']}")
        for position, element in enumerate(elements):
            if element["instance"] in first_stages:
                following = elements[position + 1]["instance"] if position + 1 < len(elements) else None
                if following != second_stage_of(element["instance"]):
                    unpaired.append(f"chain {number}: {element['instance']} is followed by {following}")
    report.item(bool(first_stages), "synchronizer first stages found", f"{len(first_stages)}", "> 0")
    report.item(not ends, "no chain ends on a synchronizer's first stage", f"{len(ends)}", "0")
    for line in ends:
        report.note(line)
    report.item(not unpaired, "each first stage shifts into its second stage", f"{len(unpaired)} not", "0")
    for line in unpaired[:10]:
        report.note(line)

    check_scan_enable(graph, report)

    # Lengths
    for number, elements in enumerate(chains):
        length = chain_length(elements, partition_chains)
        steps = sum(1 for element in elements if element["kind"] == "lockup")
        report.note(f"chain {number}: {length} flops, {steps} lockup latches")
    report.write(arguments.report)
    return 1 if report.failed else 0


def chain_length(elements, partition_chains):
    length = 0
    for element in elements:
        if element["kind"] == "flop":
            length += 1
        elif element["kind"] == "partition":
            bit = int(re.search(r"\[(\d+)\]", element["input"]).group(1))
            length += chain_length(partition_chains[bit], None)
    return length


# BENCH
# Every chain flop gets the reset port that clears it in test mode, so that the bench can follow
# the chains' contents through each reset.

# Ports that clear each flop position of a chain
def reset_sources(graph, partition_graph, elements, partition_chains):
    sources = []
    for element in elements:
        if element["kind"] == "flop":
            sources.append(reset_ports(graph, graph.pin_net(element["instance"], "RESET_B"), element["instance"]))
        elif element["kind"] == "partition":
            bit = int(re.search(r"\[(\d+)\]", element["input"]).group(1))
            for inner in partition_chains[bit]:
                if inner["kind"] != "flop":
                    continue
                ports = set()
                for port in reset_ports(partition_graph, partition_graph.pin_net(inner["instance"], "RESET_B"),
                                        inner["instance"]):
                    ports |= reset_ports(graph, graph.pin_net(element["instance"], port), element["instance"])
                sources.append(frozenset(ports))
    return sources


# A flop's reset comes from low-active ports through buffers, inverters, simple gates and the
# test-mode multiplexers of the reset synchronizers. reset_ports gives the ports of which each,
# asserted alone, drives the net to the given value.
GATE_CELLS = re.compile(r"sg13g2_(and|nand|or|nor)[234]_\d+$")
FORCING = {"and": (0, 0), "nand": (1, 0), "or": (1, 1), "nor": (0, 1)}   # output forced by one input


def reset_ports(graph, net, name, value=0):
    driver, inversions = graph.trace_back(net)
    value ^= inversions % 2
    if driver is not None and driver[0] not in ("port", "constant"):
        instance = driver[0]
        cell = graph.cell(instance)
        gate = GATE_CELLS.match(cell)
        if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
            driver = ("constant", "1'b1" if cell == "sg13g2_tiehi" else "1'b0")
        elif MUX_CELLS.match(cell) and graph.is_port(graph.pin_net(instance, "S"), "test_mode"):
            return reset_ports(graph, graph.pin_net(instance, "A1"), name, value)
        elif gate and FORCING[gate.group(1)][0] == value:
            ports = set()
            for pin in "ABCD":
                if graph.pin_net(instance, pin) is not None:
                    ports |= reset_ports(graph, graph.pin_net(instance, pin), name, FORCING[gate.group(1)][1])
            return frozenset(ports)
    if driver is not None and driver[0] == "constant" and int(driver[1][-1]) != value:
        return frozenset()
    if driver is not None and driver[0] == "port" and value == 0:
        return frozenset([driver[1]])
    raise CheckError(f"reset of {name} comes from {driver}, which test mode does not hold to a reset port")


def sram_stub(name, pins):
    lines = [f"module {name} ("]
    lines.append(",\n".join(f"  {'output' if direction == 'output' else 'input'} "
                            f"{f'[{width - 1}:0] ' if width > 1 else ''}{pin}"
                            for pin, (direction, width) in pins.items()))
    lines.append(");")
    for pin, (direction, width) in pins.items():
        if direction == "output":
            lines.append(f"  assign {pin} = '0;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def bench(arguments):
    library, graph, partition_graph, chains, partition_chains = load_level(arguments)
    module = graph.module
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    sources = [reset_sources(graph, partition_graph, elements, partition_chains) for elements in chains]
    lengths = [len(positions) for positions in sources]
    resets = sorted({port for positions in sources for ports in positions for port in ports})
    if not resets:
        raise CheckError("no chain flop is cleared by a reset port")
    longest = max(lengths)

    # Clock ports other than the test clock run free, to show that test mode takes them off the flops.
    clocks = {graph.root(graph.pin_net(name, "CLK"), False)[0][1]
              for name, (cell, pins) in module.instances.items() if SCAN_FLOP_CELLS.match(cell)}
    clocks |= {port for port in module.ports if re.fullmatch(r"(rx_clk\d*|pclk)", port)}
    free_clocks = sorted(clocks - {"core_clk"})

    lines = [f"localparam int CHAINS = {len(chains)};"]
    lines.append(f"localparam int LONGEST = {longest};")
    lines.append(f"localparam int RESETS = {len(resets)};")
    lines.append(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};")
    reset_names = ", ".join(f'"{reset}"' for reset in resets)
    lines.append(f"localparam string RESET_NAME [RESETS] = '{{{reset_names}}};")
    lines.append("")
    for name in module.port_order:
        direction, msb, lsb = module.ports[name]
        bounds = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"{'logic' if direction == 'input' else 'wire'} {bounds}{name};")
    lines.append("")
    lines.append(f"{module.name} dut (")
    lines.append(",\n".join(f"  .{name}({name})" for name in module.port_order))
    lines.append(");")
    lines.append("")
    for index, clock in enumerate(free_clocks):
        lines.append(f"initial {clock} = 1'b0;")
        lines.append(f"always #{7 + 2 * index} {clock} = ~{clock};")
    lines.append("")
    lines.append("logic [LONGEST-1:0] clears [CHAINS][RESETS];")
    lines.append("initial begin")
    for chain, positions in enumerate(sources):
        for index, reset in enumerate(resets):
            mask = sum(1 << position for position, ports in enumerate(positions) if reset in ports)
            lines.append(f"  clears[{chain}][{index}] = {longest}'h{mask:x};")
    lines.append("end")
    lines.append("")
    lines.append("task automatic drive_resets(input logic [RESETS-1:0] asserted);")
    for index, reset in enumerate(resets):
        lines.append(f"  {reset} = ~asserted[{index}];")
    lines.append("endtask")
    lines.append("")
    inputs = [name for name in module.port_order if module.ports[name][0] == "input"]
    quiet = [name for name in inputs if name not in resets and name not in free_clocks
             and name not in ("core_clk", "test_mode", "scan_en", "scan_in")]
    lines.append("task automatic hold_inputs;")
    for name in quiet:
        lines.append(f"  {name} = '0;")
    lines.append("endtask")
    (out / "scan_flush_design.svh").write_text("\n".join(lines) + "\n")

    macros = {cell for cell, pins in module.instances.values() if cell.startswith("RM_")}
    if partition_graph:
        macros |= {cell for cell, pins in partition_graph.module.instances.values() if cell.startswith("RM_")}
    (out / "srams.v").write_text("".join(sram_stub(name, library[name]) for name in sorted(macros)))
    files = [f"+incdir+{out.resolve()}", str(pathlib.Path(arguments.bench_source).resolve()), str((out / "srams.v").resolve()),
             str(pathlib.Path(arguments.simulated_netlist or arguments.netlist).resolve())]
    if arguments.partition_netlist:
        files.append(str(pathlib.Path(arguments.partition_netlist).resolve()))
    files += [str(pathlib.Path(path).resolve()) for path in arguments.cells]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"bench for {module.name}: {len(chains)} chains of {', '.join(map(str, lengths))} flops, "
          f"resets {', '.join(resets)}, free clocks {', '.join(free_clocks) or 'none'}")
    return 0


# VERDICT
# The bench prints one CHAIN line per chain and ends with SCAN END.

def verdict(arguments):
    report = Report()
    log = pathlib.Path(arguments.log)
    text = log.read_text(errors="replace") if log.exists() else ""
    if arguments.status != 0:
        status = "timed out" if arguments.status == 124 else f"exit {arguments.status}"
        report.item(False, "simulation ended without error", status, "exit 0")
    chains = re.findall(r"^CHAIN (\d+) length (\d+) observed (-?\d+) checked (\d+) mismatches (\d+)", text, re.M)
    if not chains:
        report.item(False, "chain results in the log", f"none in {log}", "")
    for chain, length, observed, checked, mismatches in chains:
        passed = int(mismatches) == 0 and observed == length and int(checked) > 0
        arrival = f"{observed} cycles" if int(observed) >= 0 else "no 1 seen"
        report.item(passed, f"{arguments.level} chain {chain} flush", f"{arrival}, {mismatches} of {checked} wrong",
                    f"{length} cycles, 0 wrong")
    for line in re.findall(r"^(RESET .*)$", text, re.M):
        report.note(line)
    for line in re.findall(r"^(MISMATCH .*)$", text, re.M)[:20]:
        report.note(line)
    end = re.search(r"^SCAN END (\d+) cycles", text, re.M)
    report.item(bool(end), "simulation reached its end", f"{end.group(1)} cycles" if end else "no end marker", "")
    report.write(arguments.report)
    return 1 if report.failed else 0


# BROKEN NETLISTS
# scan-input: one scan input of chain 0 takes the flop two places back, so one flop drops out.
# bypass: the core reset synchronizer's test bypass is held off.

def break_netlist(arguments):
    text = pathlib.Path(arguments.netlist).read_text()

    def pin_match(instance, pin):
        start = re.search(rf"\s{re.escape(verilog_name(instance))}\s*\(", text)
        if not start:
            raise CheckError(f"instance {instance} not found")
        end = text.index(");", start.end())
        connection = re.compile(rf"\.{pin}\(([^()]*)\)").search(text, start.end(), end)
        if not connection:
            raise CheckError(f"{instance} has no pin {pin}")
        return connection

    if arguments.fault == "scan-input":
        elements = read_chains(arguments.chains)[0]
        middle = len(elements) // 2
        while not all(elements[position]["kind"] == "flop" for position in (middle - 2, middle - 1, middle)):
            middle += 1
        victim = elements[middle]["instance"]
        source = elements[middle - 2]["instance"]
        net = pin_match(source, "Q").group(1)
        old = pin_match(victim, "SCD")
        message = f"{victim}/SCD now taken from {source}/Q, chain 0 position {middle}"
    else:
        net = "1'b0"
        old = pin_match("u_core_reset.u_bypass", "S")
        message = "u_core_reset.u_bypass/S now held at 0"
    pathlib.Path(arguments.out).write_text(text[:old.start(1)] + net + text[old.end(1):])
    print(message)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("structure", "bench"):
        command = commands.add_parser(name)
        command.add_argument("--level", required=True)
        command.add_argument("--netlist", required=True)
        command.add_argument("--chains", required=True)
        command.add_argument("--partition-netlist")
        command.add_argument("--partition-chains")
        command.add_argument("--cells", nargs="+", required=True)
        command.add_argument("--macros", nargs="*", default=[])
        command.add_argument("--rtl", default="rtl")
        command.add_argument("--report")
        command.add_argument("--out")
        command.add_argument("--bench-source")
        command.add_argument("--simulated-netlist")
    command = commands.add_parser("verdict")
    command.add_argument("--level", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--status", type=int, required=True)
    command.add_argument("--report")
    command = commands.add_parser("break")
    command.add_argument("--fault", choices=["scan-input", "bypass"], required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return {"structure": structure, "bench": bench, "verdict": verdict, "break": break_netlist}[arguments.command](arguments)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  {arguments.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
