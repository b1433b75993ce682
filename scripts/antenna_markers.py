#!/usr/bin/env python3
# ==============================================================================
# antenna_markers.py : judge the report of the stricter antenna deck
# ==============================================================================
# Reads the KLayout report database that scripts/strict_antenna.sh writes and
# lists each gate that carries a marker: the first layer on which its
# cumulative ratio breaks the rule, that ratio, and the largest one.
#
# Cumulative metal ratios (Ant.b) of up to 220 against the kit's limit of 200
# may stand; the sign-off command's closing notes for ihp-sg13g2 give that
# allowance with the stricter reading, whose gate and metal areas come from
# the drawn layout. Every other marker fails, as does a report that is
# missing, holds no category list, or has a marker whose ratio cannot be read.
#
# Usage: antenna_markers.py REPORT.lyrdb [--stand 220]
# Exit 0 when every marker may stand, 1 otherwise.
import argparse
import re
import sys
import xml.etree.ElementTree as ET
from collections import OrderedDict

# Ratio property that each cumulative category is judged on
METAL_STEPS = OrderedDict([
    ("Metal1", "m1_ratio"), ("Metal2", "sum_m1_m2"), ("Metal3", "sum_m1_m3"),
    ("Metal4", "sum_m1_m4"), ("Metal5", "sum_m1_m5"), ("TopMetal1", "sum_m1_tm1"),
    ("TopMetal2", "sum_m1_tm2"),
])
VIA_STEPS = OrderedDict([
    ("Via1", "sum_v1"), ("Via2", "sum_v1_v2"), ("Via3", "sum_v1_v3"), ("Via4", "sum_v1_v4"),
    ("TopVia1", "sum_v1_tv1"), ("TopVia2", "sum_v1_tv2"),
])
METAL_LIMIT = 200.0
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")


class Failure(Exception):
    pass


def read_items(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        raise Failure(f"report {path} cannot be read: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise Failure(f"report {path} has no categories or no items section")
    names = [c.findtext("name") for c in categories.iter("category") if c.findtext("name")]
    if not any(name.startswith("Ant.b_") for name in names):
        raise Failure(f"report {path} lists no Ant.b category: the deck did not run to its end")
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
                continue
            match = POLYGON.match(text)
            if match:
                polygon = match.group(1)
                continue
            raise Failure(f"unread value in {category}: {text}")
        yield category, cell, polygon, values


def centre(polygon):
    points = [tuple(float(v) for v in p.split(",")) for p in polygon.split(";")]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--stand", type=float, default=220.0)
    args = parser.parse_args()

    gates = OrderedDict()
    others = []
    count = 0
    for category, cell, polygon, values in read_items(args.report):
        count += 1
        kind, _, layer = category.partition("_")
        if kind == "Ant.b" and layer in METAL_STEPS:
            key = METAL_STEPS[layer]
            if key not in values or polygon is None:
                raise Failure(f"{category} marker without {key} or polygon")
            gate = gates.setdefault((cell, polygon), {"layers": []})
            gate["layers"].append((list(METAL_STEPS).index(layer), layer, values[key]))
        else:
            ratio = None
            if kind in ("Ant.d", "Ant.f") and layer in VIA_STEPS:
                ratio = values.get(VIA_STEPS[layer])
            others.append((category, cell, polygon, ratio))

    failing = 0
    standing = 0
    for (cell, polygon), gate in gates.items():
        layers = sorted(gate["layers"])
        first = layers[0]
        worst = max(ratio for _, _, ratio in layers)
        x, y = centre(polygon)
        line = (f"gate at ({x:.3f}, {y:.3f}) in {cell}: {first[2]:.0f} on {first[1]}, "
                f"at most {worst:.0f}, against {METAL_LIMIT:.0f}")
        if worst > args.stand:
            failing += 1
            print(f"FAIL  {line}")
        else:
            standing += 1
            print(f"STAND {line} (at most {args.stand:.0f} may stand)")
    for category, cell, polygon, ratio in others:
        failing += 1
        where = f" at ({centre(polygon)[0]:.3f}, {centre(polygon)[1]:.3f})" if polygon else ""
        figure = f", ratio {ratio:.1f}" if ratio is not None else ""
        print(f"FAIL  {category} in {cell}{where}{figure}")

    print(f"markers {count}, gates over the metal limit {len(gates)}, "
          f"standing {standing}, failing {failing}")
    if failing:
        print("FAIL  stricter antenna reading")
        return 1
    print("PASS  stricter antenna reading")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL  {error}")
        sys.exit(1)
