#!/usr/bin/env python3
# ==============================================================================
# ir_rails.py : static drop of each rail at each level
# ==============================================================================
"""Reads the node voltages that sign-off's ir check leaves in
build/signoff/LEVEL/ir/NET.voltage.csv and holds each rail of each level to
1.5% of the supply and the sum of the two levels to 3%."""
import argparse
import csv
import sys
from pathlib import Path

LEVEL_LIMIT_PCT = 1.5
TOTAL_LIMIT_PCT = 3.0
RAILS = {"VDD": "power", "VSS": "ground"}


def rail_drop(path, kind, supply):
    voltages = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or "Voltage" not in reader.fieldnames:
            raise RuntimeError(f"{path}: no Voltage column")
        for line, row in enumerate(reader, start=2):
            try:
                voltages.append(float(row["Voltage"]))
            except (TypeError, ValueError):
                raise RuntimeError(f"{path}:{line}: unparsed voltage {row.get('Voltage')!r}")
    if not voltages:
        raise RuntimeError(f"{path}: no node")
    drop = supply - min(voltages) if kind == "power" else max(voltages)
    return drop, len(voltages)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", type=Path, default=Path("build/signoff/fit_partition/ir"))
    parser.add_argument("--top", type=Path, default=Path("build/signoff/flim_fitter/ir"))
    parser.add_argument("--supply", type=float, default=1.2, help="supply of the analysed corner, V")
    arguments = parser.parse_args()

    failures = 0
    totals = {}
    for level, folder in (("fit_partition", arguments.partition), ("flim_fitter", arguments.top)):
        for net, kind in RAILS.items():
            path = folder / f"{net}.voltage.csv"
            try:
                drop, nodes = rail_drop(path, kind, arguments.supply)
            except (OSError, RuntimeError) as error:
                print(f"FAIL  {level} {net}: {error}")
                failures += 1
                continue
            percent = 100 * drop / arguments.supply
            totals[net] = totals.get(net, 0.0) + percent
            verdict = "PASS" if percent <= LEVEL_LIMIT_PCT else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict}  {level} {net}: {1000 * drop:.2f} mV, {percent:.3f}% of {arguments.supply} V "
                  f"({nodes} nodes, limit {LEVEL_LIMIT_PCT}%)")
    for net in RAILS:
        if net not in totals:
            continue
        verdict = "PASS" if totals[net] <= TOTAL_LIMIT_PCT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict}  both levels {net}: {totals[net]:.3f}% (limit {TOTAL_LIMIT_PCT}%)")
    print(f"ir rails: {'fail' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
