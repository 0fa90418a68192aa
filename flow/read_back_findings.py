#!/usr/bin/env python3
# =============================================================================
# read_back_findings.py
# Antenna and split nets of a routed DEF's read-back
# =============================================================================

import argparse
import re
import sys


def fail(message):
    print(f"READ BACK FAIL: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Antenna report
# -----------------------------------------------------------------------------
def antenna_pins(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    found = []
    net = pin = None
    for line in lines:
        fields = line.split()
        if line.startswith("Net:") and len(fields) == 2:
            net, pin = fields[1], None
        elif fields[:1] == ["Pin:"] and len(fields) >= 2:
            pin = fields[1]
        elif "(VIOLATED)" in line:
            if net is None or pin is None:
                fail(f"violation without net or pin in {path}: {line.strip()}")
            if (net, pin) not in found:
                found.append((net, pin))
    return found


# -----------------------------------------------------------------------------
# Split nets of the extraction
# -----------------------------------------------------------------------------
def split_nets(path):
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    names = {}
    split = []
    nets = 0
    section = None
    net = None
    with stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
                    names[fields[0]] = fields[1]
                    continue
                if line.startswith("*"):
                    section = None
                else:
                    continue
            if line.startswith("*D_NET"):
                net = line.split()[1]
                pins, edges, section = [], [], None
                continue
            if net is None:
                continue
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                nets += 1
                parent = {}

                def root(node):
                    while parent.get(node, node) != node:
                        node = parent[node]
                    return node

                for first, second in edges:
                    parent[root(first)] = root(second)
                if len(pins) > 1 and len({root(pin) for pin in pins}) > 1:
                    split.append(names.get(net, net))
                net = None
            else:
                fields = line.split()
                if section == "conn" and fields[:1] in (["*I"], ["*P"]) and len(fields) > 1:
                    pins.append(fields[1])
                elif section == "res" and len(fields) >= 4:
                    edges.append((fields[1], fields[2]))
    if nets == 0:
        fail(f"{path} holds no net")
    return split, nets


def main():
    parser = argparse.ArgumentParser(description="List the antenna and split nets of a routed DEF's read-back.")
    parser.add_argument("antenna", help="antenna report of the read-back")
    parser.add_argument("spef", help="extraction of the read-back")
    parser.add_argument("output", help="findings, one per line")
    parser.add_argument("--none", action="store_true", help="fail on any finding")
    arguments = parser.parse_args()

    pins = antenna_pins(arguments.antenna)
    split, nets = split_nets(arguments.spef)
    with open(arguments.output, "w") as stream:
        for net, pin in pins:
            stream.write(f"antenna {net} {pin}\n")
        for net in split:
            stream.write(f"split {net}\n")
    verdict = f"{len(pins)} antenna pins, {len(split)} split nets of {nets}"
    if arguments.none and (pins or split):
        print(f"READ BACK FAIL: {verdict}")
        return 1
    print(f"READ BACK {'PASS' if not (pins or split) else 'FINDINGS'}: {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
