#!/usr/bin/env python3
# ==============================================================================
# netlist_compare.py : register next states of two netlists by simulation
# ==============================================================================
"""Compares the next state of every register, and every output port, of two
mapped netlists by random simulation of their combinational logic.

Registers are matched by instance name, macro outputs by instance and pin,
and input ports by name; each is a free variable, the same in both netlists.
Inputs given with --hold keep a fixed value (scan enable, test mode). A
register found in one netlist only is listed. This is a quick check ahead of
sign-off's equivalence proof, which it does not replace.
"""
import argparse
import random
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from net_match import read_liberty, read_netlist, to_python  # noqa: E402

PATTERNS = 4096


def port_names(path):
    text = open(path).read()
    header = text[:text.index(";", text.index("module")) + 1]
    names = {}
    for direction, width, name in re.findall(r"\b(input|output)\s*(\[\d+:\d+\])?\s*([\w\\$.\[\]]+)\s*;", text):
        if width:
            high, low = map(int, width[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                names[f"{name}[{bit}]"] = direction
        else:
            names[name] = direction
    return names


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.instances, self.assigns = read_netlist(path)
        self.ports = port_names(path)
        self.registers = {}
        self.gates = []
        self.macros = []
        for cell, name, pins in self.instances:
            if cell not in cells:
                self.macros.append((cell, name, pins))
            elif cells[cell][1]:
                self.registers[name] = pins
            else:
                self.gates.append((cell, name, pins))

    def simulate(self, cells, free, hold, mask):
        value = {"1'b0": 0, "1'b1": mask, "1'h0": 0, "1'h1": mask}
        for port, direction in self.ports.items():
            if direction == "input":
                value[port] = mask if hold.get(port) == 1 else 0 if port in hold else free(("port", port))
        for name, pins in self.registers.items():
            state = free(("register", name))
            if "Q" in pins:
                value[pins["Q"]] = state
            if "Q_N" in pins:
                value[pins["Q_N"]] = ~state & mask
        for cell, name, pins in self.macros:
            for pin, net in pins.items():
                value.setdefault(net, free(("macro", name, pin)))
        driven = {}
        for index, (cell, name, pins) in enumerate(self.gates):
            for pin, (direction, _) in cells[cell][0].items():
                if direction == "output" and pin in pins:
                    driven[pins[pin]] = index
        for left, right in self.assigns:
            driven.setdefault(left, ("assign", right))

        order = []
        state = {}

        def visit(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in value or state.get(current) == 2:
                    stack.pop()
                    continue
                source = driven.get(current)
                if source is None:
                    value[current] = free(("undriven", current))
                    stack.pop()
                    continue
                if isinstance(source, tuple):
                    inputs = [source[1]]
                else:
                    cell, name, pins = self.gates[source]
                    inputs = [pins[pin] for pin, (direction, _) in cells[cell][0].items()
                              if direction == "input" and pin in pins]
                pending = [n for n in inputs if n not in value and state.get(n) != 2]
                if pending and state.get(current) != 1:
                    state[current] = 1
                    stack.extend(pending)
                    continue
                if pending:
                    raise SystemExit(f"FAIL  combinational loop through {current} in {self.path}")
                if isinstance(source, tuple):
                    value[current] = value[source[1]]
                else:
                    cell, name, pins = self.gates[source]
                    inputs = {pin: value[pins[pin]] for pin, (direction, _) in cells[cell][0].items()
                              if direction == "input" and pin in pins}
                    for pin, (direction, function) in cells[cell][0].items():
                        if direction == "output" and pin in pins and function:
                            value[pins[pin]] = eval(to_python(function), {}, {"v": inputs}) & mask
                state[current] = 2
                stack.pop()

        nexts = {}
        for name, pins in self.registers.items():
            if "D" in pins:
                visit(pins["D"])
                nexts[name] = value[pins["D"]]
        outputs = {}
        for port, direction in self.ports.items():
            if direction == "output":
                visit(port)
                outputs[port] = value[port]
        return nexts, outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=0|1")
    parser.add_argument("--bias", action="append", default=[], metavar="REGISTER=V1,V2,...",
                        help="bits REGISTER[n] take one of the values in half of the patterns")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    hold = {entry.split("=")[0]: int(entry.split("=")[1]) for entry in arguments.hold}
    rng = random.Random(arguments.seed)
    mask = (1 << PATTERNS) - 1
    table = {}

    biased = {}
    for entry in arguments.bias:
        base, values = entry.split("=")
        values = [int(v, 0) for v in values.split(",")]
        chosen = [rng.choice(values) if rng.random() < 0.5 else None for _ in range(PATTERNS)]
        biased[base] = chosen

    def free(key):
        if key not in table:
            bits = rng.getrandbits(PATTERNS)
            match = re.fullmatch(r"(.*)\[(\d+)\]", key[1]) if key[0] == "register" else None
            if match and match.group(1) in biased:
                bit = int(match.group(2))
                for index, pick in enumerate(biased[match.group(1)]):
                    if pick is not None:
                        bits = (bits | (1 << index)) if (pick >> bit) & 1 else (bits & ~(1 << index))
            table[key] = bits
        return table[key]

    first = Netlist(arguments.first, cells)
    second = Netlist(arguments.second, cells)
    first_next, first_out = first.simulate(cells, free, hold, mask)
    second_next, second_out = second.simulate(cells, free, hold, mask)

    problems = 0
    for name in sorted(set(first_next) | set(second_next)):
        if name not in first_next or name not in second_next:
            where = "first" if name in first_next else "second"
            print(f"ONLY  {where}: register {name}")
            problems += 1
        elif first_next[name] != second_next[name]:
            differing = bin(first_next[name] ^ second_next[name]).count("1")
            print(f"DIFF  register {name}: {differing} of {PATTERNS} patterns")
            problems += 1
    for name in sorted(set(first_out) & set(second_out)):
        if first_out[name] != second_out[name]:
            print(f"DIFF  output {name}")
            problems += 1
    print(f"{len(first_next)} and {len(second_next)} registers, {problems} differences")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
