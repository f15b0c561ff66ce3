#!/usr/bin/env python3
"""Standard cells of a flat netlist by unit."""

import argparse
import bisect
import collections
import csv
import re
import sys

UNITS = [
    "check units",
    "forward rotator",
    "back rotator",
    "posterior store",
    "sequencer",
    "decoder control",
    "demapper",
    "frame control",
    "AXI4-Lite registers",
    "key output",
    "quadrature ingest",
    "syndrome ingest",
    "top level",
    "pass-through",
]

ESTIMATES = [
    ("check units with their message delay", 22000, ["check units"]),
    ("rotators", 4000, ["forward rotator", "back rotator"]),
    ("demapper", 12000, ["demapper"]),
    ("control, registers and AXI", 10000,
     ["posterior store", "sequencer", "decoder control", "frame control", "AXI4-Lite registers",
      "key output", "quadrature ingest", "syndrome ingest", "top level"]),
    ("pass-through", 1200, ["pass-through"]),
]

CATEGORIES = ["registers", "clock tree", "hold buffers", "buffers", "logic"]

TOP_UNITS = {
    "u_demapper": "demapper",
    "u_frame_control": "frame control",
    "u_axil_regs": "AXI4-Lite registers",
    "u_key_output": "key output",
    "u_quad_ingest": "quadrature ingest",
    "u_synd_ingest": "syndrome ingest",
    "u_pass_through": "pass-through",
    # a memory takes the unit that owns its contents, so its write logic counts there
    "u_quad_mem": "top level",
    "u_synd_mem": "top level",
    "u_dec_mem": "top level",
    "u_base_mem": "top level",
    "u_post_mem0": "posterior store",
    "u_post_mem1": "posterior store",
    "u_msg_mem0": "check units",
    "u_msg_mem1": "check units",
    "u_msg_mem2": "check units",
}

DECODER_UNITS = {
    "u_forward_rotator": "forward rotator",
    "u_back_rotator": "back rotator",
    "u_sequencer": "sequencer",
    "u_posterior_store": "posterior store",
}

PORT_UNITS = [
    ("pass_out_", "pass-through"),
    ("m_key_", "key output"),
    ("s_axil_", "AXI4-Lite registers"),
    ("s_quad_", "quadrature ingest"),
    ("s_synd_", "syndrome ingest"),
]

STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
MACRO = re.compile(r"^fakeram")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB)")
HOLD_NAME = re.compile(r"^(hold\d+|eco_hold_\d+)$")
CLOCK_NAME = re.compile(r"^(clkbuf|cts)")

OUTPUT_PINS = {"Y", "Q", "QN", "L", "H", "CON", "SN", "GCLK", "rd_out"}
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SI"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;:.=])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def expand(ranges, name, bit_range=None):
    if bit_range is None:
        bit_range = ranges.get(name)
        if bit_range is None:
            return [name]
    msb, lsb = bit_range
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Netlist:
    def __init__(self):
        self.module = None
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.aliases = []
        self.constants = []
        self.instances = []


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.line_starts = [0] + [m.end() for m in re.finditer("\n", text)]
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment", "attribute"):
                continue
            if kind == "other":
                self.fail(match.start(), f"unexpected character {match.group()!r}")
            value = match.group()
            if kind == "escaped":
                kind = "name"
                value = value[1:]
            self.tokens.append((kind, value, match.start()))
        self.tokens.append(("end", "", len(text)))
        self.index = 0
        self.netlist = Netlist()

    def fail(self, position, message):
        line = bisect.bisect_right(self.line_starts, position)
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index]

    def take(self, kind=None, value=None):
        token = self.tokens[self.index]
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            wanted = value if value is not None else kind
            self.fail(token[2], f"expected {wanted}, found {token[1]!r}")
        self.index += 1
        return token

    def at(self, value):
        return self.tokens[self.index][1] == value and self.tokens[self.index][0] == "symbol"

    def parse(self):
        netlist = self.netlist
        while self.peek()[0] != "end":
            kind, value, position = self.peek()
            if kind != "name":
                self.fail(position, f"statement starts with {value!r}")
            if value == "module":
                if netlist.module is not None:
                    self.fail(position, "a second module, the netlist must be flat")
                self.parse_header()
            elif netlist.module is None:
                self.fail(position, f"{value!r} outside a module")
            elif value == "endmodule":
                self.take()
                if self.peek()[0] != "end":
                    self.fail(self.peek()[2], "text after endmodule")
            elif value in ("input", "output", "inout", "wire"):
                self.parse_declaration()
            elif value == "assign":
                self.parse_assign()
            else:
                self.parse_instance()
        if netlist.module is None:
            raise NetlistError(f"{self.path}: no module")
        return netlist

    def parse_header(self):
        self.take("name", "module")
        self.netlist.module = self.take("name")[1]
        self.take("symbol", "(")
        while not self.at(")"):
            self.take("name")
            if not self.at(")"):
                self.take("symbol", ",")
        self.take("symbol", ")")
        self.take("symbol", ";")

    def parse_range(self):
        if not self.at("["):
            return None
        self.take("symbol", "[")
        msb = int(self.take("number")[1])
        self.take("symbol", ":")
        lsb = int(self.take("number")[1])
        self.take("symbol", "]")
        return msb, lsb

    def parse_declaration(self):
        _, kind, position = self.take("name")
        if kind == "inout":
            self.fail(position, "inout ports are not expected")
        bit_range = self.parse_range()
        while True:
            name = self.take("name")[1]
            if name in self.netlist.ranges and self.netlist.ranges[name] != bit_range:
                self.fail(position, f"{name} declared twice with different ranges")
            self.netlist.ranges[name] = bit_range
            if kind == "input":
                self.netlist.inputs.append(name)
            elif kind == "output":
                self.netlist.outputs.append(name)
            if self.at(";"):
                break
            self.take("symbol", ",")
        self.take("symbol", ";")

    def parse_expression(self):
        kind, value, position = self.peek()
        if kind == "number":
            self.take()
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
            return [None] * width
        if kind == "name":
            self.take()
            if self.at("["):
                self.take("symbol", "[")
                msb = int(self.take("number")[1])
                lsb = msb
                if self.at(":"):
                    self.take("symbol", ":")
                    lsb = int(self.take("number")[1])
                self.take("symbol", "]")
                return expand(self.netlist.ranges, value, (msb, lsb))
            return expand(self.netlist.ranges, value)
        if kind == "symbol" and value == "{":
            self.take()
            bits = []
            while True:
                bits += self.parse_expression()
                if self.at("}"):
                    break
                self.take("symbol", ",")
            self.take("symbol", "}")
            return bits
        self.fail(position, f"cannot read the expression at {value!r}")

    def parse_assign(self):
        position = self.take("name", "assign")[2]
        left = self.parse_expression()
        self.take("symbol", "=")
        right = self.parse_expression()
        self.take("symbol", ";")
        if len(left) != len(right) or None in left:
            self.fail(position, "assignment widths differ or the target is a constant")
        for target, source in zip(left, right):
            if source is None:
                self.netlist.constants.append(target)
            else:
                self.netlist.aliases.append((target, source))

    def parse_instance(self):
        _, cell_type, position = self.take("name")
        kind, name, _ = self.take()
        if kind != "name" or not self.at("("):
            self.fail(position, f"cannot read the statement starting with {cell_type!r}")
        self.take("symbol", "(")
        pins = []
        while not self.at(")"):
            self.take("symbol", ".")
            pin = self.take("name")[1]
            self.take("symbol", "(")
            bits = [] if self.at(")") else self.parse_expression()
            self.take("symbol", ")")
            pins.append((pin, bits))
            if not self.at(")"):
                self.take("symbol", ",")
        self.take("symbol", ")")
        self.take("symbol", ";")
        if not (STANDARD_CELL.search(cell_type) or MACRO.match(cell_type)):
            self.fail(position, f"{name} is a {cell_type}, neither a kit cell nor an SRAM macro")
        self.netlist.instances.append((cell_type, name, pins, position))


class Design:
    def __init__(self, netlist, path):
        self.path = path
        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while net != root:
                parent[net], net = root, parent.get(net, net)
            return root

        for target, source in netlist.aliases:
            a, b = find(target), find(source)
            if a != b:
                parent[a] = b

        self.cells = []
        self.physical_only = 0
        self.macros = 0
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net in netlist.constants:
            self.set_driver(find(net), "constant")
        for port in netlist.inputs:
            for bit in expand(netlist.ranges, port):
                self.set_driver(find(bit), ("port", port))
        self.output_ports = {}
        for port in netlist.outputs:
            for bit in expand(netlist.ranges, port):
                self.output_ports.setdefault(find(bit), port)

        for cell_type, name, pins, _ in netlist.instances:
            if PHYSICAL_ONLY.match(cell_type):
                self.physical_only += 1
                continue
            index = len(self.cells)
            outputs = []
            inputs = []
            for pin, bits in pins:
                for bit in bits:
                    if bit is None:
                        continue
                    net = find(bit)
                    if pin in OUTPUT_PINS:
                        self.set_driver(net, index)
                        outputs.append(net)
                    else:
                        self.loads[net].append((index, pin))
                        inputs.append((pin, net))
            macro = bool(MACRO.match(cell_type))
            self.macros += macro
            self.cells.append({
                "type": cell_type, "name": name, "macro": macro,
                "outputs": outputs, "inputs": inputs,
            })

        for net in self.loads:
            if net not in self.driver:
                raise NetlistError(f"{path}: net {net} has loads but no driver")

    def set_driver(self, net, driver):
        if net in self.driver and self.driver[net] != driver:
            raise NetlistError(f"{self.path}: net {net} has two drivers")
        self.driver[net] = driver


def unit_by_name(name):
    top, _, rest = name.partition(".")
    if top == "u_decoder":
        below = rest.partition(".")[0]
        if below.startswith("g_row["):
            return "check units"
        return DECODER_UNITS.get(below, "decoder control")
    if top.startswith("core_ready"):
        return "top level"
    return TOP_UNITS.get(top)


def is_endpoint(cell):
    return cell["macro"] or SEQUENTIAL.match(cell["type"]) or CLOCK_GATE.match(cell["type"])


def majority(hits):
    best = max(hits.values())
    return next(unit for unit in UNITS if hits.get(unit) == best)


class Attribution:
    def __init__(self, design):
        self.design = design
        self.unit = [None] * len(design.cells)
        self.port_unit = {}
        for index, cell in enumerate(design.cells):
            self.unit[index] = unit_by_name(cell["name"])
        for net, port in design.output_ports.items():
            self.port_unit[net] = self.unit_of_port(net, port)

        # unnamed registers first, as the logic before them needs their unit
        pending = [i for i, cell in enumerate(design.cells) if self.unit[i] is None and is_endpoint(cell)]
        while pending:
            resolved = {i: self.forward(i) for i in pending}
            if all(unit is None for unit in resolved.values()):
                break
            for i, unit in resolved.items():
                self.unit[i] = unit
            pending = [i for i in pending if self.unit[i] is None]

        for index, cell in enumerate(design.cells):
            if self.unit[index] is None and not is_endpoint(cell):
                self.unit[index] = self.forward(index)

    def unit_of_port(self, net, port):
        for prefix, unit in PORT_UNITS:
            if port.startswith(prefix):
                return unit

        # a port tied off in the top module has no register behind it, as scan_out before scan insertion
        return self.backward(net) or "top level"

    # scan inputs are followed only when nothing else is reached, because
    # the chain order says nothing about the function that a cell serves
    def forward(self, start):
        return self.search(start, False) or self.search(start, True)

    def search(self, start, scan):
        cells = self.design.cells
        visited = {start}
        frontier = list(cells[start]["outputs"])
        while frontier:
            hits = collections.Counter()
            following = []
            for net in frontier:
                if net in self.port_unit:
                    hits[self.port_unit[net]] += 1
                for load, pin in self.design.loads.get(net, ()):
                    if load in visited or (pin in SCAN_PINS and not scan):
                        continue
                    visited.add(load)
                    if is_endpoint(cells[load]):
                        if self.unit[load] is not None:
                            hits[self.unit[load]] += 1
                    else:
                        following += cells[load]["outputs"]
            if hits:
                return majority(hits)
            frontier = following
        return None

    def backward(self, start):
        cells = self.design.cells
        visited = set()
        frontier = [start]
        while frontier:
            hits = collections.Counter()
            following = []
            for net in frontier:
                driver = self.design.driver.get(net)
                if not isinstance(driver, int) or driver in visited:
                    continue
                visited.add(driver)
                unit = unit_by_name(cells[driver]["name"])
                if unit is not None:
                    hits[unit] += 1
                else:
                    following += [input_net for _, input_net in cells[driver]["inputs"]]
            if hits:
                return majority(hits)
            frontier = following
        return None


def clock_tree(design):
    cells = design.cells
    tree = set()
    frontier = [net for net, loads in design.loads.items() if any(pin in CLOCK_PINS for _, pin in loads)]
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        driver = design.driver.get(net)
        if not isinstance(driver, int) or driver in tree:
            continue
        cell = cells[driver]
        tree.add(driver)
        if CLOCK_GATE.match(cell["type"]):
            upstream = [n for pin, n in cell["inputs"] if pin in CLOCK_PINS]
        elif BUFFER.match(cell["type"]):
            upstream = [n for _, n in cell["inputs"]]
        else:
            upstream = []
        for n in upstream:
            if n not in seen:
                seen.add(n)
                frontier.append(n)
    for index, cell in enumerate(cells):
        if CLOCK_NAME.match(cell["name"]):
            tree.add(index)
    return tree


def category(index, cell, tree):
    if index in tree:
        return "clock tree"
    if HOLD_NAME.match(cell["name"]):
        return "hold buffers"
    if SEQUENTIAL.match(cell["type"]):
        return "registers"
    if BUFFER.match(cell["type"]):
        return "buffers"
    return "logic"


def family(cell_type):
    base = STANDARD_CELL.sub("", cell_type)
    return re.sub(r"x\d+(p\d+)?f?$", "", base)


def print_table(title, header, rows, style):
    if style == "csv":
        writer = csv.writer(sys.stdout, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)
        print()
        return
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for value in row[1:]:
            print(f"     - {value:,}" if isinstance(value, int) else f"     - {value}")
    print()


def raw_cell_count(text):
    return sum(1 for match in re.finditer(r"^\s*(\S+)\s+\S+\s*\(", text, re.MULTILINE)
               if STANDARD_CELL.search(match.group(1)) and not PHYSICAL_ONLY.match(match.group(1)))


def run(path, arguments):
    with open(path) as stream:
        text = stream.read()
    netlist = Parser(text, path).parse()
    design = Design(netlist, path)
    attribution = Attribution(design)
    tree = clock_tree(design)

    # cells by unit and kind
    counts = {unit: collections.Counter() for unit in UNITS}
    families = {unit: collections.Counter() for unit in UNITS}
    unattributed = []
    mapping = []
    for index, cell in enumerate(design.cells):
        if cell["macro"]:
            continue
        unit = attribution.unit[index]
        if unit is None:
            unattributed.append(cell["name"])
            continue
        counts[unit][category(index, cell, tree)] += 1
        families[unit][family(cell["type"])] += 1
        mapping.append((cell["name"], unit))

    # checks
    standard_cells = len(design.cells) - design.macros
    total = sum(sum(counter.values()) for counter in counts.values())
    failures = []
    if unattributed:
        failures.append(f"{len(unattributed)} cells without a unit, for example {', '.join(unattributed[:5])}")
    raw = raw_cell_count(text)
    if raw != standard_cells:
        failures.append(f"{standard_cells} cells read but {raw} instance lines of kit cells in the text")
    if total != standard_cells and not unattributed:
        failures.append(f"table total {total} differs from {standard_cells} cells read")
    if arguments.expect_cells is not None and standard_cells != arguments.expect_cells:
        failures.append(f"{standard_cells} cells read, {arguments.expect_cells} expected")

    # tables
    header = ["Unit", "Total"] + [name.capitalize() for name in CATEGORIES]
    rows = [[unit, sum(counts[unit].values())] + [counts[unit][name] for name in CATEGORIES] for unit in UNITS]
    rows.append(["total", total] + [sum(counts[unit][name] for unit in UNITS) for name in CATEGORIES])
    print_table(f"Standard cells of {path} by unit", header, rows, arguments.format)

    rows = []
    for line, estimate, units in ESTIMATES:
        cells = sum(sum(counts[unit].values()) for unit in units)
        rows.append([line, cells, estimate, f"{cells / estimate:.2f}"])
    planned = sum(estimate for _, estimate, _ in ESTIMATES)
    rows.append(["total", total, planned, f"{total / planned:.2f}"])
    print_table(f"Standard cells of {path} against the estimate", ["Estimate line", "Cells", "Estimate", "Ratio"],
                rows, arguments.format)

    for unit in arguments.types or []:
        if unit not in families:
            failures.append(f"no unit named {unit!r}")
            continue
        rows = [[name, count] for name, count in families[unit].most_common()]
        print_table(f"Cell types of the {unit} in {path}", ["Type", "Cells"], rows, arguments.format)

    if arguments.map:
        with open(arguments.map, "w", newline="") as stream:
            writer = csv.writer(stream, lineterminator="\n")
            writer.writerow(["instance", "unit"])
            writer.writerows(mapping)

    print(f"{path}: {standard_cells} standard cells, {design.macros} macros, "
          f"{design.physical_only} physical-only cells left out", file=sys.stderr)
    for failure in failures:
        print(f"{path}: {failure}", file=sys.stderr)
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--format", choices=["rst", "csv"], default="rst")
    parser.add_argument("--map", metavar="FILE", help="write instance,unit for every standard cell")
    parser.add_argument("--expect-cells", type=int, metavar="COUNT")
    parser.add_argument("--types", action="append", metavar="UNIT", help="list the cell types of a unit")
    arguments = parser.parse_args()
    try:
        passed = run(arguments.netlist, arguments)
    except (NetlistError, OSError) as error:
        print(f"unit_cells: {error}", file=sys.stderr)
        return 1
    print(f"unit_cells: {'PASS' if passed else 'FAIL'} {arguments.netlist}", file=sys.stderr)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
