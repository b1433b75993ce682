#!/usr/bin/env python3
# ==============================================================================
# net_match.py : find netlist nets by their function
# ==============================================================================
"""Finds the nets of a mapped netlist that carry a given function of its
registers, by random simulation of the combinational logic.

Every register output, input port and macro output is a free variable. Each
target is a Python expression over register names (r("name")) and ports
(p("name")); a net matches when its value equals the target, or its
complement, in every pattern. Registers named in --bias draw from the listed
values in half of the patterns, so that rare decodes are exercised.
"""
import argparse
import random
import re
import sys

PATTERNS = 16384


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_liberty(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            index += 1
        body = text[start:index]
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin.group(2))
            function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else "",
                                  function.group(1) if function else None)
        sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
        cells[name] = (pins, sequential)
    return cells


def to_python(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    statements = [s.strip() for s in body.split(";") if s.strip()]
    instances = []
    assigns = []
    for statement in statements:
        words = statement.split()
        if words[0] in ("input", "output", "inout", "wire"):
            continue
        if words[0] == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((left.strip(), right.strip()))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"unparsed statement: {statement[:80]}")
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3))}
        instances.append((match.group(1), match.group(2).lstrip("\\"), pins))
    return instances, assigns


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--target", action="append", default=[], metavar="NAME=EXPRESSION")
    parser.add_argument("--target-file", help="NAME=EXPRESSION lines; # starts a comment")
    parser.add_argument("--bias", action="append", default=[], metavar="REGISTER=V1,V2,...")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    if arguments.target_file:
        for line in open(arguments.target_file):
            line = line.split("#")[0].strip()
            if line:
                arguments.target.append(line)
    cells = read_liberty(arguments.liberty)
    instances, assigns = read_netlist(arguments.netlist)
    rng = random.Random(arguments.seed)
    mask = (1 << PATTERNS) - 1

    # free variables
    value = {}
    registers = {}
    gates = []
    for cell, name, pins in instances:
        if cell not in cells:
            for pin, net in pins.items():
                value.setdefault(net, rng.getrandbits(PATTERNS))
            continue
        cell_pins, sequential = cells[cell]
        if sequential:
            state = rng.getrandbits(PATTERNS)
            registers[name] = (pins.get("Q"), pins.get("Q_N"), state)
            continue
        gates.append((cell, name, pins))

    # biased registers: each listed bit register gets a value per pattern
    for entry in arguments.bias:
        base, values = entry.split("=")
        values = [int(v, 0) for v in values.split(",")]
        bits = sorted(int(m.group(1)) for r in registers
                      for m in [re.fullmatch(re.escape(base) + r"\[(\d+)\]", r)] if m)
        if not bits:
            fail(f"no register bits {base}[*]")
        chosen = [rng.choice(values) if rng.random() < 0.5 else None for _ in range(PATTERNS)]
        for bit in bits:
            q, qn, state = registers[f"{base}[{bit}]"]
            for index, pick in enumerate(chosen):
                if pick is not None:
                    if (pick >> bit) & 1:
                        state |= 1 << index
                    else:
                        state &= ~(1 << index)
            registers[f"{base}[{bit}]"] = (q, qn, state)

    for name, (q, qn, state) in registers.items():
        if q:
            value[q] = state
        if qn:
            value[qn] = ~state & mask

    consts = {"1'b0": 0, "1'b1": mask, "1'h0": 0, "1'h1": mask}
    for net, constant in consts.items():
        value[net] = constant

    # inputs that no gate drives: ports and macro outputs
    driven = set()
    for cell, name, pins in gates:
        for pin, (direction, _) in cells[cell][0].items():
            if direction == "output" and pin in pins:
                driven.add(pins[pin])
    for cell, name, pins in gates:
        for pin, (direction, _) in cells[cell][0].items():
            net = pins.get(pin)
            if direction == "input" and net is not None and net not in value and net not in driven \
                    and net not in dict(assigns):
                value[net] = rng.getrandbits(PATTERNS)

    # combinational gates in dependency order
    pending = list(gates)
    aliases = dict(assigns)
    progress = True
    while pending and progress:
        progress = False
        remaining = []
        for cell, name, pins in pending:
            cell_pins = cells[cell][0]
            inputs = {}
            ready = True
            for pin, (direction, _) in cell_pins.items():
                if direction == "input":
                    net = pins.get(pin)
                    if net is None or net not in value:
                        ready = net is None
                        if not ready:
                            break
                        inputs[pin] = 0
                    else:
                        inputs[pin] = value[net]
            if not ready:
                remaining.append((cell, name, pins))
                continue
            for pin, (direction, function) in cell_pins.items():
                if direction == "output" and pin in pins and function:
                    value[pins[pin]] = eval(to_python(function), {}, {"v": inputs}) & mask
            progress = True
        pending = remaining
        for left, right in list(aliases.items()):
            if right in value and left not in value:
                value[left] = value[right]
                progress = True
    if pending:
        fail(f"{len(pending)} gates never settled (a loop or an undriven input), first {pending[0][1]}")

    def register(name):
        if name not in registers:
            fail(f"no register {name}")
        return registers[name][2]

    def port(name):
        if name not in value:
            fail(f"no net {name}")
        return value[name]

    by_value = {}
    for net, bits in value.items():
        by_value.setdefault(bits, []).append(net)

    for target in arguments.target:
        name, expression = target.split("=", 1)
        bits = eval(expression, {"r": register, "p": port, "M": mask}) & mask
        same = by_value.get(bits, [])
        inverse = by_value.get(~bits & mask, [])
        ones = bin(bits).count("1")
        print(f"target {name}: {ones} of {PATTERNS} patterns high")
        for net in same:
            print(f"  match {name} {net}")
        for net in inverse:
            print(f"  match !{name} {net}")
        if not same and not inverse:
            print(f"  no net carries {name}")


if __name__ == "__main__":
    main()
