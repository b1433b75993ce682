#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : layout and settings against floorplan and scan targets
# ==============================================================================
import argparse
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW = ROOT / "flow"
SCAN_FLOP = "sg13g2_sdfrbp_1"
# Latches are dl[lh]*; the delay cells (dlygate*) that hold repair adds are not.
FLOP_PATTERN = re.compile(r"^sg13g2_(s?df\w*|dl[lh]\w*)$")
CLOCK_GATE_PATTERN = re.compile(r"^sg13g2_s?lgcp_\d+$")
MANUFACTURING_GRID_UM = 0.005

# Floorplan targets, specification, sections 6.1 and 6.2
# The flow's settings are checked against these, so none of them is read from
# the flow.
KEEPOUT_UM            = 300.0
CHANNEL_LIMIT_UM      = 30.0
ASPECT                = 1.6
ASPECT_TOLERANCE      = 0.05
TARGET_UTILIZATION    = 0.52
UTILIZATION_TOLERANCE = 0.01

# A placed design above this share of free core area rarely routes on five layers.
PLACED_UTILIZATION_CEILING = 0.70

WEST_PORTS = ("rx_t*", "clk", "rx_clk", "rst_n", "rx_rst_n", "scan_*", "test_mode")
EAST_PORTS = ("res_t*",)


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef(paths):
    macros = {}
    routing_layers = []
    for path in paths:
        macro = None
        pin = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
                routing_layers.append(layer)
            elif words[0] == "MACRO":
                macro = {"name": words[1], "pins": {}, "class": ""}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif words[1] == macro["name"]:
                    macro = None
    return macros, routing_layers


def statements(text):
    for chunk in text.split(";"):
        words = chunk.split()
        if words and words[0] == "-":
            yield words[1:]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def points(words):
    values = []
    for index, word in enumerate(words):
        if word == "(":
            values.append((words[index + 1], words[index + 2]))
    return values


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special": [], "rows": []}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = [v / units for v in die]

    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        design["rows"].append((x / units, y / units, (x + count_x * step_x) / units, y / units))

    for words in statements(section(text, "COMPONENTS")):
        component = {"master": words[1], "source": "", "status": "", "location": None, "orient": ""}
        for index, word in enumerate(words):
            if word == "SOURCE":
                component["source"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["status"] = word
                component["location"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
                component["orient"] = words[index + 5]
        design["components"][unescape(words[0])] = component

    for words in statements(section(text, "PINS")):
        pin = {"net": "", "direction": "", "use": "SIGNAL", "layers": [], "location": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = unescape(words[index + 1])
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED", "FIRM"):
                pin["location"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
        design["pins"][unescape(words[0])] = pin

    for words in statements(section(text, "NETS")):
        name = unescape(words[0])
        connections = []
        index = 1
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        design["nets"][name] = connections

    for words in statements(section(text, "BLOCKAGES")):
        corners = points(words)
        box = [int(corners[0][0]) / units, int(corners[0][1]) / units, int(corners[1][0]) / units, int(corners[1][1]) / units]
        kind = "PLACEMENT" if words[0] == "PLACEMENT" else words[1]
        design["blockages"].append((kind, box))

    for route in re.split(r"\s(?:\+ ROUTED|NEW)\s", section(text, "SPECIALNETS"))[1:]:
        words = route.split(";")[0].split()
        layer, width = words[0], int(words[1]) / units
        corners = points(words)
        if len(corners) != 2:
            continue
        (x1, y1), (x2, y2) = corners
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        x1, y1, x2, y2 = (int(v) / units for v in (x1, y1, x2, y2))
        # A special wire ends flush at its points, so it widens only across
        # its run.
        half = width / 2
        along_x, along_y = (half, half) if x1 == x2 and y1 == y2 else (0.0 if y1 == y2 else half, 0.0 if x1 == x2 else half)
        design["special"].append((layer, [min(x1, x2) - along_x, min(y1, y2) - along_y,
                                          max(x1, x2) + along_x, max(y1, y2) + along_y]))
    return design


def shown(path):
    path = Path(path).resolve()
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def tcl_setting(settings, script, name):
    path, outline = settings[script], settings["outline"]
    match = re.search(rf"^\s*set\s+{name}\s+(\S+)", path.read_text(), re.M)
    if match:
        value = match.group(1)
    elif re.search(rf"^\s*set\s+outline\({name}\)\s", outline.read_text(), re.M):
        value = f"$outline({name})"
    else:
        raise RuntimeError(f"{shown(path)} sets no {name}")
    # Values shared by both levels stand in the outline script as outline(KEY).
    shared = re.fullmatch(r"\$outline\((\w+)\)", value)
    if shared:
        found = re.search(rf"^\s*set\s+outline\({shared.group(1)}\)\s+(.+?)\s*$", outline.read_text(), re.M)
        if not found:
            raise RuntimeError(f"{shown(outline)} sets no outline({shared.group(1)})")
        value = found.group(1)
        if value.startswith("["):
            expression = re.fullmatch(r"\[expr \{([\d.]+) \* ([\d.]+)\}\]", value)
            if not expression:
                raise RuntimeError(f"outline({shared.group(1)}) is not a plain product: {value}")
            return float(expression.group(1)) * float(expression.group(2))
    return float(value)


def routing_setting(path):
    match = re.search(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", (ROOT / path).read_text())
    if not match:
        raise RuntimeError(f"{path} sets no signal routing layers")
    return match.group(2)


def supply_pin_setting(path):
    match = re.search(r"define_pdn_grid\s+-name\s+core\b.*?-pins\s+(\w+)", (ROOT / path).read_text(), re.S)
    if not match:
        raise RuntimeError(f"{path} names no supply pin layer for the core grid")
    return match.group(1)


def layout_to_def(layout, scratch):
    if layout.suffix == ".def":
        return layout
    target = Path(scratch) / "layout.def"
    script = Path(scratch) / "write_def.tcl"
    script.write_text(f"read_db {layout}\nwrite_def {target}\n")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], check=True,
                   stdout=subprocess.DEVNULL, timeout=600)
    return target


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def footprint(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return [x, y, x + width, y + height]


def overlap(first, second):
    slack = 0.001
    return (min(first[2], second[2]) - max(first[0], second[0]) > slack
            and min(first[3], second[3]) - max(first[1], second[1]) > slack)


def on_grid(value):
    return abs(value / MANUFACTURING_GRID_UM - round(value / MANUFACTURING_GRID_UM)) < 1e-6


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# ------------------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------------------
class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.pin_net = {}
        self.port_net = {}
        for net, connections in design["nets"].items():
            for component, pin in connections:
                if component == "PIN":
                    self.port_net[pin] = net
                else:
                    self.pin_net[(component, pin)] = net

    def master(self, component):
        return self.macros[self.design["components"][component]["master"]]

    def direction(self, component, pin):
        return self.master(component)["pins"].get(pin, {}).get("direction", "")

    def pass_pins(self, component):
        pins = self.master(component)["pins"]
        inputs = [p for p, v in pins.items() if v["direction"] == "INPUT" and v["use"] == "SIGNAL"]
        outputs = [p for p, v in pins.items() if v["direction"] == "OUTPUT" and v["use"] == "SIGNAL"]
        if len(inputs) == 1 and len(outputs) == 1 and self.master(component)["class"] == "CORE":
            return inputs[0], outputs[0]
        return None

    def driver(self, net):
        for component, pin in self.design["nets"].get(net, []):
            if component == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("port", pin)
            elif self.direction(component, pin) == "OUTPUT":
                return (component, pin)
        return None

    def clock_root(self, component):
        net = self.pin_net.get((component, "CLK"))
        for _ in range(64):
            found = self.driver(net) if net else None
            if found is None:
                return None
            if found[0] == "port":
                return found[1]
            source = found[0]
            if CLOCK_GATE_PATTERN.match(self.design["components"][source]["master"]):
                net = self.pin_net.get((source, "CLK"))
            elif self.pass_pins(source):
                net = self.pin_net.get((source, self.pass_pins(source)[0]))
            else:
                return None
        return None

    def scan_steps(self, net, depth=0):
        steps = []
        for component, pin in self.design["nets"].get(net, []):
            if component == "PIN":
                if pin.startswith("scan_out"):
                    steps.append(("port", pin))
                continue
            master = self.design["components"][component]["master"]
            through = self.pass_pins(component)
            if master == SCAN_FLOP and pin == "SCD":
                steps.append(("flop", component))
            elif self.master(component)["class"] == "BLOCK" and pin.startswith("scan_in"):
                steps.append(("block", component, pin))
            elif through and pin == through[0] and depth < 16:
                following = self.pin_net.get((component, through[1]))
                if following:
                    steps.extend(self.scan_steps(following, depth + 1))
        return steps

    def chain(self, scan_in):
        flops, blocks = [], []
        net = self.port_net.get(scan_in)
        while net:
            steps = self.scan_steps(net)
            if len(steps) != 1:
                return flops, blocks, None, f"{len(steps)} scan successors on net {net}"
            step = steps[0]
            if step[0] == "port":
                return flops, blocks, step[1], ""
            if step[0] == "flop":
                if step[1] in flops:
                    return flops, blocks, None, f"loop at {step[1]}"
                flops.append(step[1])
                net = self.pin_net.get((step[1], "Q"))
            else:
                blocks.append((step[1], step[2]))
                net = self.pin_net.get((step[1], step[2].replace("scan_in", "scan_out")))
        return flops, blocks, None, "chain ends on an unconnected pin"


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, problems, detail=""):
        if problems:
            self.failed += 1
            print(f"FAIL  {name}: " + "; ".join(problems[:6]) + (f" (and {len(problems) - 6} more)" if len(problems) > 6 else ""))
        else:
            self.passed += 1
            print(f"PASS  {name}" + (f": {detail}" if detail else ""))


def check_macros(report, design, macros, instances):
    problems = []
    die = design["die"]
    boxes = {}
    for name in instances:
        component = design["components"][name]
        if component["orient"] in ("E", "W", "FE", "FW"):
            problems.append(f"{name} is turned by 90 degrees ({component['orient']})")
        box = footprint(component, macros)
        boxes[name] = box
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            problems.append(f"{name} leaves the die")
        if not (on_grid(box[0]) and on_grid(box[1])):
            problems.append(f"{name} is off the manufacturing grid")
        if component["status"] not in ("FIXED", "FIRM"):
            problems.append(f"{name} is not fixed ({component['status']})")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(boxes[first], boxes[second]):
                problems.append(f"{first} overlaps {second}")
    report.check("macro legality", problems, f"{len(instances)} macros inside the die, on grid, apart")
    return boxes


def check_row_pair(report, name, boxes, components, north, south, gap, face):
    problems = []
    for group, orient in ((north, "N"), (south, "FS")):
        for instance in group:
            if components[instance]["orient"] != orient:
                problems.append(f"{instance} is {components[instance]['orient']}, not {orient}")
    north_low = min(boxes[i][1] for i in north)
    south_high = max(boxes[i][3] for i in south)
    if north_low <= south_high:
        problems.append("the north row does not lie above the south row")
    for row in (north, south):
        ordered = sorted(row, key=lambda i: boxes[i][0])
        if len({round(boxes[i][1], 3) for i in row}) != 1:
            problems.append(f"{' and '.join(ordered)} are not level")
        measured = boxes[ordered[1]][0] - boxes[ordered[0]][2]
        if abs(measured - gap) > 0.01:
            problems.append(f"{ordered[0]} and {ordered[1]} are {measured:.2f} um apart, not {gap:.2f}")
    report.check(name, problems, f"north row N and south row FS, pins facing {face}, {gap:g} um apart")


def check_chains(report, design, netlist, expected):
    problems = []
    covered = {}
    summary = []
    for scan_in, (scan_out, clock, block) in expected.items():
        flops, blocks, end, error = netlist.chain(scan_in)
        if error:
            problems.append(f"{scan_in}: {error}")
            continue
        if end != scan_out:
            problems.append(f"{scan_in} ends at {end}, not {scan_out}")
        for flop in flops:
            if flop in covered:
                problems.append(f"{flop} is in {covered[flop]} and {scan_in}")
            covered[flop] = scan_in
        roots = {netlist.clock_root(flop) for flop in flops}
        if clock and roots - {clock}:
            problems.append(f"{scan_in} mixes clocks {sorted(str(r) for r in roots)}")
        if [b for b, _ in blocks] != ([block] if block else []):
            problems.append(f"{scan_in} passes {[b for b, _ in blocks]}, not {block or 'no partition'}")
        if flops and re.search(r"stage\[0\]", flops[-1]):
            problems.append(f"{scan_in} ends on a synchronizer's first stage {flops[-1]}")
        summary.append(f"{scan_in} {len(flops)}")
    components = design["components"]
    scan_flops = {n for n, c in components.items() if c["master"] == SCAN_FLOP}
    plain = sorted(n for n, c in components.items() if FLOP_PATTERN.match(c["master"]) and c["master"] != SCAN_FLOP)
    if plain:
        problems.append(f"{len(plain)} flip-flops are not {SCAN_FLOP}, such as {plain[0]}")
    missing = sorted(scan_flops - set(covered))
    if missing:
        problems.append(f"{len(missing)} scan flip-flops are in no chain, such as {missing[0]}")
    report.check("scan chains", problems, f"{len(expected)} chains cover {len(covered)} flip-flops ({', '.join(summary)})")


def check_supply_layers(design, top_supply_layer, pin_layer, routing_layers):
    problems = []
    allowed = routing_layers[: routing_layers.index(top_supply_layer) + 1]
    for layer, _ in design["special"]:
        if layer not in allowed and layer in routing_layers:
            problems.append(f"supply wire on {layer}, above {top_supply_layer}")
            break
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") and set(pin["layers"]) != {pin_layer}:
            problems.append(f"supply pin {name} on {sorted(set(pin['layers']))}, not {pin_layer}")
    return problems


def check_partition(report, design, macros, routing_layers, limits, settings):
    components = design["components"]
    sram = sorted(n for n, c in components.items() if macros[c["master"]]["class"] == "BLOCK")
    if len(sram) != 4:
        report.check("bank macros", [f"{len(sram)} macros, not 4"])
        return
    boxes = check_macros(report, design, macros, sram)
    middle = (design["die"][1] + design["die"][3]) / 2
    north = [n for n in sram if boxes[n][1] > middle]
    south = [n for n in sram if boxes[n][1] <= middle]
    if len(north) != 2 or len(south) != 2:
        report.check("macro rows", [f"{len(north)} macros in the north row and {len(south)} in the south row"])
        return
    gap = tcl_setting(settings, "partition", "macro_gap")
    check_row_pair(report, "macro orientation", boxes, components, north, south, gap, "the band")

    # Pins on the south edge inside the south row's gap
    problems = []
    low, high = sorted(boxes[n][2] for n in south)[0], sorted(boxes[n][0] for n in south)[1]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        x, y = pin["location"]
        if abs(y - design["die"][1]) > 2.0:
            problems.append(f"{name} is not on the south edge")
        elif not low <= x <= high:
            problems.append(f"{name} at x {x:.2f} lies outside the gap {low:.2f} to {high:.2f}")
        if not set(pin["layers"]) <= {"Metal2", "Metal4"}:
            problems.append(f"{name} on {pin['layers']}")
    report.check("pin side", problems, f"every signal pin on the south edge between x {low:.2f} and {high:.2f}")

    # Utilization of the synthesized netlist and of the placed design
    rows = design["rows"]
    core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows) + 3.78]
    free = area(core) - sum(area(boxes[n]) for n in sram)
    netlist_area = placed_area = 0.0
    for component in components.values():
        master = macros[component["master"]]
        if master["class"] != "CORE":
            continue
        size = master["size"][0] * master["size"][1]
        placed_area += size
        if component["source"] != "TIMING":
            netlist_area += size
    problems = []
    if abs(netlist_area / free - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        problems.append(f"netlist cells fill {netlist_area / free:.3f} of the free core, "
                        f"target {TARGET_UTILIZATION:.2f} +- {UTILIZATION_TOLERANCE}")
    if placed_area / free > PLACED_UTILIZATION_CEILING:
        problems.append(f"placed cells fill {placed_area / free:.3f} of the free core, above {PLACED_UTILIZATION_CEILING}")
    report.check("utilization", problems,
                 f"netlist {netlist_area / free:.3f} (target {TARGET_UTILIZATION:.2f}), placed {placed_area / free:.3f}")

    # Routing layers
    top_layer = routing_setting("flow/partition/place.tcl")
    problems = []
    if top_layer != limits["routing"]["top_layer"]:
        problems.append(f"the flow routes signals up to {top_layer}, the limit is {limits['routing']['top_layer']}")
    for name, pin in design["pins"].items():
        if pin["use"] not in ("POWER", "GROUND") and any(routing_layers.index(l) > routing_layers.index(top_layer) for l in pin["layers"]):
            problems.append(f"{name} above {top_layer}")
    problems += check_supply_layers(design, limits["routing"]["top_supply_layer"],
                                    supply_pin_setting("flow/partition/pdn.tcl"), routing_layers)
    report.check("routing layers", problems, f"signals to {top_layer}, supply pins on {limits['routing']['top_supply_layer']}")

    netlist = Netlist(design, macros)
    chains = sorted((p for p in design["pins"] if p.startswith("scan_in")), key=lambda p: int(re.sub(r"\D", "", p)))
    expected = {p: (p.replace("scan_in", "scan_out"), "clk", None) for p in chains}
    check_chains(report, design, netlist, expected)


def check_top(report, design, macros, routing_layers, limits, settings):
    components = design["components"]
    die = design["die"]
    blocks = sorted(n for n, c in components.items() if c["master"] == "fit_partition")
    sram = sorted(n for n, c in components.items() if macros[c["master"]]["class"] == "BLOCK" and c["master"] != "fit_partition")
    if blocks != ["u_part0", "u_part1", "u_part2", "u_part3"] or len(sram) != 2:
        report.check("macros", [f"partitions {blocks} and {len(sram)} reorder macros"])
        return
    boxes = check_macros(report, design, macros, blocks + sram)
    channel = tcl_setting(settings, "top", "row_channel")
    check_row_pair(report, "partition orientation", boxes, components, ["u_part0", "u_part1"], ["u_part2", "u_part3"],
                   channel, "the spine")

    # Channel between the columns
    problems = []
    widths = []
    for row, west, east in (("north", "u_part0", "u_part1"), ("south", "u_part2", "u_part3")):
        width = boxes[east][0] - boxes[west][2]
        widths.append(f"{row} row {width:.2f} um")
        if width > CHANNEL_LIMIT_UM + 0.001:
            problems.append(f"{west} and {east} are {width:.2f} um apart, above the specification's "
                            f"{CHANNEL_LIMIT_UM:g} um")
    report.check("channel", problems, f"{' and '.join(widths)}, at most {CHANNEL_LIMIT_UM:g} um")

    # Rows flush west, die proportion and the spine
    problems = []
    west = min(r[0] for r in design["rows"])
    for name in ("u_part0", "u_part2"):
        if abs(boxes[name][0] - west) > 0.01:
            problems.append(f"{name} stands {boxes[name][0] - west:.2f} um from the west core edge")
    measured = (die[2] - die[0]) / (die[3] - die[1])
    if abs(measured - ASPECT) > ASPECT_TOLERANCE:
        problems.append(f"die is {measured:.3f}:1, not {ASPECT:g}:1 +- {ASPECT_TOLERANCE}")
    spine = boxes["u_part0"][1] - boxes["u_part2"][3]
    spine_box = [die[0], boxes["u_part2"][3], die[2], boxes["u_part0"][1]]
    report.check("outline", problems, f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um ({measured:.3f}:1), spine {spine:.1f} um")

    # Reorder stack at the spine's east end, pin edges facing
    problems = []
    upper, lower = sorted(sram, key=lambda n: -boxes[n][1])
    if components[upper]["orient"] != "N" or components[lower]["orient"] != "FS":
        problems.append(f"{upper} is {components[upper]['orient']} and {lower} {components[lower]['orient']}, not N over FS")
    if abs(boxes[upper][0] - boxes[lower][0]) > 0.01:
        problems.append("the reorder macros are not stacked")
    for name in sram:
        if boxes[name][1] < spine_box[1] or boxes[name][3] > spine_box[3]:
            problems.append(f"{name} leaves the spine")
        if die[2] - boxes[name][2] > 100.0:
            problems.append(f"{name} stands {die[2] - boxes[name][2]:.1f} um from the east edge")
    report.check("reorder stack", problems, f"{upper} N over {lower} FS, {boxes[upper][1] - boxes[lower][3]:.1f} um channel")

    # Keep-out
    keepout = [die[2] - KEEPOUT_UM, die[3] - KEEPOUT_UM, die[2], die[3]]
    problems = []
    found = {kind for kind, box in design["blockages"] if all(abs(a - b) < 0.001 for a, b in zip(box, keepout))}
    for kind in ["PLACEMENT"] + routing_layers:
        if kind not in found:
            problems.append(f"no {kind.lower() if kind == 'PLACEMENT' else kind} blockage over the keep-out")
    for name, component in components.items():
        if component["location"] and overlap(footprint(component, macros), keepout):
            problems.append(f"{name} lies in the keep-out")
    for name, pin in design["pins"].items():
        if pin["location"] is None:
            continue
        x, y = pin["location"]
        if keepout[0] < x < keepout[2] and keepout[1] < y < keepout[3]:
            problems.append(f"pin {name} lies in the keep-out")
    for layer, box in design["special"]:
        if overlap(box, keepout):
            problems.append(f"a supply wire on {layer} enters the keep-out")
            break
    report.check("keep-out", problems, f"{KEEPOUT_UM:g} x {KEEPOUT_UM:g} um at the northeast corner, blocked on every layer")

    # Pin sides
    problems = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        x, y = pin["location"]
        if matches(name, EAST_PORTS):
            if abs(x - die[2]) > 2.0 or y > keepout[1]:
                problems.append(f"{name} is not on the east edge below the keep-out")
        elif matches(name, WEST_PORTS):
            if abs(x - die[0]) > 2.0:
                problems.append(f"{name} is not on the west edge")
        else:
            problems.append(f"{name} has no assigned edge")
    report.check("pin sides", problems, "receive stream, clocks, resets and test west; result stream east")

    # Routing layers, and no top wiring over a partition below TopMetal2
    top_layer = routing_setting("flow/top/place.tcl")
    supply_layer = limits["routing"]["top_supply_layer"]
    problems = []
    if top_layer != limits["routing"]["top_layer"]:
        problems.append(f"the flow routes signals up to {top_layer}, the limit is {limits['routing']['top_layer']}")
    problems += check_supply_layers(design, supply_layer, supply_pin_setting("flow/top/pdn.tcl"), routing_layers)
    for layer, box in design["special"]:
        if layer != supply_layer and any(overlap(box, boxes[b]) for b in blocks):
            problems.append(f"a supply wire on {layer} runs over a partition")
            break
    report.check("routing layers", problems, f"signals to {top_layer}, supply on {supply_layer}, none over a partition")

    netlist = Netlist(design, macros)
    expected = {}
    for chain in range(11):
        clock = "rx_clk" if chain == 10 else "clk"
        block = f"u_part{chain // 2}" if chain < 8 else None
        expected[f"scan_in[{chain}]"] = (f"scan_out[{chain}]", clock, block)
    check_chains(report, design, netlist, expected)


# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------
def check_settings(report, levels, settings):
    if "top" in levels:
        size = tcl_setting(settings, "top", "keepout_size")
        channel = tcl_setting(settings, "top", "row_channel")
        aspect = tcl_setting(settings, "top", "aspect")
        report.check("keep-out setting",
                     [f"keepout_size is {size:g} um, the specification's keep-out is {KEEPOUT_UM:g} x {KEEPOUT_UM:g} um"]
                     if abs(size - KEEPOUT_UM) > 0.001 else [],
                     f"keepout_size {size:g} um, a keep-out of {size:g} x {size:g} um")
        report.check("channel setting",
                     [f"row_channel is {channel:g} um, above the specification's {CHANNEL_LIMIT_UM:g} um"]
                     if channel > CHANNEL_LIMIT_UM + 0.001 else [],
                     f"row_channel {channel:g} um, at most {CHANNEL_LIMIT_UM:g} um")
        report.check("aspect setting",
                     [f"aspect is {aspect:g}, not {ASPECT:g} +- {ASPECT_TOLERANCE}"]
                     if abs(aspect - ASPECT) > ASPECT_TOLERANCE else [],
                     f"aspect {aspect:g}, within {ASPECT:g} +- {ASPECT_TOLERANCE}")
    if "partition" in levels:
        target = tcl_setting(settings, "partition", "target_utilization")
        report.check("utilization setting",
                     [f"target_utilization is {target:g}, not {TARGET_UTILIZATION:g} +- {UTILIZATION_TOLERANCE}"]
                     if abs(target - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE else [],
                     f"target_utilization {target:g}, within {TARGET_UTILIZATION:g} +- {UTILIZATION_TOLERANCE}")


def check_layout(report, arguments, settings):
    kit = arguments.kit
    lefs = [kit / "ihp-sg13g2/lef/sg13g2_tech.lef", kit / "ihp-sg13g2/lef/sg13g2_stdcell.lef",
            kit / "sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"]
    name = "fit_partition"
    if arguments.level == "top":
        lefs.append(arguments.block_lef)
        name = "flim_fitter"
    limits = tomllib.loads((ROOT / f"signoff/{name}.limits.toml").read_text())

    with tempfile.TemporaryDirectory() as scratch:
        design = read_def(layout_to_def(arguments.layout.resolve(), scratch))
    macros, routing_layers = read_lef(lefs)
    unknown = {c["master"] for c in design["components"].values()} - set(macros)
    if unknown:
        raise RuntimeError(f"no LEF for {sorted(unknown)[:5]}")
    if arguments.level == "partition":
        check_partition(report, design, macros, routing_layers, limits, settings)
    else:
        check_top(report, design, macros, routing_layers, limits, settings)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout and the flow's settings to the floorplan "
                                                 "and scan targets.")
    parser.add_argument("level", choices=["partition", "top", "settings"],
                        help="settings: the flow's settings of both levels, without a layout")
    parser.add_argument("layout", type=Path, nargs="?", help="placed .odb or .def of the level")
    parser.add_argument("--kit", type=Path, default=ROOT / "build/kit")
    parser.add_argument("--block-lef", type=Path,
                        default=ROOT / os.environ.get("PART_DIR", "build/fit_partition") / "views/fit_partition.lef")
    parser.add_argument("--outline", type=Path, default=FLOW / "outline.tcl",
                        help="die plan of both levels, in place of the flow's")
    parser.add_argument("--partition-floorplan", type=Path, default=FLOW / "partition/floorplan.tcl",
                        help="the partition's floorplan script, in place of the flow's")
    arguments = parser.parse_args()
    level = arguments.level
    if (arguments.layout is None) != (level == "settings"):
        parser.error("partition and top take a layout, settings takes none")
    settings = {"outline":   arguments.outline,
                "partition": arguments.partition_floorplan,
                "top":       FLOW / "top/floorplan.tcl"}

    report = Report()
    try:
        check_settings(report, ["top", "partition"] if level == "settings" else [level], settings)
        if level != "settings":
            check_layout(report, arguments, settings)
    except Exception as error:
        report.check(f"{'settings' if level == 'settings' else 'layout'} readable", [f"{type(error).__name__}: {error}"])
    print(f"floorplan {level}: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
