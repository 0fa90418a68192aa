#!/usr/bin/env python3
# =============================================================================
# spare_list.py
# Hand-off spare list without the spares in use
# =============================================================================

import argparse
import re
import sys
from collections import Counter

OUTPUT_PINS = {"Y", "X", "Q"}
TIE_PINS = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
WIRING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)[^()]*\)")


class CheckError(Exception):
    pass


def fail(message):
    print(f"SPARES FAIL: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Spare list
# -----------------------------------------------------------------------------
def read_spare_list(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise CheckError(f"{path} has no '#' header line")

    entries = []
    seen = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            raise CheckError(f"{path} line {number} has {len(fields)} fields, expected 5")
        instance, cell = fields[0], fields[1]
        if not instance.startswith("spare_"):
            raise CheckError(f"{path} line {number} names {instance}, which is not a spare")
        if instance in seen:
            raise CheckError(f"{path} lists {instance} twice")
        seen.add(instance)
        entries.append((instance, cell, line))
    return lines[0], entries


# -----------------------------------------------------------------------------
# DEF components and net connections
# -----------------------------------------------------------------------------
def read_def(path):
    """Master of each instance, and the pins and use of each net."""
    masters = {}
    nets = {}
    section = None
    statement = []
    name = None
    head = None
    with open(path) as stream:
        for line in stream:
            if section is None:
                word = line.split(None, 1)[:1]
                if word in (["COMPONENTS"], ["NETS"]):
                    section = word[0]
                continue
            if line.startswith("END "):
                section = None
                continue

            if section == "COMPONENTS":
                statement.append(line)
                if line.rstrip().endswith(";"):
                    fields = " ".join(statement).split()
                    masters[fields[1]] = fields[2]
                    statement = []
                continue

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

    if not masters:
        raise CheckError(f"{path} has no COMPONENTS")
    if not nets:
        raise CheckError(f"{path} has no NETS")
    return masters, nets


def parse_head(text):
    """Pins of a net and its USE, from the text ahead of its wiring."""
    fields = text.split("+", 1)[0].split(None, 2)
    pins = CONNECTION.findall(fields[2]) if len(fields) > 2 else []
    use = re.search(r"\+\s*USE\s+(\S+)", text)
    return pins, use.group(1) if use else "SIGNAL"


# -----------------------------------------------------------------------------
# Use of each spare
# -----------------------------------------------------------------------------
def group_of(instance):
    return instance.rsplit("_", 1)[0]


def main():
    parser = argparse.ArgumentParser(
        description="Leave the spares that the final layout uses out of the spare list.")
    parser.add_argument("final_def")
    parser.add_argument("spare_list_in")
    parser.add_argument("spare_list_out")
    arguments = parser.parse_args()

    try:
        header, entries = read_spare_list(arguments.spare_list_in)
        masters, nets = read_def(arguments.final_def)
    except CheckError as error:
        fail(str(error))
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read an input: {error}")

    # Pins and nets
    pin_net = {}
    master_pins = {}
    tie_groups = {}
    for net, (pins, use) in nets.items():
        for instance, pin in pins:
            master = masters.get(instance)
            if master is None:
                continue
            pin_net[(instance, pin)] = net
            master_pins.setdefault(master, set()).add(pin)
            if TIE_PINS.get(master) == pin:
                tie_groups.setdefault(net, set()).add(group_of(instance))

    for instance, cell, _ in entries:
        if instance not in masters:
            fail(f"{instance} of the spare list is not in {arguments.final_def}")
        if masters[instance] != cell:
            fail(f"{instance} is listed as {cell} but placed as {masters[instance]}")
        if not master_pins.get(cell):
            fail(f"no pin of {cell} is connected anywhere in {arguments.final_def}")

    # A spare is free while its output is open and every input stays on a tie
    # of its own group. Flop clocks are left out, because the spare flops hang
    # on a clock tree net from placement on.
    used = {}
    ties = []
    for instance, cell, _ in entries:
        if cell in TIE_PINS:
            ties.append(instance)
            continue
        group = group_of(instance)
        reasons = []
        for pin in sorted(master_pins.get(cell, ())):
            net = pin_net.get((instance, pin))
            if pin in OUTPUT_PINS:
                if net is not None:
                    reasons.append(f"{pin} drives {net}")
            elif net is None:
                reasons.append(f"{pin} open")
            elif pin == "CLK" and nets[net][1] == "CLOCK":
                continue
            elif group not in tie_groups.get(net, ()):
                reasons.append(f"{pin} on {net}")
        if reasons:
            used[instance] = reasons

    # Tie loads taken by the used spares
    loads_taken = 0
    for instance, reasons in used.items():
        loads_taken += sum(1 for reason in reasons if " on " in reason or reason.endswith(" open"))
    idle_ties = 0
    for instance in ties:
        net = pin_net.get((instance, TIE_PINS[masters[instance]]))
        if net is None or len(nets[net][0]) < 2:
            idle_ties += 1

    kept = [line for instance, _, line in entries if instance not in used]
    try:
        with open(arguments.spare_list_out, "w") as stream:
            stream.write("\n".join([header] + kept) + "\n")
    except OSError as error:
        fail(f"cannot write {arguments.spare_list_out}: {error.strerror}")

    for instance in sorted(used):
        print(f"in use  {instance:<34} {', '.join(used[instance])}")
    print(f"tie cells kept {len(ties)}, tie loads taken {loads_taken}, ties without load {idle_ties}")
    kinds = Counter(instance.rsplit("_", 1)[1] for instance in used)
    by_kind = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
    print(f"SPARES PASS: {len(kept)} listed, {len(used)} in use left out (by kind {by_kind or 'none'})")


if __name__ == "__main__":
    main()
