#!/usr/bin/env python3
# ============================================================================
# handoff_tables.py : pin, supply, clock and scan tables of the datasheet
# ============================================================================
import argparse
import collections
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_manifest import HandoffError, level_chains

PART_DIR   = "build/fit_partition"
TOP_DIR    = "build/flim_fitter"
EDGES      = ["N", "S", "E", "W", "inside"]
EDGE_NAMES = {"N": "north", "S": "south", "E": "east", "W": "west", "inside": "inside"}
CLOCK_KEYS = ["registers", "latency_min_ns", "latency_max_ns", "latency_mean_ns"]
TOLERANCE  = 1e-6


class TableError(HandoffError):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise TableError(f"{path} is missing")
    if os.path.getsize(path) == 0:
        raise TableError(f"{path} is empty")
    return path

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
# Only the statements that write_abstract_lef writes are accepted, so a
# truncated or foreign file stops the script instead of losing pins.
class LefReader:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.split("#", 1)[0].replace(";", " ; ")
                self.tokens += [(word, number) for word in line.split()]
        self.position = 0

    def error(self, message):
        number = self.tokens[self.position - 1][1] if self.position else 1
        return TableError(f"{self.path}:{number}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            raise self.error("file ends early (truncated?)")
        word, _ = self.tokens[self.position]
        self.position += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def number(self, text):
        try:
            return float(text)
        except ValueError:
            raise self.error(f"number expected, found {text}")

    def expect_end(self, name):
        found = self.next()
        if found != name:
            raise self.error(f"END {name} expected, found END {found}")


def read_lef(path, macro_name):
    reader = LefReader(need_file(path))
    macro = None
    ended = False
    while reader.position < len(reader.tokens):
        keyword = reader.next()
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            reader.statement()
        elif keyword == "UNITS":
            while reader.next() != "END":
                reader.statement()
            reader.expect_end("UNITS")
        elif keyword == "MACRO":
            if macro is not None:
                raise reader.error("second MACRO")
            macro = read_macro(reader, reader.next())
        elif keyword == "END":
            reader.expect_end("LIBRARY")
            ended = True
            if reader.position != len(reader.tokens):
                raise reader.error("text after END LIBRARY")
        else:
            raise reader.error(f"unparsed statement {keyword}")
    if macro is None:
        raise TableError(f"{path}: no MACRO")
    if not ended:
        raise TableError(f"{path}: no END LIBRARY (truncated?)")
    if macro["name"] != macro_name:
        raise TableError(f"{path}: MACRO {macro['name']}, expected {macro_name}")
    if macro["size"] is None:
        raise TableError(f"{path}: MACRO {macro_name} has no SIZE")
    if not any(pin["use"] not in ("POWER", "GROUND") for pin in macro["pins"].values()):
        raise TableError(f"{path}: MACRO {macro_name} has no signal pin")
    return macro


def read_macro(reader, name):
    macro = dict(name=name, size=None, pins={}, obstructions=[])
    while True:
        keyword = reader.next()
        if keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
            reader.statement()
        elif keyword == "ORIGIN":
            words = reader.statement()
            if len(words) != 2 or any(abs(reader.number(word)) > TOLERANCE for word in words):
                raise reader.error(f"ORIGIN {' '.join(words)} is not 0 0")
        elif keyword == "SIZE":
            words = reader.statement()
            if len(words) != 3 or words[1] != "BY":
                raise reader.error(f"SIZE {' '.join(words)}")
            macro["size"] = (reader.number(words[0]), reader.number(words[2]))
        elif keyword == "PIN":
            pin_name = reader.next()
            if pin_name in macro["pins"]:
                raise reader.error(f"pin {pin_name} given twice")
            macro["pins"][pin_name] = read_pin(reader, pin_name)
        elif keyword == "OBS":
            macro["obstructions"] += read_shapes(reader)
        elif keyword == "END":
            reader.expect_end(name)
            return macro
        else:
            raise reader.error(f"unparsed statement {keyword} in MACRO {name}")


def read_pin(reader, name):
    pin = dict(name=name, direction="", use="SIGNAL", shapes=[])
    while True:
        keyword = reader.next()
        if keyword == "DIRECTION":
            pin["direction"] = reader.statement()[0]
        elif keyword == "USE":
            pin["use"] = reader.statement()[0]
        elif keyword == "SHAPE":
            reader.statement()
        elif keyword in ("ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            pin.setdefault("antenna", []).append((keyword, reader.statement()))
        elif keyword == "PORT":
            pin["shapes"] += read_shapes(reader)
        elif keyword == "END":
            reader.expect_end(name)
            if not pin["shapes"]:
                raise reader.error(f"pin {name} has no RECT")
            return pin
        else:
            raise reader.error(f"unparsed statement {keyword} in PIN {name}")


def read_shapes(reader):
    shapes = []
    layer = None
    while True:
        keyword = reader.next()
        if keyword == "LAYER":
            layer = reader.statement()[0]
        elif keyword == "RECT":
            words = reader.statement()
            if len(words) != 4 or layer is None:
                raise reader.error(f"RECT {' '.join(words)}")
            x0, y0, x1, y1 = (reader.number(word) for word in words)
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif keyword == "END":
            return shapes
        else:
            raise reader.error(f"unparsed statement {keyword} in a PORT or OBS")

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------
def pin_edge(shapes, size):
    width, height = size
    x0 = min(shape[1] for shape in shapes)
    y0 = min(shape[2] for shape in shapes)
    x1 = max(shape[3] for shape in shapes)
    y1 = max(shape[4] for shape in shapes)
    if y1 >= height - TOLERANCE:
        return "N", (x0 + x1) / 2
    if y0 <= TOLERANCE:
        return "S", (x0 + x1) / 2
    if x1 >= width - TOLERANCE:
        return "E", (y0 + y1) / 2
    if x0 <= TOLERANCE:
        return "W", (y0 + y1) / 2
    return "inside", (x0 + x1) / 2


def index_text(indices):
    if indices == list(range(indices[0], indices[-1] + 1)):
        return f"[{indices[-1]}:{indices[0]}]" if len(indices) > 1 else f"[{indices[0]}]"
    return "[" + ",".join(str(index) for index in reversed(indices)) + "]"


def pin_groups(macro):
    groups = collections.OrderedDict()
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge, position = pin_edge(pin["shapes"], macro["size"])
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        group = groups.setdefault((base, edge), dict(base=base, edge=edge, direction=set(), layers=set(),
                                                     indices=[], positions=[]))
        group["direction"].add(pin["direction"].lower() or "-")
        group["layers"].update(shape[0] for shape in pin["shapes"])
        group["positions"].append(position)
        if index is not None:
            group["indices"].append(index)
        elif len(group["positions"]) > 1:
            raise TableError(f"{macro['name']}: pin {base} is given twice")
    rows = []
    for group in groups.values():
        name = group["base"]
        if group["indices"]:
            name += index_text(sorted(group["indices"]))
        rows.append(dict(group, name=name, low=min(group["positions"]), high=max(group["positions"]),
                         count=len(group["positions"])))
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["low"]))
    return rows

# ----------------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------------
# The abstract repeats the ends of each strap as short stubs, so a shape that
# lies inside another shape of the same layer is dropped before counting.
def straps(shapes):
    kept = []
    for shape in shapes:
        inside = any(other != shape and other[0] == shape[0] and other[1] <= shape[1] + TOLERANCE
                     and other[2] <= shape[2] + TOLERANCE and other[3] >= shape[3] - TOLERANCE
                     and other[4] >= shape[4] - TOLERANCE for other in shapes)
        if not inside and shape not in kept:
            kept.append(shape)
    return kept


def most_common(values):
    counts = collections.Counter(round(value, 2) for value in values)
    return counts.most_common(1)[0][0]


def supply_rows(macro):
    rows = []
    for pin in macro["pins"].values():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_key = collections.defaultdict(list)
        for layer, x0, y0, x1, y1 in straps(pin["shapes"]):
            vertical = (y1 - y0) >= (x1 - x0)
            by_key[(layer, vertical)].append((x0, y0, x1, y1))
        for (layer, vertical), boxes in sorted(by_key.items()):
            centres = sorted(((x0 + x1) / 2 if vertical else (y0 + y1) / 2) for x0, y0, x1, y1 in boxes)
            widths = [(x1 - x0) if vertical else (y1 - y0) for x0, y0, x1, y1 in boxes]
            gaps = [b - a for a, b in zip(centres, centres[1:])]
            rows.append(dict(net=pin["name"], layer=layer, direction="vertical" if vertical else "horizontal",
                             count=len(boxes), width=most_common(widths),
                             pitch=most_common(gaps) if gaps else None,
                             gap_low=min(gaps) if gaps else None, gap_high=max(gaps) if gaps else None,
                             first=centres[0], last=centres[-1], axis="x" if vertical else "y"))
    if not rows:
        raise TableError(f"{macro['name']}: no POWER or GROUND pin in the abstract")
    return rows


def obstruction_rows(macro):
    by_layer = collections.OrderedDict()
    for layer, x0, y0, x1, y1 in macro["obstructions"]:
        by_layer.setdefault(layer, []).append((x0, y0, x1, y1))
    return [dict(layer=layer, count=len(boxes), x0=min(b[0] for b in boxes), y0=min(b[1] for b in boxes),
                 x1=max(b[2] for b in boxes), y1=max(b[3] for b in boxes)) for layer, boxes in by_layer.items()]

# ----------------------------------------------------------------------------
# Clock latency
# ----------------------------------------------------------------------------
def read_clock_file(path):
    values = {}
    skewed = None
    with open(need_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("#"):
                match = re.search(r"(\d+) registers behind useful-skew buffers left out", text)
                if match:
                    skewed = int(match.group(1))
                continue
            match = re.fullmatch(r"(\w+)\s+([-+0-9.eE]+)", text)
            if not match or match.group(1) not in CLOCK_KEYS or match.group(1) in values:
                raise TableError(f"{path}:{number}: unparsed line: {text}")
            try:
                values[match.group(1)] = float(match.group(2))
            except ValueError:
                raise TableError(f"{path}:{number}: unparsed number: {text}")
    missing = [key for key in CLOCK_KEYS if key not in values]
    if missing:
        raise TableError(f"{path}: no {', '.join(missing)}")
    values["skewed"] = skewed
    return values


def liberty_group(text, start, path):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise TableError(f"{path}: group at offset {start} is not closed (truncated?)")


def read_clock_arcs(path, cell, pin="clk"):
    with open(need_file(path)) as handle:
        text = handle.read()
    unit = re.search(r"^\s*time_unit\s*:\s*\"?1(ns|ps)\"?\s*;", text, re.MULTILINE)
    if not unit:
        raise TableError(f"{path}: no time_unit of 1ns or 1ps")
    scale = 1.0 if unit.group(1) == "ns" else 1e-3
    if not re.search(r"^\s*cell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)", text, re.MULTILINE):
        raise TableError(f"{path}: no cell {cell}")
    found = re.search(r"\bpin\s*\(\s*\"?" + re.escape(pin) + r"\"?\s*\)\s*\{", text)
    if not found:
        raise TableError(f"{path}: no pin {pin}")
    body = liberty_group(text, found.end() - 1, path)
    arcs = {}
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        group = liberty_group(body, timing.end() - 1, path)
        kind = re.search(r"timing_type\s*:\s*\"?(\w+)\"?\s*;", group)
        if not kind or not kind.group(1).endswith("clock_tree_path"):
            continue
        edges = {}
        for edge in ("rise", "fall"):
            table = re.search(r"cell_" + edge + r"\s*\(\s*\w*\s*\)\s*\{\s*values\s*\(\s*\"([^\"]*)\"\s*\)\s*;", group)
            if not table:
                raise TableError(f"{path}: {kind.group(1)} of pin {pin} has no scalar cell_{edge}")
            try:
                edges[edge] = float(table.group(1)) * scale
            except ValueError:
                raise TableError(f"{path}: {kind.group(1)} of pin {pin}: unparsed cell_{edge} {table.group(1)}")
        arcs[kind.group(1)] = edges
    for kind in ("max_clock_tree_path", "min_clock_tree_path"):
        if kind not in arcs:
            raise TableError(f"{path}: pin {pin} has no {kind}")
    return arcs

# ----------------------------------------------------------------------------
# reStructuredText
# ----------------------------------------------------------------------------
def table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.wrap(text, width=100, break_long_words=False, break_on_hyphens=False) + [""]


def um(value):
    return f"{value:,.2f}"


def section(title):
    return ["", title, "-" * len(title), ""]


def pin_section(number, level, macro, run, lef):
    rows = [[f"``{row['name']}``", ", ".join(sorted(row["direction"])), EDGE_NAMES[row["edge"]],
             ", ".join(sorted(row["layers"])), str(row["count"]),
             um(row["low"]) if row["count"] == 1 else f"{um(row['low'])} to {um(row['high'])}"]
            for row in pin_groups(macro)]
    width, height = macro["size"]
    lines = section(f"{number} Signal pins of ``{level}``")
    lines += paragraph(f"The signal pins of ``{level}`` in the LEF abstract of run {run} (``{lef}``, "
                       f"{um(width)} x {um(height)} um) are listed below by edge. A position is the centre of "
                       "a pin along its edge in um from the lower left corner, x on the north and south edges "
                       "and y on the east and west edges, and a bus gives the range of its bits.")
    lines += table(["Pins", "Dir", "Edge", "Layers", "Bits", "Position, um"], rows)
    return lines


def supply_section(number, entries):
    lines = section(f"{number} Supply pins")
    runs = " and ".join(f"``{level}`` (run {run})" for level, _, run in entries)
    abstracts = "LEF abstracts" if len(entries) > 1 else "LEF abstract"
    lines += paragraph(f"The supply pins of {runs} in the {abstracts} are listed below. The pitch is the "
                       "most common distance between neighbouring straps of one net, and the range of "
                       "distances is given beside it.")
    rows = []
    for level, macro, _ in entries:
        for row in sorted(supply_rows(macro), key=lambda row: (row["net"], row["layer"])):
            pitch = "-" if row["pitch"] is None else um(row["pitch"])
            spread = "-" if row["gap_low"] is None else f"{um(row['gap_low'])} to {um(row['gap_high'])}"
            rows.append([f"``{level}``", row["net"], row["layer"], row["direction"], str(row["count"]),
                         um(row["width"]), pitch, spread,
                         f"{row['axis']} {um(row['first'])} to {um(row['last'])}"])
    lines += table(["Level", "Net", "Layer", "Direction", "Straps", "Width, um", "Pitch, um", "Distances, um",
                    "Centres, um"], rows)

    lines += [""] + paragraph(f"The obstructions in the {abstracts} of {runs} are listed below by layer, "
                              "each as the bounding box of its rectangles.")
    rows = []
    for level, macro, _ in entries:
        for row in obstruction_rows(macro):
            rows.append([f"``{level}``", row["layer"], str(row["count"]),
                         f"({um(row['x0'])}, {um(row['y0'])}) to ({um(row['x1'])}, {um(row['y1'])})"])
    if not rows:
        rows.append(["none", "-", "-", "-"])
    lines += table(["Level", "Layer", "Rectangles", "Bounding box, um"], rows)
    return lines


def clock_section(number, run, clock_path, clock, arcs):
    lines = section(f"{number} Clock latency of ``fit_partition``")
    lines += paragraph(f"The clock latencies of pin ``clk`` carried by the timing views of run {run} are "
                       "listed below in ns.")
    rows = []
    for corner, path, view in arcs:
        for kind in ("max_clock_tree_path", "min_clock_tree_path"):
            rows.append([corner, f"``{kind}``", f"{view[kind]['rise']:.3f}", f"{view[kind]['fall']:.3f}",
                         f"``{path}``"])
    lines += table(["Corner", "Arc", "Rise", "Fall", "View"], rows)

    skewed = "" if clock["skewed"] is None else \
        f", with the {clock['skewed']:,} registers behind useful-skew buffers left out"
    lines += [""] + paragraph(f"The register clock latency of run {run} at the slow corner (``{clock_path}``) "
                              f"counts {int(clock['registers']):,} registers{skewed}, as listed below.")
    lines += table(["Figure", "Latency, ns"],
                   [["least", f"{clock['latency_min_ns']:.3f}"],
                    ["greatest", f"{clock['latency_max_ns']:.3f}"],
                    ["mean", f"{clock['latency_mean_ns']:.3f}"]])
    return lines


def scan_section(number, entries):
    lines = section(f"{number} Scan chains")
    for level, rows, run, sources in entries:
        total = sum(row["flops"] for row in rows)
        lines += paragraph(f"The scan chains of ``{level}`` in {run} are listed below, {len(rows)} chains of "
                           f"{total:,} flip-flops in all (from {' and '.join(f'``{s}``' for s in sources)}).")
        lines += table(["Chain", "Flops", "In", "Out", "Clock", "Through"],
                       [[str(row["chain"]), f"{row['flops']:,}", f"``{row['scan_in']}``",
                         f"``{row['scan_out']}``", f"``{row['clock']}``", row["through"]] for row in rows])
        lines.append("")
    return lines[:-1]

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Writes the generated tables of the integration datasheet.")
    parser.add_argument("--part-lef", default=f"{PART_DIR}/views/fit_partition.lef")
    parser.add_argument("--part-clock", default=f"{PART_DIR}/views/fit_partition_clock.txt")
    parser.add_argument("--part-slow-lib", default=f"{PART_DIR}/views/fit_partition_slow.lib")
    parser.add_argument("--part-fast-lib", default=f"{PART_DIR}/views/fit_partition_fast.lib")
    parser.add_argument("--part-scan", default=f"{PART_DIR}/reports/scan_chains.txt")
    parser.add_argument("--top-lef", default=f"{TOP_DIR}/views/flim_fitter.lef")
    parser.add_argument("--top-scan", default=f"{TOP_DIR}/reports/scan_chains.txt")
    parser.add_argument("--part-run", required=True, help="run name of the partition's files, e.g. f15")
    parser.add_argument("--top-run", help="run name of the top's files, e.g. T9")
    parser.add_argument("--without-top", action="store_true",
                        help="leave the top's tables out, and say so in the file")
    parser.add_argument("--out", default="doc/handoff_tables.rst")
    args = parser.parse_args()

    try:
        if not args.without_top and not args.top_run:
            raise TableError("--top-run is required unless --without-top is given")
        part_macro = read_lef(args.part_lef, "fit_partition")
        clock = read_clock_file(args.part_clock)
        arcs = [(corner, path, read_clock_arcs(path, "fit_partition"))
                for corner, path in (("slow", args.part_slow_lib), ("fast", args.part_fast_lib))]
        part_chains = level_chains("fit_partition", need_file(args.part_scan), None)
        sources = [args.part_lef, args.part_clock, args.part_slow_lib, args.part_fast_lib, args.part_scan]
        if args.without_top:
            top_macro = top_chains = None
        else:
            top_macro = read_lef(args.top_lef, "flim_fitter")
            top_chains = level_chains("flim_fitter", args.part_scan, need_file(args.top_scan))
            sources += [args.top_lef, args.top_scan]

        lines = [".. Generated by scripts/handoff_tables.py from"]
        lines += [f"   {source}" for source in sources]
        lines += ["   Do not edit."]
        lines += pin_section("2.1", "fit_partition", part_macro, args.part_run, args.part_lef)
        if top_macro:
            lines += pin_section("2.2", "flim_fitter", top_macro, args.top_run, args.top_lef)
        else:
            lines += section("2.2 Signal pins of ``flim_fitter``")
            lines += paragraph("This table was left out, because the tables were generated without the "
                               "top's abstract (``--without-top``).")[:-1]
        supplies = [("fit_partition", part_macro, args.part_run)]
        if top_macro:
            supplies.append(("flim_fitter", top_macro, args.top_run))
        lines += supply_section("2.3", supplies)
        lines += clock_section("2.4", args.part_run, args.part_clock, clock, arcs)
        scans = [("fit_partition", part_chains, f"run {args.part_run}", [args.part_scan])]
        if top_chains:
            scans.append(("flim_fitter", top_chains, f"run {args.top_run}, with the partitions' chains of run "
                          f"{args.part_run},",
                          [args.top_scan, args.part_scan]))
        lines += scan_section("2.5", scans)
    except (HandoffError, OSError) as error:
        print(f"handoff_tables: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_tables: {args.out} from runs {args.part_run}"
          + ("" if args.without_top else f" and {args.top_run}")
          + (", without the top's tables" if args.without_top else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
