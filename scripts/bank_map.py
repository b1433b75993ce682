#!/usr/bin/env python3
# ==============================================================================
# bank_map.py : bank and reorder macro map from the final layouts
# ==============================================================================
import argparse
import os
import re
import subprocess
import sys
import tempfile
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
PARTITION = "fit_partition"
COPIES = [f"u_part{index}" for index in range(4)]
BANK = [(side, half, f"u_bank_ctrl.u_bank_s{side}_h{half}.u_macro") for side in range(2) for half in range(2)]
REORDER = [("even", "u_reorder_buf.u_rob_even.u_macro"), ("odd", "u_reorder_buf.u_rob_odd.u_macro")]
OPENROAD_TIMEOUT = 1800


# ------------------------------------------------------------------------------
# Sizes from the RTL
# ------------------------------------------------------------------------------
def package_sizes():
    text = (ROOT / "rtl/flim_pkg.sv").read_text()
    sizes = {name: int(value) for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}
    lanes = re.search(r"`define\s+FLIM_LANES\s+(\d+)", text)
    missing = [name for name in ("RECORDS", "WORDS", "BINS", "TAG_BITS") if name not in sizes]
    if missing or not lanes:
        raise RuntimeError(f"rtl/flim_pkg.sv gives no {', '.join(missing) or 'FLIM_LANES'}")
    sizes["LANES"] = int(lanes.group(1))
    return sizes


# ------------------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------------------
MACRO_QUERY = r"""
read_db $::env(MAP_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
puts "DBU [$block getDbUnitsPerMicron]"
puts "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts "INST [$inst getName] [$master getName] [$inst getOrient] [$inst getOrigin]\
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getPlacementStatus]"
  if {[lsearch -exact $masters [$master getName]] >= 0} {
    continue
  }
  lappend masters [$master getName]
  set low ""
  set high ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set low  [expr {$low eq "" ? [$shape yMin] : min($low, [$shape yMin])}]
        set high [expr {$high eq "" ? [$shape yMax] : max($high, [$shape yMax])}]
      }
    }
  }
  puts "MASTER [$master getName] [$master getWidth] [$master getHeight] $low $high"
}
puts "END"
"""


def read_database(path, scratch):
    if not path.is_file():
        raise RuntimeError(f"{path} is missing")
    script = Path(scratch) / "macros.tcl"
    script.write_text(MACRO_QUERY)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], cwd=ROOT,
                            env={**os.environ, "MAP_DB": str(path.resolve())}, capture_output=True, text=True,
                            timeout=OPENROAD_TIMEOUT)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "END" not in lines:
        tail = (result.stdout + result.stderr).strip().splitlines()[-4:]
        raise RuntimeError(f"OpenROAD stopped on {path} (exit {result.returncode}): {' | '.join(tail)}")

    layout = {"instances": {}, "masters": {}}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "DBU":
            layout["dbu"] = int(words[1])
        elif words[0] == "DIE":
            layout["die"] = [int(value) for value in words[1:5]]
        elif words[0] == "INST":
            layout["instances"][words[1]] = {
                "master": words[2], "orient": words[3], "origin": (int(words[4]), int(words[5])),
                "box": [int(value) for value in words[6:10]], "status": words[10]}
        elif words[0] == "MASTER":
            pins = (int(words[4]), int(words[5])) if len(words) == 6 else None
            layout["masters"][words[1]] = {"size": (int(words[2]), int(words[3])), "pins": pins}
    if "dbu" not in layout or "die" not in layout:
        raise RuntimeError(f"{path} gave no die area")
    return layout


def require(layout, path, names, master):
    for name in names:
        instance = layout["instances"].get(name)
        if instance is None:
            raise RuntimeError(f"{path} has no instance {name}")
        if instance["master"] != master:
            raise RuntimeError(f"{name} in {path} is a {instance['master']}, not a {master}")
        if instance["status"] not in ("PLACED", "FIRM", "FIXED", "COVER"):
            raise RuntimeError(f"{name} in {path} is not placed ({instance['status']})")


# ------------------------------------------------------------------------------
# Orientation
# ------------------------------------------------------------------------------
# Each orientation maps master coordinates about the origin, as in DEF.
ORIENTATIONS = {
    "R0": ((1, 0), (0, 1)), "R90": ((0, -1), (1, 0)), "R180": ((-1, 0), (0, -1)), "R270": ((0, 1), (-1, 0)),
    "MY": ((-1, 0), (0, 1)), "MX": ((1, 0), (0, -1)), "MXR90": ((0, -1), (-1, 0)), "MYR90": ((0, 1), (1, 0)),
}


def compose(outer, inner):
    a, b = ORIENTATIONS[outer], ORIENTATIONS[inner]
    product = tuple(tuple(sum(a[row][k] * b[k][column] for k in range(2)) for column in range(2)) for row in range(2))
    return next(name for name, matrix in ORIENTATIONS.items() if matrix == product)


def apply(orient, point):
    matrix = ORIENTATIONS[orient]
    return (matrix[0][0] * point[0] + matrix[0][1] * point[1], matrix[1][0] * point[0] + matrix[1][1] * point[1])


def place(copy, partition_die, box):
    # A partition point p lands at origin + M (p - die corner) in the top.
    corners = []
    for x, y in ((box[0], box[1]), (box[2], box[3])):
        dx, dy = apply(copy["orient"], (x - partition_die[0], y - partition_die[1]))
        corners.append((copy["origin"][0] + dx, copy["origin"][1] + dy))
    return [min(c[0] for c in corners), min(c[1] for c in corners),
            max(c[0] for c in corners), max(c[1] for c in corners)]


def pin_edge(master, orient):
    # Edge of the master that holds its signal pins, turned with the instance.
    if master["pins"] is None:
        return "none"
    low, high = master["pins"]
    height = master["size"][1]
    if high <= height / 2:
        facing = (0, -1)
    elif low >= height / 2:
        facing = (0, 1)
    else:
        return "both"
    x, y = apply(orient, facing)
    return {(0, -1): "south", (0, 1): "north", (-1, 0): "west", (1, 0): "east"}[(x, y)]


# ------------------------------------------------------------------------------
# Latency logs
# ------------------------------------------------------------------------------
LATENCY_KEYS = ("run", "source", "input", "lanes", "reads", "data_bits", "latency", "limit", "verdict")


def read_latency(paths):
    entries = []
    for path in paths:
        if not path.is_file():
            raise RuntimeError(f"{path} is missing")
        found = 0
        for line in path.read_text().splitlines():
            if not line.startswith("READ_LATENCY "):
                continue
            fields = dict(word.split("=", 1) for word in line.split()[1:] if "=" in word)
            missing = [key for key in LATENCY_KEYS if key not in fields]
            if missing:
                raise RuntimeError(f"{path}: no {', '.join(missing)} in '{line}'")
            entries.append(fields)
            found += 1
        if not found:
            raise RuntimeError(f"{path} holds no READ_LATENCY line")
    sources = {entry["source"] for entry in entries}
    if not {"rtl", "netlist"} <= sources:
        raise RuntimeError(f"the latency logs hold no {' and no '.join(sorted({'rtl', 'netlist'} - sources))} run")
    return entries


# ------------------------------------------------------------------------------
# Document
# ------------------------------------------------------------------------------
def table(headers, rows):
    columns = list(zip(*([headers] + rows)))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def um(value, dbu):
    return f"{value / dbu:,.2f}"


def corner(box, dbu, which):
    x, y = (box[0], box[1]) if which == "low" else (box[2], box[3])
    return f"{um(x, dbu)}, {um(y, dbu)}"


def write_document(arguments, sizes, part, top, latency):
    records, words = sizes["RECORDS"], sizes["WORDS"]
    half_records = records // 2
    last_address = half_records * words - 1
    address_digits = len(f"{last_address:x}")
    part_dbu, top_dbu = part["dbu"], top["dbu"]
    part_run, top_run = arguments.partition_run, arguments.top_run
    sram = top["masters"][SRAM]
    sram_size = f"{um(sram['size'][0], top_dbu)} x {um(sram['size'][1], top_dbu)} um"
    rtl_runs = sorted({entry["run"] for entry in latency if entry["source"] == "rtl"})
    netlist_runs = sorted({entry["run"] for entry in latency if entry["source"] == "netlist"})

    def records_of(half):
        return f"{half * half_records} to {half * half_records + half_records - 1}"

    def reader(half, lanes):
        return "0" if lanes == 1 else str(half)

    address_range = f"0x{0:0{address_digits}x} to 0x{last_address:0{address_digits}x}"
    out = []
    emit = out.append

    def say(text):
        emit(textwrap.fill(text, width=78, break_long_words=False, break_on_hyphens=False))

    emit(".. " + "=" * 75)
    emit(".. bank_map.rst : bank and reorder macro map, generated")
    emit(".. " + "=" * 75)
    emit("")
    emit("=" * 43)
    emit("FLIM Lifetime Fitter: Bank and Macro Map")
    emit("=" * 43)
    emit("")
    measured = [f"the RTL of commit {run}" for run in rtl_runs] + [f"the netlist of run {run}" for run in netlist_runs]
    say(f"The tables of this document are generated by ``scripts/bank_map.py`` from the final databases "
         f"of partition run {part_run} (``{arguments.partition_db}``) and top run {top_run} "
         f"(``{arguments.top_db}``) and from the read latency logs of {' and '.join(measured)}, "
         f"so they are changed by running the script again and never by hand.")
    emit("")

    # Design
    emit(heading("1 Design", "="))
    emit("")
    say(f"Every partition copy (``{COPIES[0]}`` to ``{COPIES[-1]}``) holds a ping-pong histogram bank of four "
         f"single-port SRAMs of 512 x 64 bits (``{SRAM}``, {sram_size}). The bank has two sides, and each side "
         f"holds {records} pixel records of {words} words in two macros, called halves. The dispatcher at the top "
         f"fills one free side of one partition at a time, record 0 first, so record r of a side holds the r-th "
         f"pixel written into it since the side was last freed. A closed side is read by the lanes while the "
         f"other side fills. The top holds two more macros of the same type in the reorder buffer. The RTL "
         f"sets LANES = {sizes['LANES']} unless the build defines another value.")
    emit("")

    # Bank contents
    emit(heading("2 Bank contents", "="))
    emit("")
    emit(heading("2.1 Macros", "-"))
    emit("")
    say(f"Record r, word w of side s is stored at address {{r[4:0], w}} of the macro of side s and half r[5], "
         f"so record r starts at address {words} x (r mod {half_records}). With one lane, the lane reads both "
         f"halves of the active side in turn. With two lanes, lane h is given records "
         f"{half_records} x h to {half_records} x h + {half_records - 1} and reads half h only. The macros of "
         f"every partition copy are listed in the following table.")
    emit("")
    rows = []
    for copy in COPIES:
        for side, half, name in BANK:
            rows.append([f"``{copy}/{name}``", str(side), str(half), records_of(half), address_range,
                         reader(half, 1), reader(half, 2)])
    emit(table(["Instance", "Side", "Half", "Records", "Addresses", "Lane, LANES = 1", "Lane, LANES = 2"], rows))
    emit("")

    emit(heading("2.2 Record layout", "-"))
    emit("")
    say(f"Each record holds a header word and {words - 1} bin words, with the lowest bin of a word in its low "
         f"half-word. The words of a record are laid out as follows.")
    emit("")
    rows = [["0", f"{words} x (r mod {half_records})", "pixel index", "IRF shift", "background", "sequence tag"]]
    for word in range(1, words):
        bins = [str(4 * (word - 1) + k) for k in range(4)]
        rows.append([str(word), f"{words} x (r mod {half_records}) + {word}"] + [f"bin {b}" for b in bins])
    emit(table(["Word", "Address", "Bits [15:0]", "Bits [31:16]", "Bits [47:32]", "Bits [63:48]"], rows))
    emit("")
    say("The header word holds the pixel's first two receive beats and its sequence tag, as given in the "
         "following table.")
    emit("")
    emit(table(["Bits", "Field", "Source"], [
        ["[15:0]", "pixel index", "beat 0, bits [15:0]"],
        ["[20:16]", "IRF shift in bins", "beat 0, bits [20:16]"],
        ["[31:21]", "ignored bits and packet type 0", "beat 0, bits [31:21]"],
        ["[47:32]", "background, U12.4 counts per bin", "beat 1, bits [15:0]"],
        [f"[{47 + sizes['TAG_BITS']}:48]", "sequence tag", "dispatcher"],
        [f"[63:{48 + sizes['TAG_BITS']}]", "zero", "dispatcher"],
    ]))
    emit("")

    # Placement
    emit(heading("3 Placement", "="))
    emit("")
    say(f"Coordinates are in um. The partition's are taken from its own database, run {part_run}, with the "
         f"die corner at ({um(part['die'][0], part_dbu)}, {um(part['die'][1], part_dbu)}). The die's are the "
         f"partition's carried through the placement of each copy in the top database, run {top_run}. The pin "
         f"edge is the edge of the macro or copy that carries its signal pins, after the orientation.")
    emit("")
    emit(heading("3.1 In the partition", "-"))
    emit("")
    say(f"The four macros are placed in the partition of run {part_run} as follows.")
    emit("")
    rows = []
    for side, half, name in BANK:
        instance = part["instances"][name]
        rows.append([f"``{name}``", str(side), str(half), instance["orient"],
                     corner(instance["box"], part_dbu, "low"), corner(instance["box"], part_dbu, "high"),
                     pin_edge(part["masters"][SRAM], instance["orient"])])
    emit(table(["Instance", "Side", "Half", "Orientation", "Lower left", "Upper right", "Pin edge"], rows))
    emit("")

    emit(heading("3.2 In the die", "-"))
    emit("")
    say(f"The partition copies are placed in the top of run {top_run} as follows.")
    emit("")
    rows = []
    for copy in COPIES:
        instance = top["instances"][copy]
        rows.append([f"``{copy}``", instance["orient"], corner(instance["box"], top_dbu, "low"),
                     corner(instance["box"], top_dbu, "high"), pin_edge(top["masters"][PARTITION], instance["orient"])])
    emit(table(["Copy", "Orientation", "Lower left", "Upper right", "Pin edge"], rows))
    emit("")
    say("Each bank macro then lands in the die as given in the following table.")
    emit("")
    rows = []
    for copy in COPIES:
        placement = top["instances"][copy]
        for side, half, name in BANK:
            instance = part["instances"][name]
            orient = compose(placement["orient"], instance["orient"])
            box = place(placement, part["die"], instance["box"])
            rows.append([f"``{copy}/{name}``", str(side), str(half), orient, corner(box, top_dbu, "low"),
                         corner(box, top_dbu, "high"), pin_edge(part["masters"][SRAM], orient)])
    emit(table(["Instance", "Side", "Half", "Orientation", "Lower left", "Upper right", "Pin edge"], rows))
    emit("")

    # Reorder buffer
    emit(heading("4 Reorder buffer", "="))
    emit("")
    slots = 2 ** sizes["TAG_BITS"]
    say(f"The reorder buffer holds one 64-bit result word for each of the {slots:,} sequence tags, pixel "
         f"results and register read results alike, in the layout of the interface specification, section 5.1. "
         f"Tag t is stored at address t[{sizes['TAG_BITS'] - 1}:1] of the even macro when t[0] is 0 and of the "
         f"odd macro otherwise, so a write and a read in one cycle both proceed when their tags differ in bit 0. "
         f"The two macros are listed in the following table.")
    emit("")
    rows = []
    for parity, name in REORDER:
        instance = top["instances"][name]
        rows.append([f"``{name}``", f"{parity} tags", f"0x000 to 0x{slots // 2 - 1:03x}", instance["orient"],
                     corner(instance["box"], top_dbu, "low"), corner(instance["box"], top_dbu, "high"),
                     pin_edge(top["masters"][SRAM], instance["orient"])])
    emit(table(["Instance", "Contents", "Addresses", "Orientation", "Lower left", "Upper right", "Pin edge"], rows))
    emit("")

    # Latency
    emit(heading("5 Bank read latency", "="))
    emit("")
    say("A bank read passes the registers below. Cycle 0 is the cycle in which the lane's request is on "
         "``rd_*``, and the latency is counted from the load of the address register at its end to the load "
         "of the lane's operand register at the end of cycle 4.")
    emit("")
    emit(table(["Cycle", "Held", "Loaded at the end of the cycle"], [
        ["0", "request on ``rd_*``", "address register, on the side's gated clock"],
        ["1", "address register", "macro, which starts the access"],
        ["2", "macro output ``A_DOUT``", "data-out register at the macro's pins"],
        ["3", "data-out register", "half and side select register"],
        ["4", "select register (``rd_data``)", "lane's operand register, after the bin select"],
    ]))
    emit("")
    say(f"The latency is measured by ``tests/unit/run_read_latency.sh`` on the RTL and on the final partition "
         f"netlist, with {2 * records} pixels that fill both sides and an iteration limit of one pass. A run "
         f"passes when every timed read returns within the limit, the address register holds the request in "
         f"cycle 1 and every macro is read. A read is timed only when its word differs from the word on the read "
         f"bus and from every word requested in the seven cycles before it. In a netlist, a data bit is compared only where a flop or net "
         f"still carries the select register's RTL name, and the table gives the bits compared. The runs "
         f"measured the following.")
    emit("")
    rows = []
    for entry in sorted(latency, key=lambda item: (item["source"] != "rtl", item["run"], item["lanes"])):
        source = "RTL" if entry["source"] == "rtl" else f"netlist ``{entry['input']}``"
        rows.append([entry["run"], source, entry["lanes"], f"{int(entry['reads']):,}", entry["data_bits"],
                     entry["latency"], entry["limit"], entry["verdict"]])
    emit(table(["Run", "Source", "LANES", "Reads timed", "Data bits", "Cycles", "Limit", "Verdict"], rows))
    emit("")

    # Regeneration
    emit(heading("6 Regeneration", "="))
    emit("")
    say("The tables are written again after new runs with the commands below, naming the runs that built "
         "the databases.")
    emit("")
    emit("::")
    emit("")
    emit("    tests/unit/run_read_latency.sh rtl --lanes 1")
    emit("    tests/unit/run_read_latency.sh rtl --lanes 2")
    emit(f"    tests/unit/run_read_latency.sh netlist --run {part_run} {arguments.partition_db.with_suffix('.v')}")
    emit(f"    scripts/bank_map.py --partition-db {arguments.partition_db} --partition-run {part_run} \\")
    emit(f"        --top-db {arguments.top_db} --top-run {top_run} \\")
    logs = [f"--latency-log {path}" for path in arguments.latency_log]
    for index, option in enumerate(logs):
        emit(f"        {option}" + (" \\" if index < len(logs) - 1 else ""))
    emit("")
    return "\n".join(out)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Write doc/bank_map.rst from the final databases and latency logs.")
    parser.add_argument("--partition-db", type=Path, required=True, help="final partition database")
    parser.add_argument("--partition-run", required=True, help="name of the partition run, such as f12")
    parser.add_argument("--top-db", type=Path, required=True, help="final top database")
    parser.add_argument("--top-run", required=True, help="name of the top run, such as T7")
    parser.add_argument("--latency-log", type=Path, action="append", required=True,
                        help="log of tests/unit/run_read_latency.sh, once for each run")
    parser.add_argument("--out", type=Path, default=ROOT / "doc/bank_map.rst")
    arguments = parser.parse_args()

    try:
        sizes = package_sizes()
        latency = read_latency(arguments.latency_log)
        with tempfile.TemporaryDirectory() as scratch:
            part = read_database(arguments.partition_db, scratch)
            top = read_database(arguments.top_db, scratch)
        require(part, arguments.partition_db, [name for _, _, name in BANK], SRAM)
        require(top, arguments.top_db, COPIES, PARTITION)
        require(top, arguments.top_db, [name for _, name in REORDER], SRAM)

        # The top must hold the abstract of this partition run.
        die = part["die"]
        outline = (die[2] - die[0], die[3] - die[1])
        abstract = top["masters"][PARTITION]["size"]
        if part["dbu"] != top["dbu"] or outline != abstract:
            raise RuntimeError(f"the partition of {arguments.partition_db} is {outline[0]} x {outline[1]} units, "
                               f"but the top places an abstract of {abstract[0]} x {abstract[1]}, "
                               f"so the databases are of different runs")
        document = write_document(arguments, sizes, part, top, latency)
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        print(f"bank_map: {error}", file=sys.stderr)
        return 1

    arguments.out.write_text(document)
    print(f"bank_map: wrote {arguments.out}")
    failed = [entry["run"] for entry in latency if entry["verdict"] != "PASS"]
    if failed:
        print(f"bank_map: read latency not passed in {', '.join(failed)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
