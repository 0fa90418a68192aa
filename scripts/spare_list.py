#!/usr/bin/env python3
# =============================================================================
# spare_list.py
# Hand-off spare list against the final DEF
# =============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

PREFIX = "spare_"
NAME = re.compile(rf"^{PREFIX}(.+)_(\d+)_([a-z0-9]+)$")
WIRING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACE = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE_TOLERANCE_UM = 0.005
PROBLEMS_SHOWN = 20

# The kit's views mark no clock pin, so the flops' clock pin goes by name.
# A spare flop hangs on a net of the clock tree from placement on.
CLOCK_PIN = "CLK"


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Spare list
# -----------------------------------------------------------------------------
def read_spare_list(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise CheckError(f"{path} has no '#' header line")

    entries = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            raise CheckError(f"{path} line {number} has {len(fields)} fields, expected 5")
        instance, cell, x_um, y_um, region = fields
        if instance in entries:
            raise CheckError(f"{path} lists {instance} twice")
        try:
            place = (float(x_um), float(y_um))
        except ValueError:
            raise CheckError(f"{path} line {number} has no place in um: {x_um} {y_um}")
        entries[instance] = (cell, place, region)
    if not entries:
        raise CheckError(f"{path} lists no spare")
    return entries


# -----------------------------------------------------------------------------
# Cell pins
# -----------------------------------------------------------------------------
def read_cell_pins(paths):
    """Direction of each signal pin of each cell."""
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        direction = use = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) > 1:
                    macro = fields[1]
                elif fields[0] == "PIN" and macro is not None and len(fields) > 1:
                    pin, direction, use = fields[1], None, "SIGNAL"
                elif fields[0] == "DIRECTION" and pin is not None:
                    direction = fields[1]
                elif fields[0] == "USE" and pin is not None:
                    use = fields[1]
                elif fields[0] == "END" and pin is not None and fields[1:] == [pin]:
                    if use not in ("POWER", "GROUND"):
                        if direction is None:
                            raise CheckError(f"{path}: pin {pin} of {macro} has no direction")
                        pins[macro][pin] = direction.lower()
                    pin = None
                elif fields[0] == "END" and macro is not None and fields[1:] == [macro]:
                    macro = None
    if not pins:
        raise CheckError(f"no cell pins in {' '.join(paths)}")
    return pins


# -----------------------------------------------------------------------------
# DEF components and nets
# -----------------------------------------------------------------------------
def read_def(path):
    """Database units, the master and place of every instance, and the pins
    and use of every net."""
    units = None
    components = {}
    nets = {}
    section = None
    statement = []
    name = None
    head = None
    with open(path) as stream:
        for line in stream:
            if section is None:
                fields = line.split()
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(fields[3])
                elif fields[:1] in (["COMPONENTS"], ["NETS"]):
                    section = fields[0]
                continue
            if line.startswith("END "):
                section = None
                continue

            if section == "COMPONENTS":
                statement.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(statement)
                    fields = text.split()
                    place = PLACE.search(text)
                    components[fields[1]] = (fields[2], (int(place.group(2)), int(place.group(3)))
                                             if place else None)
                    statement = []
                continue

            # A net's pins and use come ahead of its wiring
            stripped = line.lstrip()
            if stripped.startswith("- ") and name is None:
                name = stripped.split(None, 2)[1]
                head = []
            if head is not None:
                found = WIRING.search(line)
                head.append(line[:found.start()] if found else line)
                if found:
                    nets[name] = parse_head("".join(head))
                    head = None
            if line.rstrip().endswith(";"):
                if head is not None:
                    nets[name] = parse_head("".join(head))
                name = None
                head = None

    if units is None:
        raise CheckError(f"{path} has no UNITS DISTANCE MICRONS")
    if not components:
        raise CheckError(f"{path} has no COMPONENTS")
    if not nets:
        raise CheckError(f"{path} has no NETS")
    return units, components, nets


def parse_head(text):
    fields = text.split("+", 1)
    pins = CONNECTION.findall(fields[0].split(None, 2)[2]) if len(fields[0].split()) > 2 else []
    use = re.search(r"\+\s*USE\s+(\S+)", text)
    return pins, use.group(1) if use else "SIGNAL"


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def group_of(instance):
    return instance.rsplit("_", 1)[0]


def kind_of(instance):
    kind = instance.rsplit("_", 1)[1]
    return "tie" if kind.startswith("tie") else kind


def check(entries, cell_pins, units, components, nets):
    problems = []

    # Listed spares against the placed ones
    for instance, (cell, place, region) in sorted(entries.items()):
        name = NAME.match(instance)
        if not name or name.group(1) != region:
            problems.append(f"{instance} is not named by region {region}, number and kind")
        if instance not in components:
            problems.append(f"{instance} is listed but not in the DEF")
            continue
        master, location = components[instance]
        if master != cell:
            problems.append(f"{instance} is listed as {cell} but placed as {master}")
        if location is None:
            problems.append(f"{instance} is not placed")
        elif any(abs(listed - placed / units) > PLACE_TOLERANCE_UM for listed, placed in zip(place, location)):
            problems.append(f"{instance} is listed at {place[0]:.2f} {place[1]:.2f} but placed at "
                            f"{location[0] / units:.2f} {location[1] / units:.2f}")
        if master not in cell_pins:
            problems.append(f"{instance} is a {master}, which the cell views do not hold")
    for instance in sorted(components):
        if instance.startswith(PREFIX) and instance not in entries:
            problems.append(f"{instance} is in the DEF but not listed")

    # Net of every pin of a listed spare
    pin_net = {}
    for net, (pins, use) in nets.items():
        for instance, pin in pins:
            if instance in entries:
                pin_net[(instance, pin)] = net

    # A tie net holds the tie and inputs of its own group alone
    tie_nets = {}
    for instance in entries:
        master = components.get(instance, (None, None))[0]
        for pin, direction in cell_pins.get(master, {}).items():
            net = pin_net.get((instance, pin))
            if kind_of(instance) == "tie" and direction == "output" and net is not None:
                tie_nets[net] = instance
    for net, tie in tie_nets.items():
        for instance, pin in nets[net][0]:
            if instance == tie:
                continue
            master = components.get(instance, (None, None))[0]
            direction = cell_pins.get(master, {}).get(pin)
            if group_of(instance) != group_of(tie) or direction != "input":
                problems.append(f"tie net {net} of {tie} reaches {instance} {pin}")

    # Inputs on their group's ties, outputs open, flop clocks on the tree
    clocked = 0
    for instance in sorted(entries):
        if kind_of(instance) == "tie" or instance not in components:
            continue
        master = components[instance][0]
        for pin, direction in sorted(cell_pins.get(master, {}).items()):
            net = pin_net.get((instance, pin))
            if direction == "output":
                if net is not None and len(nets[net][0]) > 1:
                    problems.append(f"{instance} {pin} drives {net}")
            elif net is None:
                problems.append(f"{instance} {pin} is open")
            elif pin == CLOCK_PIN and kind_of(instance) == "flop":
                if nets[net][1] != "CLOCK":
                    problems.append(f"{instance} {pin} is on {net}, which is no clock net")
                else:
                    clocked += 1
            elif net not in tie_nets or group_of(tie_nets[net]) != group_of(instance):
                problems.append(f"{instance} {pin} is on {net}, not on a tie of its group")
    return problems, clocked


def main():
    parser = argparse.ArgumentParser(
        description="Check the hand-off spare list against the final DEF: every spare listed "
                    "with its master and place, and none of them in use.")
    parser.add_argument("final_def")
    parser.add_argument("spare_list")
    parser.add_argument("--cells", action="append",
                        help="LEF of the standard cells, for the pin directions "
                             "(default the flow platform's)")
    arguments = parser.parse_args()
    cells = arguments.cells or [os.path.join(os.environ.get("FLOW_HOME", ""),
                                             "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]

    try:
        entries = read_spare_list(arguments.spare_list)
        cell_pins = read_cell_pins(cells)
        units, components, nets = read_def(arguments.final_def)
        problems, clocked = check(entries, cell_pins, units, components, nets)
    except CheckError as error:
        print(f"SPARES FAIL: {error}")
        return 1
    except (OSError, UnicodeDecodeError, IndexError, ValueError) as error:
        print(f"SPARES FAIL: cannot read an input: {error}")
        return 1

    if problems:
        for problem in problems[:PROBLEMS_SHOWN]:
            print(f"  {problem}")
        if len(problems) > PROBLEMS_SHOWN:
            print(f"  ... {len(problems) - PROBLEMS_SHOWN} more")
        count = "1 problem" if len(problems) == 1 else f"{len(problems)} problems"
        print(f"SPARES FAIL: {count} in {len(entries)} listed spares, first: {problems[0]}")
        return 1

    kinds = Counter(kind_of(instance) for instance in entries)
    by_kind = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
    print(f"SPARES PASS: {len(entries)} spares listed, by kind {by_kind}; every input on a tie of "
          f"its group, every output open, {clocked} flop clocks on the clock tree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
