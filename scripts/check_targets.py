#!/usr/bin/env python3
# ==============================================================================
# check_targets.py : utilization, clock, layer and macro targets
# ==============================================================================
import argparse
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402

ROOT = floorplan.ROOT
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
WITHDRAWN_MACRO = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
# The partition's views; PART_DIR names another build folder, as in own_checks.sh.
BLOCK_VIEWS = ROOT / os.environ.get("PART_DIR", "build/fit_partition") / "views/fit_partition"
OPENROAD_TIMEOUT = 1800

# Clock skew between the registers at either end of a path, section 7.4 of the
# specification. It binds the partition's own tree and the top's balance.
# Macros, clocked early on purpose, and registers behind the flow's useful-skew
# buffers, delayed on purpose, are reported apart from it (specification,
# section 5.1). The tree's buffers (cts*_skew_buf) and the clock ECO's
# (eco_skew_buf) are counted apart, with the spread over every register.
SKEW_LIMIT_NS = 0.30
SKEWED_SHARE = 0.01

# Metal1 carries the rails and cell pins and is reached by vias only.
LOWEST_LAYER = "Metal2"

# A top-level wire may enter a partition's outline only as far as its pins.
PIN_DEPTH_UM = 2.0

LEVELS = {
    "partition": {"design": "fit_partition", "blocks": ""},
    "top":       {"design": "flim_fitter",   "blocks": str(BLOCK_VIEWS)},
}


# ------------------------------------------------------------------------------
# OpenROAD sessions
# ------------------------------------------------------------------------------
LOAD_LAYOUT = r"""
source flow/common.tcl
set layout $::env(TARGET_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  set lefs [lef_files]
  read_lef -tech [lindex $lefs 0]
  foreach lef [lrange $lefs 1 end] {
    read_lef -library $lef
  }
  read_def $layout
}
set block [ord::get_db_block]
proc um {value} {
  global block
  return [$block dbuToMicrons $value]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
"""

AREA_QUERY = LOAD_LAYOUT + r"""
puts "CORE [box_um [$block getCoreArea]]"
array set count {}
array set area {}
array set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts "MACRO [$inst getName] [box_um [$inst getBBox]]"
    continue
  }
  set key "[$master getType] [expr {[$inst getSourceType] eq "TIMING"}]"
  if {![info exists count($key)]} {
    set count($key) 0
    set area($key) 0.0
    set unplaced($key) 0
  }
  incr count($key)
  set area($key) [expr {$area($key) + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced($key)
  }
}
foreach key [array names count] {
  puts "CELLS $key $count($key) $area($key) $unplaced($key)"
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    puts "BLOCKAGE [box_um [$blockage getBBox]]"
  }
}
puts "END"
"""

CLOCK_QUERY = LOAD_LAYOUT + r"""
foreach lib [liberty_files slow] {
  read_liberty $lib
}
set_thread_count 2
set ::clock_tree_built 1
read_sdc $::env(TARGET_SDC)
load_layer_rc

# Parasitics
set spef $::env(TARGET_SPEF)
if {$spef ne ""} {
  read_spef $spef
  puts "PARASITICS extracted [file tail $spef]"
} elseif {[design_is_routed]} {
  error "$layout is routed but has no SPEF beside it"
} else {
  estimate_parasitics -placement
  puts "PARASITICS placement estimate"
}

# Insertion delay is quoted without the OCV derate.
unset_timing_derate
set_propagated_clock [all_clocks]

set block_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend block_masters [$master getName]
    }
  }
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

foreach clock [all_clocks] {
  set name [get_property $clock name]

  # Sinks on the source net
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    set sinks 0
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          incr sinks
        }
      }
    }
    puts "ROOT $name [get_full_name $source] $sinks"
  }

  # Register and macro clock pins
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *lgcp* $cell]} {
      continue
    }
    set kind [expr {$cell in $block_masters ? "MACRO" : "REGISTER"}]
    if {$kind eq "REGISTER"} {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set driver_name [get_full_name [get_cells -of_objects $driver]]
        if {[string match eco_skew_buf* $driver_name]} {
          set kind "SKEWED_ECO"
        } elseif {[string match *skew_buf* $driver_name]} {
          set kind "SKEWED"
        }
      }
    }
    puts "$kind $name [get_full_name $pin] [arrival $pin]"
  }

  # Partition clock pins that this clock reaches
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fit_partition"} {
      set pin [get_pins [$inst getName]/clk]
      set reaching [lmap reached [get_property $pin clocks] {get_property $reached name}]
      if {$name in $reaching} {
        puts "BLOCK_PIN $name [$inst getName] [arrival $pin]"
      }
    }
  }
}
puts "END"
"""


def openroad(script, environment, scratch):
    path = Path(scratch) / "query.tcl"
    path.write_text(script)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(path)], cwd=ROOT,
                            env={**os.environ, **environment}, capture_output=True, text=True,
                            timeout=OPENROAD_TIMEOUT)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "END" not in lines:
        tail = (result.stdout + result.stderr).strip().splitlines()[-4:]
        raise RuntimeError(f"OpenROAD stopped (exit {result.returncode}): {' | '.join(tail)}")
    return lines


def session_environment(level, layout, **extra):
    environment = {"TARGET_LAYOUT": str(layout.resolve()), "MACROS": SRAM, "BLOCKS": LEVELS[level]["blocks"]}
    environment.update({key: str(value) for key, value in extra.items()})
    return environment


def limits(level):
    return tomllib.loads((ROOT / f"signoff/{LEVELS[level]['design']}.limits.toml").read_text())


def require(path):
    if not path.exists():
        raise RuntimeError(f"{path} is missing")
    return path


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def clip(box, frame):
    clipped = [max(box[0], frame[0]), max(box[1], frame[1]), min(box[2], frame[2]), min(box[3], frame[3])]
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def shrink(box, margin):
    return [box[0] + margin, box[1] + margin, box[2] - margin, box[3] - margin]


# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------
FILL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
              "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}


def check_utilization(report, arguments):
    level = arguments.level
    with tempfile.TemporaryDirectory() as scratch:
        lines = openroad(AREA_QUERY, session_environment(level, require(arguments.layout)), scratch)

    core = None
    macros = []
    blockages = []
    cells = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "CORE":
            core = [float(v) for v in words[1:5]]
        elif words[0] == "MACRO":
            macros.append([float(v) for v in words[2:6]])
        elif words[0] == "BLOCKAGE":
            blockages.append([float(v) for v in words[1:5]])
        elif words[0] == "CELLS":
            cells.append({"type": words[1], "added": words[2] == "1", "count": int(words[3]),
                          "area": float(words[4]), "unplaced": int(words[5])})
    if core is None or not cells:
        raise RuntimeError("the layout gave no core area or no standard cells")

    # The sizing counts the core less the macro footprints. Hard blockages are
    # taken off too wherever cells are placed.
    footprint_free = floorplan.area(core) - union_area([b for b in (clip(m, core) for m in macros) if b])
    free = floorplan.area(core) - union_area([b for b in (clip(m, core) for m in macros + blockages) if b])
    logic = [c for c in cells if c["type"] not in FILL_TYPES]
    fill = [c for c in cells if c["type"] in FILL_TYPES]
    logic_area = sum(c["area"] for c in logic)
    netlist_area = sum(c["area"] for c in logic if not c["added"])
    fill_area = sum(c["area"] for c in fill)
    unplaced = sum(c["unplaced"] for c in cells)
    total = sum(c["count"] for c in cells)
    stage = arguments.stage or ("floorplan" if unplaced > total / 2 else "final")

    if stage == "floorplan" and level == "partition":
        name = "utilization, floorplan sizing"
        target = floorplan.TARGET_UTILIZATION
        tolerance = floorplan.UTILIZATION_TOLERANCE
        utilization = netlist_area / footprint_free
        missed = abs(utilization - target) > tolerance
        detail = (f"netlist cells {netlist_area:,.0f} um2 fill {utilization:.4f} of the core less macros "
                  f"({footprint_free:,.0f} um2), target {target:.2f} +- {tolerance}; "
                  f"with the {logic_area - netlist_area:,.0f} um2 the flow added, {logic_area / footprint_free:.4f}")
    else:
        name = "utilization, limit"
        ceiling = floorplan.PLACED_UTILIZATION_CEILING
        if arguments.ceiling is not None:
            if arguments.ceiling > ceiling:
                raise RuntimeError(f"--ceiling {arguments.ceiling} loosens the limit of {ceiling}")
            ceiling = arguments.ceiling
        utilization = logic_area / free
        missed = utilization > ceiling
        detail = (f"cells {logic_area:,.0f} um2 fill {utilization:.4f} of the free core ({free:,.0f} um2), "
                  f"limit {ceiling:.2f}")
    detail += (f"; {sum(c['count'] for c in fill)} fill and tap cells left out "
               f"({fill_area:,.0f} um2, {fill_area / free:.4f} of the free core)")
    report.check(name, [detail] if missed else [], detail)


# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
def beside(layout, corner="slow"):
    stem = layout.with_suffix("")
    found = sorted(stem.parent.glob(f"{stem.name}_{corner}*.spef")) + sorted(stem.parent.glob(f"{stem.name}.spef"))
    return found[0] if found else ""


def measure_clocks(level, layout, sdc, scratch):
    environment = session_environment(level, require(layout), TARGET_SDC=require(sdc),
                                      TARGET_SPEF=beside(layout) if layout.suffix == ".odb" else "")
    clocks = {}
    parasitics = ""
    for line in openroad(CLOCK_QUERY, environment, scratch):
        words = line.split()
        if not words:
            continue
        if words[0] == "PARASITICS":
            parasitics = " ".join(words[1:])
            continue
        if words[0] not in ("ROOT", "REGISTER", "SKEWED", "SKEWED_ECO", "MACRO", "BLOCK_PIN"):
            continue
        clock = clocks.setdefault(words[1], {"roots": [], "registers": [], "skewed": [], "skewed_eco": [],
                                             "macros": [], "blocks": {}})
        if words[0] == "ROOT":
            clock["roots"].append((words[2], int(words[3])))
            continue
        try:
            value = float(words[3])
        except ValueError:
            raise RuntimeError(f"no clock arrival at {words[2]} ({words[3]})") from None
        if words[0] == "REGISTER":
            clock["registers"].append((value, words[2]))
        elif words[0] == "SKEWED":
            clock["skewed"].append((value, words[2]))
        elif words[0] == "SKEWED_ECO":
            clock["skewed_eco"].append((value, words[2]))
        elif words[0] == "MACRO":
            clock["macros"].append(value)
        else:
            clock["blocks"][words[2]] = value
    if not clocks:
        raise RuntimeError(f"{layout.name} shows no clock")
    return clocks, parasitics


def spread(values):
    times = [v for v, _ in values]
    return min(times), max(times), sum(times) / len(times)


def check_clock(report, arguments):
    level = arguments.level
    design = LEVELS[level]["design"]
    sdc = arguments.sdc or ROOT / f"flow/sdc/{design}_func.sdc"
    skew_limit = arguments.skew_limit if arguments.skew_limit is not None else SKEW_LIMIT_NS
    if skew_limit > SKEW_LIMIT_NS:
        raise RuntimeError(f"--skew-limit {skew_limit} loosens the budget of {SKEW_LIMIT_NS} ns")

    with tempfile.TemporaryDirectory() as scratch:
        clocks, parasitics = measure_clocks(level, arguments.layout, sdc, scratch)
        inner = None
        if level == "top":
            if arguments.partition is None:
                raise RuntimeError("the top needs --partition with the partition's database")
            inner, _ = measure_clocks("partition", arguments.partition, ROOT / "flow/sdc/fit_partition_func.sdc", scratch)
    print(f"clock arrivals at the slow corner without derate, parasitics: {parasitics}")

    for name, clock in sorted(clocks.items()):
        # Tree
        problems = []
        for port, sinks in clock["roots"]:
            if sinks > 8:
                problems.append(f"{port} drives {sinks} sinks directly, so no tree is built")
        if not clock["registers"]:
            problems.append("no register is clocked")
        report.check(f"{name} tree", problems,
                     f"{len(clock['registers'])} registers, {len(clock['macros'])} macros, "
                     f"{len(clock['blocks'])} partition pins")
        if problems:
            continue

        # Skew and insertion within the level
        low, high, mean = spread(clock["registers"])
        earliest = min(clock["registers"])[1]
        latest = max(clock["registers"])[1]
        detail = f"insertion {low:.3f} to {high:.3f} ns, mean {mean:.3f} ns"
        if clock["macros"]:
            detail += f", macros {min(clock['macros']):.3f} to {max(clock['macros']):.3f} ns"
        if clock["skewed"]:
            skewed = [value for value, _ in clock["skewed"]]
            detail += (f", {len(skewed)} registers behind the tree's useful-skew buffers {min(skewed):.3f} "
                       f"to {max(skewed):.3f} ns, outside the budget")
        if clock["skewed_eco"]:
            skewed = [value for value, _ in clock["skewed_eco"]]
            detail += (f", {len(skewed)} registers behind the clock ECO's skew buffers {min(skewed):.3f} "
                       f"to {max(skewed):.3f} ns, outside the budget")
        if clock["skewed"] or clock["skewed_eco"]:
            everything = [value for value, _ in clock["registers"] + clock["skewed"] + clock["skewed_eco"]]
            detail += f", spread over all registers {max(everything) - min(everything):.3f} ns"
        problems = []
        if high - low > skew_limit:
            problems.append(f"skew {high - low:.3f} ns above {skew_limit:.2f} ns, "
                            f"{earliest} at {low:.3f} and {latest} at {high:.3f} ({detail})")
        report.check(f"{name} skew", problems, f"{high - low:.3f} ns within {skew_limit:.2f} ns, {detail}")

        # Useful skew: the tree stage may skew at most 1% of the registers, and
        # nothing after routing may skew any (specification, section 5.1).
        registers_all = len(clock["registers"]) + len(clock["skewed"]) + len(clock["skewed_eco"])
        allowed = int(registers_all * SKEWED_SHARE)
        for value, register in sorted(clock["skewed"], key=lambda item: item[1]):
            print(f"      skewed by the tree stage: {register} at {value:.3f} ns")
        for value, register in sorted(clock["skewed_eco"], key=lambda item: item[1]):
            print(f"      skewed after routing: {register} at {value:.3f} ns")
        problems = []
        if len(clock["skewed"]) > allowed:
            problems.append(f"{len(clock['skewed'])} registers behind the tree's useful-skew buffers, "
                            f"more than {allowed} ({SKEWED_SHARE:.0%} of {registers_all})")
        if clock["skewed_eco"]:
            problems.append(f"{len(clock['skewed_eco'])} registers behind skew buffers added after routing")
        report.check(f"{name} useful skew", problems,
                     f"{len(clock['skewed'])} of {registers_all} registers skewed by the tree stage "
                     f"(at most {allowed}), none after routing")

        if arguments.insertion_limit is not None:
            problems = [f"{latest} arrives at {high:.3f} ns, after {arguments.insertion_limit:.2f} ns"] \
                if high > arguments.insertion_limit else []
            report.check(f"{name} insertion", problems, f"{high:.3f} ns within {arguments.insertion_limit:.2f} ns")

        # Balance across the levels
        if level == "top" and clock["blocks"]:
            if name not in inner or not inner[name]["registers"]:
                report.check(f"{name} across levels", [f"the partition database has no {name} registers"])
                continue
            inner_low, inner_high, inner_mean = spread(inner[name]["registers"])
            problems = []
            summary = []
            for instance, pin in sorted(clock["blocks"].items()):
                offset = pin + inner_mean - mean
                summary.append(f"{instance} {pin + inner_low:.3f} to {pin + inner_high:.3f} ns (offset {offset:+.3f})")
                if abs(offset) > skew_limit:
                    problems.append(f"{instance} registers arrive {offset:+.3f} ns from the top's mean of "
                                    f"{mean:.3f} ns (pin {pin:.3f} plus {inner_mean:.3f} ns inside)")
            report.check(f"{name} across levels", problems,
                         f"top registers mean {mean:.3f} ns, {'; '.join(summary)}, within {skew_limit:.2f} ns")


# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
def read_layer_rules(paths):
    order = []
    widths = {}
    vias = {}
    for path in paths:
        block = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "MACRO":
                break
            if block is None:
                if keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    block = (keyword, keyword)
                elif keyword in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE") and len(words) >= 2:
                    block = (keyword, words[1])
                    if keyword == "VIA":
                        vias[words[1]] = []
            elif keyword == "END" and len(words) > 1 and words[1].upper() == block[1].upper():
                block = None
            elif block[0] == "LAYER" and keyword == "TYPE" and words[1] == "ROUTING":
                order.append(block[1])
            elif block[0] == "LAYER" and keyword == "WIDTH" and block[1] not in widths:
                widths[block[1]] = float(words[1])
            elif block[0] == "VIA" and keyword == "LAYER":
                vias[block[1]].append(words[1])
    vias = {name: [layer for layer in layers if layer in order] for name, layers in vias.items()}
    return order, widths, vias


def def_via_layers(words, metals):
    if "LAYERS" in words:
        at = words.index("LAYERS")
        return [words[at + 1], words[at + 3]]
    return sorted({words[i + 1] for i, w in enumerate(words) if w in ("RECT", "POLYGON")} & set(metals),
                  key=metals.index)


def def_statements(path, wanted):
    section = None
    words = []
    with open(path) as handle:
        for line in handle:
            tokens = line.split()
            if not tokens:
                continue
            if section is None:
                if tokens[0] in wanted and len(tokens) >= 2 and tokens[-1] == ";":
                    section = tokens[0]
                elif tokens[0] == "UNITS":
                    yield "UNITS", tokens
                elif tokens[0] == "END" and tokens[1:] == ["DESIGN"]:
                    return
                continue
            if tokens[0] == "END" and tokens[1:] == [section]:
                section = None
                words = []
                continue
            for token in tokens:
                if token == ";":
                    if words:
                        yield section, words
                    words = []
                else:
                    words.append(token)


def routes(words, via_layers):
    """Wire segments, vias and patches of one DEF net as (layer, kind, points)."""
    shapes = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index += 2
        elif word == "NEW":
            index += 1
        else:
            index += 1
            continue
        layer = words[index]
        index += 1
        previous = None
        while index < len(words) and words[index] not in ("+", "NEW"):
            word = words[index]
            if word == "(":
                x, y = words[index + 1], words[index + 2]
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None:
                    shapes.append((layer, "wire", (previous, (x, y))))
                previous = (x, y)
                index += 3
                while words[index] != ")":
                    index += 1
                index += 1
            elif word in ("TAPER",):
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word == "VIRTUAL":
                previous = None
                index += 1
            elif word == "RECT":
                shapes.append((layer, "patch", previous))
                index += 7
            else:
                if word not in via_layers:
                    raise RuntimeError(f"via {word} is defined nowhere")
                metals = via_layers[word]
                shapes.append((word, "via", previous))
                for metal in metals:
                    shapes.append((metal, "landing", previous))
                others = [m for m in metals if m != layer]
                if others:
                    layer = others[-1]
                index += 1
                if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
    return shapes


class Findings:
    def __init__(self):
        self.items = {}

    def add(self, key, example):
        count, first = self.items.get(key, (0, example))
        self.items[key] = (count + 1, first)

    def lines(self, describe):
        return [describe(key, count, first) for key, (count, first) in sorted(self.items.items())]


def partition_footprints(words, units, size, partitions):
    at = words.index("(")
    x, y = int(words[at + 1]) / units, int(words[at + 2]) / units
    width, height = size
    if words[at + 4] in ("E", "W", "FE", "FW"):
        width, height = height, width
    partitions.append((words[1], [x, y, x + width, y + height]))


def check_layers(report, arguments):
    level = arguments.level
    limit = limits(level)["routing"]
    kit = arguments.kit
    lefs = [kit / "ihp-sg13g2/lef/sg13g2_tech.lef", kit / "ihp-sg13g2/lef/sg13g2_stdcell.lef",
            kit / f"sg13g2_sram/lef/{SRAM}.lef"]
    if level == "top":
        lefs.append(Path(f"{BLOCK_VIEWS}.lef"))
    metals, widths, via_layers = read_layer_rules([require(p) for p in lefs])
    lowest, highest = LOWEST_LAYER, limit["top_layer"]
    allowed = metals[metals.index(lowest): metals.index(highest) + 1]
    block_size = floorplan.read_lef([lefs[-1]])[0]["fit_partition"]["size"] if level == "top" else None

    used = {"SIGNAL": {}, "CLOCK": {}}
    outside = {"SIGNAL": Findings(), "CLOCK": Findings()}
    over = Findings()
    top_wires = 0
    supply = []
    supply_pins = 0
    partitions = []
    units = None
    with tempfile.TemporaryDirectory() as scratch:
        layout = floorplan.layout_to_def(require(arguments.layout).resolve(), scratch)
        for section, words in def_statements(layout, ("VIAS", "PINS", "NETS", "COMPONENTS")):
            if section == "UNITS":
                units = float(words[3])
            elif words[0] != "-":
                continue
            elif section == "VIAS":
                via_layers[words[1]] = def_via_layers(words, metals)
            elif section == "PINS" and "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                supply_pins += 1
                layers = {words[i + 1] for i, w in enumerate(words) if w == "LAYER"}
                if layers != {limit["top_supply_layer"]}:
                    supply.append(f"supply pin {words[1]} on {sorted(layers)}, not {limit['top_supply_layer']}")
            elif section == "COMPONENTS" and words[2] == "fit_partition":
                partition_footprints(words, units, block_size, partitions)
            elif section == "NETS":
                use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
                if use not in used:
                    continue
                for layer, kind, where in routes(words, via_layers):
                    if kind == "via":
                        continue
                    used[use][layer] = used[use].get(layer, 0) + 1

                    # Metal1 is reached through vias and small patches at the cell pins.
                    if layer not in allowed and not (layer == metals[0] and kind in ("landing", "patch")):
                        outside[use].add((layer, kind), words[1])

                    if level == "top" and kind == "wire":
                        top_wires += 1
                        (x1, y1), (x2, y2) = where
                        half = widths.get(layer, 0.0) / 2
                        wire = [min(x1, x2) / units - half, min(y1, y2) / units - half,
                                max(x1, x2) / units + half, max(y1, y2) / units + half]
                        for name, box in partitions:
                            if clip(wire, shrink(box, PIN_DEPTH_UM)):
                                over.add((name, layer), words[1])

    for use in ("SIGNAL", "CLOCK"):
        found = ", ".join(f"{layer} {used[use][layer]}" for layer in metals if layer in used[use])
        problems = outside[use].lines(lambda key, count, first: f"{key[0]} holds {count} {key[1]} shapes, such as on net {first}")
        if not used[use]:
            problems.append(f"no routed {use.lower()} net, so its layers cannot be judged")
        report.check(f"{use.lower()} layers", problems, f"shapes per layer {found}, within {lowest} to {highest}")

    if supply_pins == 0:
        supply.append("no supply pin")
    report.check("supply pin layer", supply, f"{supply_pins} supply pins on {limit['top_supply_layer']}")

    if level == "top":
        problems = over.lines(lambda key, count, first: f"{count} {key[1]} wires cross {key[0]}, such as net {first}")
        if len(partitions) != 4:
            problems.append(f"{len(partitions)} partitions found, not 4")
        report.check("wires over partitions", problems,
                     f"none of {top_wires} wires deeper than {PIN_DEPTH_UM:g} um into a partition")


# ------------------------------------------------------------------------------
# Withdrawn macro
# ------------------------------------------------------------------------------
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam", "defparam", "logic", "specify", "endspecify", "function", "task",
            "always", "initial", "generate", "endgenerate"}


INSTANCE = re.compile(r"(?:^|;)\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(",
                      re.S)


def netlist_cells(netlist):
    text = netlist.read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)", text)
    cells = {}
    instances = []
    for module in re.split(r"\bendmodule\b", text):
        header = re.search(r"\bmodule\b.*?;", module, re.S)
        body = module[header.end():] if header else ""
        for match in INSTANCE.finditer(body):
            if match.group(1) not in KEYWORDS:
                cells[match.group(1)] = cells.get(match.group(1), 0) + 1
            if match.group(1) == WITHDRAWN_MACRO:
                instances.append(match.group(2))
    return modules, cells, instances


def check_netlist_withdrawn(report, netlist):
    name = f"withdrawn macro in {netlist}"
    if not netlist.is_file():
        report.check(name, [f"input readable: {netlist} is missing"])
        return
    modules, cells, instances = netlist_cells(netlist)
    if not modules or not cells:
        report.check(name, [f"input readable: {netlist} holds {len(modules)} modules and {sum(cells.values())} instances"])
        return
    problems = []
    if instances:
        problems.append(f"{len(instances)} instances of {WITHDRAWN_MACRO}, such as {instances[0]}")
    if WITHDRAWN_MACRO in modules:
        problems.append(f"a module named {WITHDRAWN_MACRO}")
    report.check(name, problems,
                 f"none among {sum(cells.values()):,} instances of {len(cells)} cells in {len(modules)} modules")


def check_withdrawn(report, arguments):
    for netlist in arguments.netlists:
        check_netlist_withdrawn(report, netlist)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold layouts and netlists to the targets that sign-off does not measure.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("utilization", help="standard-cell share of the free core")
    command.add_argument("level", choices=LEVELS)
    command.add_argument("layout", type=Path, help=".odb or .def")
    command.add_argument("--stage", choices=["floorplan", "final"],
                         help="floorplan: the sizing target; final: the limit (default: floorplan while nothing is placed)")
    command.add_argument("--ceiling", type=float, help="a tighter limit than the specification's")

    command = commands.add_parser("clock", help="insertion delay and skew at the slow corner")
    command.add_argument("level", choices=LEVELS)
    command.add_argument("layout", type=Path, help=".odb with a clock tree, or .def")
    command.add_argument("--partition", type=Path, help="the partition's database, for the top")
    command.add_argument("--sdc", type=Path, help="default: the level's functional SDC")
    command.add_argument("--skew-limit", type=float, help=f"a tighter skew budget than {SKEW_LIMIT_NS} ns")
    command.add_argument("--insertion-limit", type=float, help="also hold the latest register arrival to this, in ns")

    command = commands.add_parser("layers", help="routing layers of wires and supply pins")
    command.add_argument("level", choices=LEVELS)
    command.add_argument("layout", type=Path, help="routed .odb or .def")
    command.add_argument("--kit", type=Path, default=ROOT / "build/kit")

    command = commands.add_parser("withdrawn", help=f"no instance of {WITHDRAWN_MACRO}")
    command.add_argument("netlists", type=Path, nargs="+")

    arguments = parser.parse_args()
    checks = {"utilization": check_utilization, "clock": check_clock, "layers": check_layers,
              "withdrawn": check_withdrawn}

    report = floorplan.Report()
    try:
        checks[arguments.command](report, arguments)
    except Exception as error:
        report.check("input readable", [f"{type(error).__name__}: {error}"])
    print(f"targets {arguments.command}: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
