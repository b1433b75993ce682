#!/usr/bin/env python3
# ==============================================================================
# lef_antenna.py : antenna areas for the partition's LEF abstract
# ==============================================================================
import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

KIT_LEF_DIR  = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELL_LEF     = KIT_LEF_DIR / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"
SRAM_LEF_DIR = KIT_LEF_DIR / "sg13g2_sram/lef"

# Cell inputs without ANTENNAGATEAREA in the kit, and why
NO_GATE_AREA = {
    "sg13g2_antennanp": "a diode: its pin holds diffusion and no gate",
}


class Failure(Exception):
    pass


def area_text(value):
    return f"{value:.5f}".rstrip("0").rstrip(".")


def counted(number, noun):
    return f"{number:,} {noun}" + ("" if number == 1 else "s")


# ------------------------------------------------------------------------------
# Kit LEFs
# ------------------------------------------------------------------------------
LEF_TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


class LefCursor:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                line = re.sub(r'#[^"]*$', "", line)
                self.tokens += [(word, number) for word in LEF_TOKEN.findall(line)]
        self.position = 0

    def fail(self, message):
        number = self.tokens[self.position - 1][1] if self.position else 0
        return Failure(f"{self.path}:{number}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            raise self.fail("file ends early")
        self.position += 1
        return self.tokens[self.position - 1][0]

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def expect_end(self, name):
        if (found := self.next()) != name:
            raise self.fail(f"END {name} expected, found END {found}")

    def skip_block(self, name):
        while (word := self.next()) != "END":
            if word != ";":
                self.statement()
        self.expect_end(name)

    def skip_shapes(self):
        while (word := self.next()) != "END":
            if word != ";":
                self.statement()


def read_kit_lef(path, cells):
    cursor = LefCursor(path)
    while cursor.position < len(cursor.tokens):
        keyword = cursor.next()
        if keyword == "MACRO":
            name = cursor.next()
            cells[name] = read_kit_macro(cursor, name)
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            cursor.skip_block(keyword)
        elif keyword == "SITE":
            cursor.skip_block(cursor.next())
        elif keyword == "END":
            cursor.expect_end("LIBRARY")
            return
        else:
            cursor.statement()
    raise cursor.fail("no END LIBRARY")


def read_kit_macro(cursor, name):
    pins = {}
    while True:
        keyword = cursor.next()
        if keyword == "PIN":
            pin_name = cursor.next()
            pins[pin_name] = read_kit_pin(cursor, pin_name)
        elif keyword == "OBS":
            cursor.skip_shapes()
        elif keyword == "END":
            cursor.expect_end(name)
            return pins
        else:
            cursor.statement()


def read_kit_pin(cursor, name):
    pin = dict(direction=None, use="SIGNAL", gate=[], diff=[])
    while True:
        keyword = cursor.next()
        if keyword == "PORT":
            cursor.skip_shapes()
            continue
        if keyword == "END":
            cursor.expect_end(name)
            return pin
        words = cursor.statement()
        if keyword == "DIRECTION":
            pin["direction"] = words[0]
        elif keyword == "USE":
            pin["use"] = words[0]
        elif keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            try:
                value = float(words[0])
            except (IndexError, ValueError):
                raise cursor.fail(f"{keyword} {' '.join(words)}")
            pin["gate" if keyword == "ANTENNAGATEAREA" else "diff"].append(value)


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
# One flat module as OpenROAD writes it: port and wire declarations, assign
# statements and cell instances with named connections.
VERILOG_TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=])
""", re.X)


def verilog_tokens(path):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group()), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = []
    for number, line in enumerate(text.split("\n"), 1):
        position = 0
        while position < len(line):
            if line[position].isspace():
                position += 1
                continue
            match = VERILOG_TOKEN.match(line, position)
            if not match:
                raise Failure(f"{path}:{number}: unparsed text: {line.strip()[:80]}")
            tokens.append((match.lastgroup, match.group(match.lastgroup), number))
            position = match.end()
    return tokens


def bus_bits(name, span):
    if span is None:
        return [name]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.tokens = verilog_tokens(path)
        self.position = 0
        self.module = None
        self.ports = {}       # bit -> input, output or inout
        self.ranges = {}      # bus -> (msb, lsb)
        self.instances = []   # (instance, cell, pin, [bit or None])
        self.aliases = []     # (bit, bit or None)
        while self.position < len(self.tokens):
            kind, text, _ = self.next()
            if (kind, text) != ("name", "module"):
                raise self.fail(f"unparsed text '{text}' outside a module")
            if self.module is not None:
                raise self.fail(f"second module {self.peek()[1]}, the netlist must be flat")
            self.module = self.identifier()
            self.read_module()
        if self.module is None:
            raise Failure(f"{path}: no module")

    def fail(self, message):
        number = self.tokens[self.position - 1][2] if self.position else 0
        return Failure(f"{self.path}:{number}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            raise self.fail("file ends early")
        return self.tokens[self.position]

    def next(self):
        token = self.peek()
        self.position += 1
        return token

    def expect(self, symbol):
        kind, text, _ = self.next()
        if (kind, text) != ("symbol", symbol):
            raise self.fail(f"'{symbol}' expected, found '{text}'")

    def identifier(self):
        kind, text, _ = self.next()
        if kind not in ("name", "escaped"):
            raise self.fail(f"name expected, found '{text}'")
        return text

    def integer(self):
        kind, text, _ = self.next()
        if kind != "number":
            raise self.fail(f"number expected, found '{text}'")
        return int(text)

    def read_module(self):
        if self.peek()[1] == "(":
            self.next()
            while self.peek()[1] != ")":
                self.identifier()
                if self.peek()[1] == ",":
                    self.next()
            self.next()
        self.expect(";")
        while True:
            kind, text, _ = self.next()
            if kind == "name" and text == "endmodule":
                return
            if kind == "name" and text in ("input", "output", "inout", "wire"):
                self.read_declaration(text)
            elif kind == "name" and text == "assign":
                self.read_assign()
            elif kind in ("name", "escaped"):
                self.read_instance(text)
            else:
                raise self.fail(f"unparsed text '{text}' in module {self.module}")

    def read_declaration(self, kind):
        span = None
        if self.peek()[1] == "[":
            self.next()
            msb = self.integer()
            self.expect(":")
            lsb = self.integer()
            self.expect("]")
            span = (msb, lsb)
        while True:
            name = self.identifier()
            if span is not None:
                self.ranges[name] = span
            if kind != "wire":
                for bit in bus_bits(name, span):
                    self.ports[bit] = kind
            separator = self.next()[1]
            if separator == ";":
                return
            if separator != ",":
                raise self.fail(f"',' or ';' expected in a {kind} declaration, found '{separator}'")

    def read_assign(self):
        left = self.expression()
        self.expect("=")
        right = self.expression()
        self.expect(";")
        if len(left) != len(right) or None in left:
            raise self.fail("assign with sides of different widths or a constant on the left")
        self.aliases += list(zip(left, right))

    def read_instance(self, cell):
        instance = self.identifier()
        self.expect("(")
        while self.peek()[1] != ")":
            self.expect(".")
            pin = self.identifier()
            self.expect("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.expect(")")
            self.instances.append((instance, cell, pin, bits))
            if self.peek()[1] == ",":
                self.next()
            elif self.peek()[1] != ")":
                raise self.fail(f"',' or ')' expected after pin {pin} of {instance}")
        self.next()
        self.expect(";")

    def expression(self):
        kind, text, _ = self.next()
        if (kind, text) == ("symbol", "{"):
            bits = self.expression()
            while self.peek()[1] == ",":
                self.next()
                bits += self.expression()
            self.expect("}")
            return bits
        if kind == "constant":
            width = text.split("'")[0]
            if not width:
                raise self.fail(f"constant {text} without a width")
            return [None] * int(width)
        if kind not in ("name", "escaped"):
            raise self.fail(f"net expected, found '{text}'")
        if self.peek()[1] != "[":
            return bus_bits(text, self.ranges.get(text))
        self.next()
        first = self.integer()
        if self.peek()[1] == ":":
            self.next()
            last = self.integer()
            self.expect("]")
            return bus_bits(text, (first, last))
        self.expect("]")
        return [f"{text}[{first}]"]


# ------------------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------------------
def cell_pin_bits(cell_pins, pin, width):
    if pin in cell_pins:
        return [pin] if width == 1 else None
    indices = sorted((int(match.group(1)) for name in cell_pins
                      if (match := re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name))), reverse=True)
    if len(indices) != width:
        return None
    return [f"{pin}[{index}]" for index in indices]


def net_pins(netlist, cells):
    # Assigned bits join one net, named by its root.
    parent = {}

    def root(bit):
        while parent.get(bit, bit) != bit:
            bit = parent[bit]
        return bit

    tied = []
    for left, right in netlist.aliases:
        if right is None:
            tied.append(left)
        elif root(left) != root(right):
            parent[root(left)] = root(right)
    constant_nets = {root(bit) for bit in tied}

    pins = defaultdict(list)
    problems = []
    unknown = set()
    for instance, cell, pin, bits in netlist.instances:
        if cell not in cells:
            if instance not in unknown:
                problems.append(f"cell {cell} ({instance}) is in no kit LEF")
                unknown.add(instance)
            continue
        names = cell_pin_bits(cells[cell], pin, len(bits))
        if names is None:
            problems.append(f"{cell} has no pin {pin} of {len(bits)} bits ({instance})")
            continue
        for name, bit in zip(names, bits):
            if bit is not None:
                pins[root(bit)].append((instance, cell, name))
    return pins, root, constant_nets, problems


# A kit pin that gives an area on several layers counts its largest, as
# OpenROAD's antenna checker does.
def cell_pin_areas(cell, pin_name, kit_pin):
    direction = kit_pin["direction"]
    if kit_pin["use"] in ("POWER", "GROUND"):
        return None, None, f"{cell}/{pin_name} is a supply pin on a signal net"
    if direction == "INPUT" and not kit_pin["gate"] and cell not in NO_GATE_AREA:
        return None, None, f"{cell}/{pin_name} is an input without ANTENNAGATEAREA"
    if direction == "OUTPUT" and not kit_pin["diff"]:
        return None, None, f"{cell}/{pin_name} is an output without ANTENNADIFFAREA"
    if direction not in ("INPUT", "OUTPUT") and not (kit_pin["gate"] or kit_pin["diff"]):
        return None, None, f"{cell}/{pin_name} ({direction}) has no antenna area"
    return max(kit_pin["gate"], default=0.0), max(kit_pin["diff"], default=0.0), None


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# Only the statements that write_abstract_lef writes are accepted. Every line
# is kept, and the antenna statements follow the pin's USE statement.
ABSTRACT_LINE = [
    ("header",    r"(VERSION \S+|BUSBITCHARS \S+|DIVIDERCHAR \S+) ;"),
    ("units",     r"UNITS"),
    ("database",  r"DATABASE MICRONS \d+ ;"),
    ("macro",     r"MACRO (\S+)"),
    ("property",  r"(FOREIGN \S+ \S+ \S+|CLASS BLOCK|SIZE \S+ BY \S+|ORIGIN \S+ \S+|SYMMETRY[\w ]*) ;"),
    ("pin",       r"PIN (\S+)"),
    ("direction", r"DIRECTION (INPUT|OUTPUT|INOUT) ;"),
    ("use",       r"USE (SIGNAL|CLOCK|POWER|GROUND) ;"),
    ("shape",     r"SHAPE \w+ ;"),
    ("port",      r"PORT"),
    ("obs",       r"OBS"),
    ("layer",     r"LAYER (\S+) ;"),
    ("rect",      r"RECT( -?[\d.]+){4} ;"),
    ("end",       r"END( (\S+))?"),
]


def read_abstract(path):
    lines = Path(path).read_text().splitlines()
    macro = pin = None
    pins = {}
    state = "top"
    ended = False
    for number, line in enumerate(lines, 1):
        text = " ".join(line.split())
        where = f"{path}:{number}"
        if not text or text.startswith("#"):
            continue
        if ended:
            raise Failure(f"{where}: text after END LIBRARY")
        if text.startswith("ANTENNA"):
            raise Failure(f"{where}: the abstract already has antenna statements")
        for kind, pattern in ABSTRACT_LINE:
            if match := re.fullmatch(pattern, text):
                break
        else:
            raise Failure(f"{where}: unparsed line: {text}")

        if kind == "header" and state == "top":
            pass
        elif kind == "units" and state == "top":
            state = "units"
        elif kind == "database" and state == "units":
            pass
        elif kind == "macro" and state == "top":
            if macro is not None:
                raise Failure(f"{where}: second MACRO {match.group(1)}")
            macro = match.group(1)
            state = "macro"
        elif kind == "property" and state == "macro":
            pass
        elif kind == "pin" and state == "macro":
            pin = dict(name=match.group(1), direction=None, use="SIGNAL", use_line=None, ports=0)
            if pin["name"] in pins:
                raise Failure(f"{where}: pin {pin['name']} given twice")
            state = "pin"
        elif kind == "direction" and state == "pin":
            pin["direction"] = match.group(1)
        elif kind == "use" and state == "pin":
            pin["use"] = match.group(1)
            pin["use_line"] = number
        elif kind == "shape" and state == "pin":
            pass
        elif kind == "port" and state == "pin":
            pin["ports"] += 1
            state = "port"
        elif kind == "obs" and state == "macro":
            state = "obs"
        elif kind in ("layer", "rect") and state in ("port", "obs"):
            pass
        elif kind == "end" and state == "units" and match.group(2) == "UNITS":
            state = "top"
        elif kind == "end" and state in ("port", "obs") and match.group(2) is None:
            state = "pin" if state == "port" else "macro"
        elif kind == "end" and state == "pin" and match.group(2) == pin["name"]:
            if pin["direction"] is None or pin["use_line"] is None or not pin["ports"]:
                raise Failure(f"{where}: pin {pin['name']} lacks DIRECTION, USE or PORT")
            pins[pin["name"]] = pin
            state = "macro"
        elif kind == "end" and state == "macro" and match.group(2) == macro:
            state = "top"
        elif kind == "end" and state == "top" and match.group(2) == "LIBRARY":
            ended = True
        else:
            raise Failure(f"{where}: '{text}' out of place")
    if not ended:
        raise Failure(f"{path}: file ends early, no END LIBRARY")
    if not pins:
        raise Failure(f"{path}: no pin")
    return macro, pins, lines


def write_abstract(path, lines, pins, areas, netlist_path):
    added = {}
    for name, (gate, diff) in areas.items():
        use_line = pins[name]["use_line"]
        text = lines[use_line - 1]
        indent = text[:len(text) - len(text.lstrip())]
        statements = []
        if diff > 0:
            statements.append(f"{indent}ANTENNADIFFAREA {area_text(diff)} ;")
        if gate > 0:
            statements += [f"{indent}ANTENNAMODEL OXIDE1 ;", f"{indent}  ANTENNAGATEAREA {area_text(gate)} ;"]
        added[use_line] = statements

    output = [f"# Antenna areas from {Path(netlist_path).name}, added by scripts/lef_antenna.py"]
    for number, line in enumerate(lines, 1):
        output.append(line)
        output += added.get(number, [])
    partial = Path(f"{path}.partial")
    partial.write_text("\n".join(output) + "\n")
    partial.replace(path)


# ------------------------------------------------------------------------------
# Pin areas
# ------------------------------------------------------------------------------
# The areas carry no LAYER: the netlist does not say on which layer of the
# partition's wiring a gate or diode joins the pin, and OpenROAD's antenna
# checker ignores a macro pin's LAYER and applies each area on every layer.
#
# No pin gets ANTENNADIFFAREA, although LEF allows it and the checker reads
# it. A diode behind an input, or the driver behind an output, joins the pin
# only through the partition's wiring, which may climb to Metal5 first, yet
# the checker would let its diffusion protect the top's lowest wire to the
# pin. The top protects those nets with its own diodes, and the diffusion
# left out is shown in the summary.
def pin_areas(name, pin, netlist, cells, pins_on_net, root, constant_nets):
    if name not in netlist.ports:
        return None, f"pin {name} of the abstract has no net in the netlist"
    if pin["direction"].lower() != netlist.ports[name]:
        return None, f"pin {name} is {pin['direction']} in the abstract and {netlist.ports[name]} in the netlist"
    net = root(name)
    if net in constant_nets:
        return None, f"pin {name} is tied to a constant"
    if not pins_on_net.get(net):
        return None, f"net {name} has no cell pin"

    gate = diff = 0.0
    drivers = 0
    for instance, cell, cell_pin in pins_on_net[net]:
        kit_pin = cells[cell][cell_pin]
        gate_area, diff_area, problem = cell_pin_areas(cell, cell_pin, kit_pin)
        if problem:
            return None, f"{problem} ({instance}, on net {name})"
        gate += gate_area
        diff += diff_area
        drivers += kit_pin["direction"] == "OUTPUT"

    if pin["direction"] == "INPUT" and drivers:
        return None, f"input {name} is driven inside the partition as well"
    if pin["direction"] == "OUTPUT" and drivers != 1:
        return None, f"output {name} has {drivers} drivers"
    if pin["direction"] == "INPUT" and gate == 0:
        return None, f"input {name} reaches no gate"
    return (gate, 0.0, diff), None


# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
def range_text(values):
    values = [value for value in values if value > 0]
    if not values:
        return "-"
    low, high = min(values), max(values)
    return area_text(low) if low == high else f"{area_text(low)} to {area_text(high)}"


def print_summary(macro, rows, out):
    groups = defaultdict(list)
    for row in rows:
        groups[(row["direction"], re.sub(r"\[\d+\]$", "", row["name"]))].append(row)
    print(f"{'pins':<14} {'count':>5}  {'direction':<9}  {'gate um2':<18}  {'diffusion um2':<18}  "
          f"{'inner diffusion left out um2'}")
    for (direction, name), members in sorted(groups.items()):
        print(f"{name:<14} {len(members):>5}  {direction:<9}  {range_text([row['gate'] for row in members]):<18}  "
              f"{range_text([row['diff'] for row in members]):<18}  "
              f"{range_text([row['left_out'] for row in members])}")
    inputs = [row for row in rows if row["direction"] == "INPUT"]
    outputs = [row for row in rows if row["direction"] == "OUTPUT"]
    print(f"lef_antenna: {counted(len(rows), 'signal pin')} of {macro}; "
          f"{counted(len(inputs), 'input')} with gate {range_text([row['gate'] for row in inputs])} um2, "
          f"{sum(row['left_out'] > 0 for row in inputs)} with inner diffusion left out; "
          f"{counted(len(outputs), 'output')} with driver diffusion {range_text([row['left_out'] for row in outputs])} um2 "
          f"left out, {sum(row['gate'] > 0 for row in outputs)} with gates; written to {out}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def annotate(arguments):
    netlist = Netlist(arguments.netlist)
    macro, pins, lines = read_abstract(arguments.abstract)
    if macro != netlist.module:
        raise Failure(f"the abstract holds MACRO {macro} and the netlist module {netlist.module}")

    # Kit views
    kit_lefs = arguments.kit_lef or [CELL_LEF] + sorted(
        {SRAM_LEF_DIR / f"{cell}.lef" for _, cell, _, _ in netlist.instances
         if (SRAM_LEF_DIR / f"{cell}.lef").is_file()})
    cells = {}
    for path in kit_lefs:
        if not Path(path).is_file():
            raise Failure(f"kit LEF {path} is missing")
        read_kit_lef(path, cells)

    # Areas of each pin
    pins_on_net, root, constant_nets, problems = net_pins(netlist, cells)
    problems += [f"port {name} of the netlist has no pin in the abstract"
                 for name in sorted(set(netlist.ports) - set(pins))]
    areas = {}
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        result, problem = pin_areas(name, pin, netlist, cells, pins_on_net, root, constant_nets)
        if problem:
            problems.append(problem)
            continue
        gate, diff, left_out = result
        areas[name] = (gate, diff)
        rows.append(dict(name=name, direction=pin["direction"], gate=gate, diff=diff, left_out=left_out))

    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        raise Failure(f"{counted(len(problems), 'problem')}, {arguments.out} not written")

    write_abstract(arguments.out, lines, pins, areas, arguments.netlist)
    print_summary(macro, rows, arguments.out)


def main():
    parser = argparse.ArgumentParser(
        description="Adds ANTENNAGATEAREA and ANTENNADIFFAREA to the pins of a block's LEF abstract, "
                    "summed over the cells on each pin's net in the block's netlist.")
    parser.add_argument("--abstract", required=True, help="LEF abstract from write_abstract_lef")
    parser.add_argument("--netlist", required=True, help="the block's flat netlist without supply pins")
    parser.add_argument("--kit-lef", action="append", default=[],
                        help="a cell or macro LEF of the kit, repeatable (default: the cell LEF and the "
                             "SRAM LEFs that the netlist instantiates, under $PDK_ROOT)")
    parser.add_argument("--out", required=True, help="LEF to write, which may be the abstract itself")
    arguments = parser.parse_args()
    try:
        annotate(arguments)
    except (Failure, OSError) as error:
        print(f"FAIL  lef_antenna: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
