#!/usr/bin/env python3
# =============================================================================
# compare_lef.py
# ECO abstract against the release abstract
# =============================================================================

import argparse
import re
import sys

import klayout.db as db

DBU = 1000


def fail(message):
    print(f"LEF FAIL: {message}")
    sys.exit(1)


def split_abstract(path):
    """Lines outside the obstructions, and the obstruction region of each layer."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    interface = []
    obstructions = {}
    inside = False
    layer = None
    for number, line in enumerate(lines, 1):
        if re.match(r"^\s*OBS\s*$", line):
            inside = True
            continue
        if not inside:
            interface.append(line)
            continue
        if re.match(r"^\s*END\s*$", line):
            inside = False
            continue
        match = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
            obstructions.setdefault(layer, db.Region())
            continue
        match = re.match(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if match and layer:
            x1, y1, x2, y2 = (round(float(value) * DBU) for value in match.groups())
            obstructions[layer].insert(db.Box(x1, y1, x2, y2))
            continue
        match = re.match(r"^\s*POLYGON\s+(.*);", line)
        if match and layer:
            values = [round(float(value) * DBU) for value in match.group(1).split()]
            if len(values) < 6 or len(values) % 2:
                fail(f"{path}:{number}: polygon not understood")
            obstructions[layer].insert(db.Polygon([db.Point(values[i], values[i + 1])
                                                   for i in range(0, len(values), 2)]))
            continue
        fail(f"{path}:{number}: obstruction line not understood: '{line.strip()}'")
    if not interface or not obstructions:
        fail(f"{path} holds no macro with obstructions")
    for region in obstructions.values():
        region.merge()
    return interface, obstructions


def main():
    parser = argparse.ArgumentParser(
        description="Compare an ECO's abstract with the release abstract: everything but the obstructions "
                    "must be equal, and the obstructions are compared by area on each layer.")
    parser.add_argument("release", help="abstract of the release that the ECO started from")
    parser.add_argument("eco", help="abstract of the ECO")
    arguments = parser.parse_args()

    release_interface, release_obstructions = split_abstract(arguments.release)
    eco_interface, eco_obstructions = split_abstract(arguments.eco)

    # Macro class, size, site, symmetry, every pin and the outline polygon
    if release_interface != eco_interface:
        for number, (old, new) in enumerate(zip(release_interface, eco_interface), 1):
            if old != new:
                fail(f"line {number} outside the obstructions differs: '{old.strip()}' against '{new.strip()}'")
        fail(f"{len(release_interface)} lines outside the obstructions against {len(eco_interface)}")
    print(f"LEF interface: {len(eco_interface)} lines outside the obstructions equal")

    if sorted(release_obstructions) != sorted(eco_obstructions):
        fail(f"obstruction layers {sorted(release_obstructions)} against {sorted(eco_obstructions)}")

    changed = 0
    for layer in sorted(eco_obstructions):
        old = release_obstructions[layer]
        new = eco_obstructions[layer]
        added = (new - old).area() / DBU / DBU
        removed = (old - new).area() / DBU / DBU
        if added or removed:
            changed += 1
        print(f"LEF obstructions {layer:10s} release {old.area() / DBU / DBU:12.1f} um2, ECO "
              f"{new.area() / DBU / DBU:12.1f} um2, added {added:9.1f} um2, removed {removed:9.1f} um2")

    if changed:
        print(f"LEF PASS: pins, size and outline equal to the release; obstructions differ on {changed} layers")
    else:
        print("LEF PASS: equal to the release")


if __name__ == "__main__":
    main()
