#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : hand-off views, scan descriptions and manifest
# ============================================================================
import argparse
import csv
import datetime
import hashlib
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

LEVELS  = ["fit_partition", "flim_fitter"]
CORNERS = ["slow", "typ", "fast"]
MODES   = ["func", "shift"]

# Chains 0 to 7 of the top run through the partitions, two each, in the
# order of their scan_in bits (flim_fitter.sv and flow/top/place.tcl).
PARTITIONS  = 4
PART_CHAINS = 2

CHAIN_LINE = re.compile(r"^(scan_in\[(\d+)\])\s+(\S+)\s+(scan_out\[(\d+)\])\s+(\d+) flops\s+first (\S+)\s+last (\S+)$")

# Each text view must name its design near its start, and an SDC must
# create a clock.
HEADER_NAME = {
    ".lef":  r"^MACRO\s+{name}\s*$",
    ".lib":  r"^\s*cell\s*\(\s*\"?{name}\"?\s*\)",
    ".v":    r"^\s*module\s+{name}\b",
    ".spef": r"^\*DESIGN\s+\"{name}\"",
    ".def":  r"^DESIGN\s+{name}\s*;",
    ".sdc":  r"create_clock",
}


class HandoffError(Exception):
    pass


# ----------------------------------------------------------------------------
# Views of a level
# ----------------------------------------------------------------------------
def level_views(level, build_dir, sdc_dir):
    views = [
        (f"{level}.gds", f"{build_dir}/6_final.gds", "GDS"),
        (f"{level}.def", f"{build_dir}/6_final.def", "DEF"),
        (f"{level}.v", f"{build_dir}/6_final.v", "netlist without supply pins"),
        (f"{level}_pg.v", f"{build_dir}/6_final_pg.v", "netlist with supply pins"),
        (f"{level}.lef", f"{build_dir}/views/{level}.lef", "LEF abstract"),
    ]
    for corner in CORNERS:
        views.append((f"{level}_{corner}.lib", f"{build_dir}/views/{level}_{corner}.lib", f"Liberty, {corner}"))
    if level == "fit_partition":
        views.append((f"{level}_clock.txt", f"{build_dir}/views/{level}_clock.txt",
                      "register clock latency, slow corner"))
    views.append((f"{level}_slow.spef", f"{build_dir}/6_final_slow.spef", "SPEF, slow (capacitance x 1.12)"))
    views.append((f"{level}_typ.spef", f"{build_dir}/6_final.spef", "SPEF, typ (nominal extraction)"))
    views.append((f"{level}_fast.spef", f"{build_dir}/6_final_fast.spef", "SPEF, fast (capacitance x 0.88)"))
    for mode in MODES:
        views.append((f"{level}_{mode}.sdc", f"{sdc_dir}/{level}_{mode}.sdc", f"SDC, {mode} mode"))
    return views


def check_header(path, level):
    pattern = HEADER_NAME.get(os.path.splitext(path)[1])
    if pattern is None:
        return
    expression = re.compile(pattern.format(name=re.escape(level)), re.MULTILINE)
    with open(path, errors="replace") as handle:
        head = handle.read(1 << 20)
    if not expression.search(head):
        raise HandoffError(f"{path}: no header for {level} in its first MB")

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = CHAIN_LINE.match(line.strip())
            if not match or match.group(2) != match.group(5):
                raise HandoffError(f"{path}:{number}: unparsed chain line: {line.rstrip()}")
            chains.append(dict(chain=int(match.group(2)), scan_in=match.group(1), clock=match.group(3),
                               scan_out=match.group(4), flops=int(match.group(6)),
                               first=match.group(7), last=match.group(8)))
    if not chains:
        raise HandoffError(f"{path}: no chain")
    return chains


def level_chains(level, part_report, top_report):
    part_chains = read_chains(part_report)
    if sorted(c["chain"] for c in part_chains) != list(range(PART_CHAINS)):
        raise HandoffError(f"{part_report}: expected chains 0 to {PART_CHAINS - 1}")
    if level == "fit_partition":
        return [dict(c, through="partition registers") for c in part_chains]

    rows = []
    for index in range(PARTITIONS):
        for part in part_chains:
            chain = PART_CHAINS * index + part["chain"]
            rows.append(dict(chain=chain, scan_in=f"scan_in[{chain}]", scan_out=f"scan_out[{chain}]",
                             clock=part["clock"], flops=part["flops"],
                             first=f"u_part{index}/{part['first']}", last=f"u_part{index}/{part['last']}",
                             through=f"u_part{index}, its chain {part['chain']}"))
    for top in read_chains(top_report):
        if top["chain"] < PARTITIONS * PART_CHAINS:
            raise HandoffError(f"{top_report}: chain {top['chain']} belongs to a partition")
        rows.append(dict(top, through="top registers"))
    numbers = sorted(row["chain"] for row in rows)
    if numbers != list(range(len(rows))):
        raise HandoffError(f"chains of {level} are not numbered 0 to {len(rows) - 1}: {numbers}")
    return sorted(rows, key=lambda row: row["chain"])


def write_scan(path, level, rows, sources):
    columns = ["chain", "scan_in", "scan_out", "clock", "flops", "through", "first", "last"]
    table = [columns] + [[str(row[key]) for key in columns] for row in rows]
    widths = [max(len(line[k]) for line in table) for k in range(len(columns) - 1)]
    lines = [
        f"Scan chains of {level}, generated by scripts/handoff_manifest.py from {', '.join(sources)}.",
        "Every flip-flop is sg13g2_sdfrbp_1 (scan data SCD, scan enable SCE), clocked on the rising edge.",
        "Shift with scan_en and test_mode at 1 and the clocks at 40 ns (shift mode SDC).",
        "The first flop follows scan_in, the last one drives scan_out.",
        "",
    ]
    for line in table:
        lines.append("  ".join(value.ljust(width) for value, width in zip(line, widths)) + "  " + line[-1])
    lines.append("")
    lines.append(f"total {sum(row['flops'] for row in rows)} flops in {len(rows)} chains")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

# ----------------------------------------------------------------------------
# Commit and runs
# ----------------------------------------------------------------------------
def git(*args):
    result = subprocess.run(["git", *args], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise HandoffError(f"git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


def commit_note():
    commit = git("rev-parse", "HEAD").strip()
    modified = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    untracked = [line[3:] for line in git("status", "--porcelain").splitlines() if line.startswith("??")]
    if not modified and not untracked:
        return commit, ["clean"]
    notes = ["dirty"]
    if modified:
        notes.append(f"{len(modified)} tracked files modified: {' '.join(modified)}")
    if untracked:
        notes.append(f"{len(untracked)} untracked: {' '.join(untracked)}")
    return commit, notes


def run_names(given, runs_csv):
    names = {}
    for item in given:
        level, _, name = item.partition("=")
        if level not in LEVELS or not name:
            raise HandoffError(f"--run {item}: expected LEVEL=NAME with LEVEL one of {', '.join(LEVELS)}")
        names[level] = (name, "given")
    missing = [level for level in LEVELS if level not in names]
    if missing:
        if not os.path.exists(runs_csv):
            raise HandoffError(f"{runs_csv} is missing and no run was given for {', '.join(missing)}")
        with open(runs_csv, newline="") as handle:
            for row in csv.DictReader(handle):
                if row.get("level") in missing:
                    names[row["level"]] = (row["run"], f"last row of {os.path.relpath(runs_csv, ROOT)}, "
                                                       f"commit {row['commit']}")
    for level in LEVELS:
        if level not in names:
            raise HandoffError(f"no run for {level}: none given and none in {runs_csv}")
    return names

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Collects the hand-off views of both levels and writes MANIFEST.txt.")
    parser.add_argument("--part-dir", required=True)
    parser.add_argument("--top-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdc-dir", default="flow/sdc")
    parser.add_argument("--runs-csv", default=os.path.join(ROOT, "runs", "runs.csv"))
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=NAME",
                        help="run name of a level, else the last row of the level in runs.csv")
    args = parser.parse_args()

    build_dirs = {"fit_partition": args.part_dir, "flim_fitter": args.top_dir}
    part_report = f"{args.part_dir}/reports/scan_chains.txt"
    top_report = f"{args.top_dir}/reports/scan_chains.txt"

    try:
        # Inputs, every one checked before anything is copied
        plan = {level: level_views(level, build_dirs[level], args.sdc_dir) for level in LEVELS}
        missing = [source for views in plan.values() for _, source, _ in views if not os.path.isfile(source)]
        missing += [report for report in (part_report, top_report) if not os.path.isfile(report)]
        missing += [source for views in plan.values() for _, source, _ in views
                    if os.path.isfile(source) and os.path.getsize(source) == 0]
        if missing:
            raise HandoffError("missing or empty inputs:\n  " + "\n  ".join(missing))
        for level, views in plan.items():
            for _, source, _ in views:
                check_header(source, level)
        chains = {level: level_chains(level, part_report, top_report) for level in LEVELS}
        commit, tree = commit_note()
        runs = run_names(args.run, args.runs_csv)

        # Collection
        entries = []
        for level, views in plan.items():
            level_dir = os.path.join(args.out, level)
            shutil.rmtree(level_dir, ignore_errors=True)
            os.makedirs(level_dir)
            for name, source, kind in views:
                shutil.copyfile(source, os.path.join(level_dir, name))
                entries.append((f"{level}/{name}", kind, source))
            sources = [part_report] + ([top_report] if level == "flim_fitter" else [])
            write_scan(os.path.join(level_dir, f"{level}_scan.txt"), level, chains[level], sources)
            entries.append((f"{level}/{level}_scan.txt", "scan chains", " ".join(sources)))
    except (HandoffError, OSError) as error:
        print(f"handoff_manifest: {error}", file=sys.stderr)
        return 1

    # Manifest
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [
        "Generated by scripts/handoff_manifest.py, do not edit.",
        f"commit     {commit}",
        f"tree       {'; '.join(tree)}",
    ]
    for level in LEVELS:
        name, origin = runs[level]
        lines.append(f"run        {level} {name} ({origin})")
    for level in LEVELS:
        lines.append(f"source     {level} {build_dirs[level]}")
    lines += [
        f"written    {written}",
        "note       run names are not read from the databases, so they hold only if the build folders",
        "           come from those runs",
        "note       the SDC files source the installed /opt/signoff/sdc.tcl for the port budgets",
        "",
        f"{'sha256':64}  {'bytes':>11}  file",
    ]
    width = max(len(path) for path, _, _ in entries)
    for path, kind, source in entries:
        full = os.path.join(args.out, path)
        lines.append(f"{sha256(full)}  {os.path.getsize(full):>11}  {path:{width}}  {kind}, from {source}")
    with open(os.path.join(args.out, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(entries)} files in {args.out}, commit {commit[:7]} ({tree[0]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
