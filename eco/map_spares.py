#!/usr/bin/env python3
# =============================================================================
# map_spares.py
# Gates of the ECO term onto placed spare cells
# =============================================================================

import argparse
import json
import re
import sys

# ----------------------------------------------------------------------------
# Spare kinds that can stand for a gate
# ----------------------------------------------------------------------------
# Each entry maps the gate's pins to the spare's and names the spare input
# that stays on its tie net, with the level that the function needs there.
REALIZATIONS = {
    "sg13g2_nor2_1": [
        ("nor2", {"A": "A", "B": "B", "Y": "Y"}, {}),
        ("aoi", {"A": "A1", "B": "B1", "Y": "Y"}, {"A2": "high"}),
    ],
    "sg13g2_nand2_1": [
        ("nand2", {"A": "A", "B": "B", "Y": "Y"}, {}),
        ("oai", {"A": "A1", "B": "B1", "Y": "Y"}, {"A2": "low"}),
    ],
    "sg13g2_inv_2": [
        ("inv", {"A": "A", "Y": "Y"}, {}),
        ("nand2", {"A": "A", "Y": "Y"}, {"B": "high"}),
    ],
    "sg13g2_a21oi_1": [
        ("aoi", {"A1": "A1", "A2": "A2", "B1": "B1", "Y": "Y"}, {}),
    ],
    "sg13g2_o21ai_1": [
        ("oai", {"A1": "A1", "A2": "A2", "B1": "B1", "Y": "Y"}, {}),
    ],
    "sg13g2_mux2_1": [
        ("mux2", {"A0": "A0", "A1": "A1", "S": "S", "X": "X"}, {}),
    ],
    "sg13g2_xor2_1": [
        ("xor2", {"A": "A", "B": "B", "X": "X"}, {}),
    ],
    "sg13g2_buf_4": [
        ("buf", {"A": "A", "X": "X"}, {}),
    ],
}
OUTPUTS = {"Y", "X"}


def fail(message):
    print(f"MAP FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Term netlist
# ----------------------------------------------------------------------------
def read_term(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"module\s+\w+\s*\(.*?\);(.*?)endmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(1)
    inputs, outputs = [], []
    for direction, width, names in re.findall(r"\b(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in (part.strip() for part in names.split(",")):
            bits = [name]
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{index}]" for index in range(low, high + 1)]
            (inputs if direction == "input" else outputs).extend(bits)
    gates = []
    for cell, name, pins in re.findall(r"\b(sg13g2_\w+)\s+(\S+)\s*\((.*?)\)\s*;", body, re.S):
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins)}
        if cell not in REALIZATIONS:
            fail(f"gate {name} of the term is a {cell}, which no spare kind realizes")
        gates.append({"name": name, "cell": cell, "pins": connections})
    if re.search(r"\bassign\b", body):
        fail("the term netlist holds an assign, which no spare can carry")
    return inputs, outputs, gates


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Map the ECO term onto free spare cells.")
    parser.add_argument("term", help="synthesized term netlist")
    parser.add_argument("layout", help="JSON of the free spares and the bound nets, from the ECO stage")
    parser.add_argument("output", help="JSON of the mapping")
    parser.add_argument("connections", help="one line a spare pin: spare, pin and net")
    parser.add_argument("--net-prefix", default="eco_header_")
    parser.add_argument("--buffer-length", type=float, default=300.0,
                        help="a new net longer than this (um, half perimeter) gets a spare buffer")
    arguments = parser.parse_args()

    inputs, outputs, gates = read_term(arguments.term)
    layout = json.load(open(arguments.layout))
    ports = layout["ports"]
    for port in inputs + outputs:
        if port not in ports:
            fail(f"term port {port} is bound to no net of the layout")
    spares = {spare["name"]: spare for spare in layout["spares"]}

    # Nets of the term: an input port net stands for an existing net, whose
    # pins a new load can join anywhere. Other nets are new.
    def net_name(net):
        if net in ports:
            return ports[net]["net"]
        return arguments.net_prefix + net.strip("_\\ ").replace("[", "_").replace("]", "")

    loads = {}
    drivers = {}
    for gate in gates:
        for pin, net in gate["pins"].items():
            if pin in OUTPUTS:
                drivers[net] = gate["name"]
            else:
                loads.setdefault(net, []).append(gate["name"])
    by_name = {gate["name"]: gate for gate in gates}

    # Candidates: free spares of a kind that realizes the gate, with the
    # kept input on a tie of the level that the function needs
    candidates = {}
    for gate in gates:
        options = []
        for kind, pin_map, kept in REALIZATIONS[gate["cell"]]:
            for spare in sorted(spares.values(), key=lambda entry: entry["name"]):
                if spare["kind"] != kind:
                    continue
                if any(spare["ties"].get(pin) != level for pin, level in kept.items()):
                    continue
                options.append((spare["name"], pin_map, kept))
        if not options:
            fail(f"no free spare realizes gate {gate['name']} ({gate['cell']})")
        candidates[gate["name"]] = options

    def position(gate_name, assignment):
        spare = spares[assignment[gate_name][0]]
        return (spare["x"], spare["y"])

    def net_cost(net, assignment):
        points = []
        if net in drivers:
            points.append(position(drivers[net], assignment))
        if net in ports and ports[net]["direction"] == "output":
            points.append(tuple(ports[net]["pins"][0]))
        for load in loads.get(net, []):
            points.append(position(load, assignment))
        if net in ports and ports[net]["direction"] == "input":
            # Each new load joins the nearest pin of the existing net.
            anchors = [tuple(point) for point in ports[net]["pins"]]
            return sum(min(distance(point, anchor) for anchor in anchors) for point in points)
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return (max(xs) - min(xs)) + (max(ys) - min(ys))

    nets = sorted(set(loads) | set(drivers))

    def total(assignment):
        return sum(net_cost(net, assignment) for net in nets)

    # Greedy start from the inputs, then moves and swaps while they gain
    order = []
    placed = set()
    while len(order) < len(gates):
        progress = False
        for gate in gates:
            if gate["name"] in placed:
                continue
            sources = [net for pin, net in gate["pins"].items() if pin not in OUTPUTS]
            if all(net in ports or drivers.get(net) in placed for net in sources):
                order.append(gate["name"])
                placed.add(gate["name"])
                progress = True
        if not progress:
            fail("the term netlist has a loop")

    assignment = {}
    used = set()
    for name in order:
        best = None
        for option in candidates[name]:
            if option[0] in used:
                continue
            assignment[name] = option
            partial = {key: value for key, value in assignment.items()}
            cost = 0.0
            for net in set(by_name[name]["pins"].values()):
                known = [load for load in loads.get(net, []) if load in partial]
                driver = drivers.get(net)
                points = [position(load, partial) for load in known]
                if driver in partial:
                    points.append(position(driver, partial))
                if net in ports:
                    anchors = [tuple(point) for point in ports[net]["pins"]]
                    cost += sum(min(distance(point, anchor) for anchor in anchors) for point in points)
                elif len(points) > 1:
                    xs = [point[0] for point in points]
                    ys = [point[1] for point in points]
                    cost += (max(xs) - min(xs)) + (max(ys) - min(ys))
            if best is None or cost < best[0]:
                best = (cost, option)
            del assignment[name]
        if best is None:
            fail(f"spares ran out at gate {name}")
        assignment[name] = best[1]
        used.add(best[1][0])

    cost = total(assignment)
    for _ in range(50):
        gained = False
        for name in order:
            for option in candidates[name]:
                if option[0] == assignment[name][0]:
                    continue
                trial = dict(assignment)
                holder = next((other for other, value in assignment.items() if value[0] == option[0]), None)
                if holder is not None:
                    swap = next((candidate for candidate in candidates[holder]
                                 if candidate[0] == assignment[name][0]), None)
                    if swap is None:
                        continue
                    trial[holder] = swap
                trial[name] = option
                trial_cost = total(trial)
                if trial_cost < cost - 1e-6:
                    assignment, cost = trial, trial_cost
                    gained = True
        if not gained:
            break

    # ------------------------------------------------------------------------
    # Cells and nets of the edit
    # ------------------------------------------------------------------------
    cells = []
    for name in order:
        spare_name, pin_map, kept = assignment[name]
        gate = by_name[name]
        cells.append({
            "gate": name,
            "function": gate["cell"],
            "spare": spare_name,
            "kind": spares[spare_name]["kind"],
            "connections": {pin_map[pin]: net_name(net) for pin, net in gate["pins"].items()},
            "kept": kept,
            "x": spares[spare_name]["x"],
            "y": spares[spare_name]["y"],
        })

    # A long new net is driven through a spare buffer beside its driver.
    used = {cell["spare"] for cell in cells}
    for net in nets:
        if net in ports and ports[net]["direction"] == "input":
            continue
        length = net_cost(net, assignment)
        if length <= arguments.buffer_length or net not in drivers:
            continue
        driver_cell = next(cell for cell in cells if cell["gate"] == drivers[net])
        origin = (driver_cell["x"], driver_cell["y"])
        free = [spare for spare in spares.values() if spare["kind"] == "buf" and spare["name"] not in used]
        if not free:
            fail(f"no free buffer for net {net} ({length:.0f} um)")
        buffer = min(free, key=lambda spare: (distance((spare["x"], spare["y"]), origin), spare["name"]))
        used.add(buffer["name"])
        driven = net_name(net)
        short = driven + "_drive"
        for pin, value in driver_cell["connections"].items():
            if value == driven and pin in OUTPUTS:
                driver_cell["connections"][pin] = short
        cells.append({
            "gate": "buffer of " + net,
            "function": "sg13g2_buf_4",
            "spare": buffer["name"],
            "kind": "buf",
            "connections": {"A": short, "X": driven},
            "kept": {},
            "x": buffer["x"],
            "y": buffer["y"],
        })
        print(f"MAP buffer {buffer['name']} drives {driven} ({length:.0f} um half perimeter)")

    with open(arguments.connections, "w") as stream:
        for cell in cells:
            for pin, net in sorted(cell["connections"].items()):
                stream.write(f"{cell['spare']} {pin} {net}\n")
    # Reach of each spare: the farthest pin that one of its nets joins, or
    # for an existing net the nearest pin of that net
    points = {}
    for cell in cells:
        for pin, net in cell["connections"].items():
            points.setdefault(net, []).append((cell["x"], cell["y"]))
    anchors = {port["net"]: [tuple(point) for point in port["pins"]] for port in ports.values()}
    for cell in cells:
        here = (cell["x"], cell["y"])
        reach = 0.0
        for net in cell["connections"].values():
            others = [point for point in points[net] if point != here]
            if net in anchors:
                others = [min(anchors[net], key=lambda anchor: distance(anchor, here))] + \
                    (others if net.startswith(arguments.net_prefix) else [])
            if others:
                reach = max(reach, max(distance(point, here) for point in others))
        cell["reach_um"] = round(reach, 1)
    for cell in cells:
        pins = " ".join(f"{pin}={net}" for pin, net in sorted(cell["connections"].items()))
        print(f"MAP {cell['spare']:<32} {cell['function']:<16} reach {cell['reach_um']:6.1f} um  {pins}")
    result = {"cells": cells, "cost_um": round(total(assignment), 1)}
    with open(arguments.output, "w") as stream:
        json.dump(result, stream, indent=1)
        stream.write("\n")
    print(f"MAP PASS: {len(cells)} spares, {len(gates)} gates of the term, estimated wire {total(assignment):.0f} um")


if __name__ == "__main__":
    main()
