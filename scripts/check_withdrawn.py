#!/usr/bin/env python3
# ==============================================================================
# check_withdrawn.py : withdrawn macro in netlists, views and GDS
# ==============================================================================
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402
import check_targets as targets  # noqa: E402

ROOT = targets.ROOT
WITHDRAWN = targets.WITHDRAWN_MACRO
SRAM = targets.SRAM
KLAYOUT_TIMEOUT = 900


# ------------------------------------------------------------------------------
# Inputs of the flow
# ------------------------------------------------------------------------------
# The views that flow/common.tcl loads must exist. Every other LEF and Liberty
# file of the kit copy is read as well, since a script can name any of them.
def corner_views():
    text = (ROOT / "flow/common.tcl").read_text()
    cells = dict(re.findall(r"^set corner_cells\((\w+)\)\s+(\S+)", text, re.M))
    sram = dict(re.findall(r"^set corner_sram\((\w+)\)\s+(\S+)", text, re.M))
    if not cells or cells.keys() != sram.keys():
        raise RuntimeError("flow/common.tcl gives no corner_cells and corner_sram of the same corners")
    return cells, sram


def kit_views(kit):
    cells, sram = corner_views()
    lefs = [kit / "ihp-sg13g2/lef/sg13g2_tech.lef", kit / "ihp-sg13g2/lef/sg13g2_stdcell.lef",
            kit / f"sg13g2_sram/lef/{SRAM}.lef"]
    libs = [kit / f"ihp-sg13g2/lib/{cells[corner]}" for corner in sorted(cells)]
    libs += [kit / f"sg13g2_sram/lib/{SRAM}_{sram[corner]}.lib" for corner in sorted(sram)]
    return lefs, libs


def partition_views(part_dir):
    cells, _ = corner_views()
    views = part_dir / "views"
    return [views / "fit_partition.lef"], [views / f"fit_partition_{corner}.lib" for corner in sorted(cells)]


# ------------------------------------------------------------------------------
# LEF and Liberty
# ------------------------------------------------------------------------------
def lef_names(path):
    text = path.read_text(errors="replace")
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    layers = re.findall(r"^\s*LAYER\s+\S+\s*$", text, re.M)
    return macros, len(layers)


def liberty_names(path):
    text = path.read_text(errors="replace")
    cells = [name.strip('"') for name in re.findall(r"^\s*cell\s*\(\s*(\"[^\"]*\"|[^)\s]+)\s*\)", text, re.M)]
    return cells, bool(re.search(r"^\s*library\s*\(", text, re.M))


def check_views(report, name, kind, required, folders):
    problems = [f"input readable: {path} is missing" for path in required if not path.is_file()]
    pattern = "*.lef" if kind == "LEF" else "*.lib"
    files = sorted({path for path in required if path.is_file()}
                   | {path for folder in folders if folder.is_dir() for path in folder.rglob(pattern)})
    for folder in folders:
        if not folder.is_dir():
            problems.append(f"input readable: {folder} is missing")

    declared = 0
    for path in files:
        if kind == "LEF":
            names, layers = lef_names(path)
            readable = bool(names) or layers > 0
        else:
            names, has_library = liberty_names(path)
            readable = has_library and bool(names)
        if not readable:
            problems.append(f"input readable: {path} declares no {'macro or layer' if kind == 'LEF' else 'cell'}")
        declared += len(names)
        if any(declared_name.startswith(WITHDRAWN) for declared_name in names):
            problems.append(f"{path} declares {WITHDRAWN}")
    if not files:
        problems.append(f"input readable: no {kind} file found")
    report.check(f"withdrawn macro in {kind}, {name}", problems,
                 f"none among {declared:,} {'macros' if kind == 'LEF' else 'cells'} of {len(files)} files")


# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# An empty layer map skips every shape, so only the cell tree is read.
CELL_LIST = r"""
import os
try:
    import klayout.db as db
except ImportError:
    import pya as db

options = db.LoadLayoutOptions()
options.layer_map = db.LayerMap()
options.create_other_layers = False
layout = db.Layout()
layout.read(os.environ["WITHDRAWN_GDS"], options)
for cell in layout.each_cell():
    print("CELL", "top" if cell.is_top() else "child", cell.name)
print("END")
"""


def klayout_command(script):
    python = os.environ.get("PYTHON_EXE", "")
    if python and shutil.which(python):
        return [python, str(script)]
    if shutil.which("klayout"):
        return ["klayout", "-b", "-r", str(script)]
    return None


def gds_cells(path, scratch):
    script = Path(scratch) / "cells.py"
    script.write_text(CELL_LIST)
    command = klayout_command(script)
    if command is None:
        raise RuntimeError("neither $PYTHON_EXE with klayout.db nor klayout is installed")
    result = subprocess.run(command, env={**os.environ, "WITHDRAWN_GDS": str(path.resolve())},
                            capture_output=True, text=True, timeout=KLAYOUT_TIMEOUT)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "END" not in lines:
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        raise RuntimeError(f"KLayout stopped (exit {result.returncode}): {' | '.join(tail)}")
    return [line.split()[1:] for line in lines if line.startswith("CELL ")]


def check_gds(report, path, scratch):
    name = f"withdrawn macro in GDS {path}"
    if not path.is_file():
        report.check(name, [f"input readable: {path} is missing"])
        return
    try:
        cells = gds_cells(path, scratch)
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        report.check(name, [f"input readable: {error}"])
        return
    if not cells:
        report.check(name, [f"input readable: {path} holds no cell"])
        return
    found = [cell for _, cell in cells if cell.startswith(WITHDRAWN)]
    tops = [cell for kind, cell in cells if kind == "top"]
    problems = [f"cell {cell}" for cell in found]
    holds_sram = "with" if any(cell == SRAM for _, cell in cells) else "without"
    report.check(name, problems, f"none among {len(cells)} cells under {', '.join(tops)}, {holds_sram} {SRAM}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(
        description=f"Look for {WITHDRAWN} in the netlists, LEF, Liberty and GDS of both levels.")
    parser.add_argument("--part-dir", type=Path, default=ROOT / os.environ.get("PART_DIR", "build/fit_partition"))
    parser.add_argument("--top-dir", type=Path, default=ROOT / os.environ.get("TOP_DIR", "build/flim_fitter"))
    parser.add_argument("--kit", type=Path, default=ROOT / os.environ.get("KIT", "build/kit"))
    parser.add_argument("--netlist", type=Path, action="append", default=[], help="one more netlist")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="one more LEF file")
    parser.add_argument("--liberty", type=Path, action="append", default=[], help="one more Liberty file")
    parser.add_argument("--gds", type=Path, action="append", default=[], help="one more GDS, or GDS text")
    parser.add_argument("--given-only", action="store_true", help="check the files given by option and not the builds")
    arguments = parser.parse_args()

    # Paths are taken from the caller's folder and read from the repository.
    def rooted(path):
        return Path(os.path.relpath(os.path.abspath(path), ROOT))

    for key in ("part_dir", "top_dir", "kit"):
        setattr(arguments, key, rooted(getattr(arguments, key)))
    for key in ("netlist", "lef", "liberty", "gds"):
        setattr(arguments, key, [rooted(path) for path in getattr(arguments, key)])
    os.chdir(ROOT)

    report = floorplan.Report()
    part, top = arguments.part_dir, arguments.top_dir
    netlists = [] if arguments.given_only else [part / "1_synth.v", part / "6_final.v", top / "1_synth.v",
                                                top / "6_final.v"]
    layouts = [] if arguments.given_only else [part / "6_final.gds", top / "6_final.gds"]
    try:
        # Netlists
        for netlist in netlists + arguments.netlist:
            targets.check_netlist_withdrawn(report, netlist)

        # Views
        if not arguments.given_only:
            kit_lefs, kit_libs = kit_views(arguments.kit)
            view_lefs, view_libs = partition_views(part)
            check_views(report, f"kit {arguments.kit}", "LEF", kit_lefs, [arguments.kit])
            check_views(report, f"kit {arguments.kit}", "Liberty", kit_libs, [arguments.kit])
            check_views(report, f"partition views {part / 'views'}", "LEF", view_lefs, [part / "views"])
            check_views(report, f"partition views {part / 'views'}", "Liberty", view_libs, [part / "views"])
        for path in arguments.lef:
            check_views(report, str(path), "LEF", [path], [])
        for path in arguments.liberty:
            check_views(report, str(path), "Liberty", [path], [])

        # Layouts
        with tempfile.TemporaryDirectory() as scratch:
            for path in layouts + arguments.gds:
                check_gds(report, path, scratch)
    except Exception as error:
        report.check("input readable", [f"{type(error).__name__}: {error}"])

    print(f"withdrawn: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
