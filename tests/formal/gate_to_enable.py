#!/usr/bin/env python3
# ============================================================================
# gate_to_enable.py
# Read each latch-based clock gate of a flattened design as a clock enable
# ============================================================================
#
# Usage: gate_to_enable.py IN.json OUT.json MODULE
#
# The equivalence proofs read the design as Yosys's JSON netlist after
# flattening. A clock gate of the library (proof model in gate_cell.sv) is a
# latch, open while clk is low, and an AND of clk and that latch. Its enable
# comes from a register on the rising edge of clk (and the test enable, tied
# to 0 in the proofs), so it is stable while the latch is open, and a register
# on the gated clock takes its D at a rising edge of clk exactly when the
# enable was 1 before that edge. This script replaces each such register by
# the same register on clk with that enable, and leaves the gate's latch and
# AND unused. Every other structure stops the script with an error, so a
# gate that it does not recognise is never read as something else.

import json
import sys

ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe"}


def fail(message):
    sys.stderr.write("gate_to_enable: " + message + "\n")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: gate_to_enable.py IN.json OUT.json MODULE")
    source, target, name = sys.argv[1:]
    design = json.load(open(source))
    module = design["modules"].get(name)
    if module is None:
        fail("no module " + name)
    cells = module["cells"]

    drivers = {}
    for cell_name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                for bit in bits:
                    drivers[bit] = cell_name

    # Gates: a latch open on clk low whose D is 'clk ? x : enable', and an AND
    # of clk and the latch
    gates = {}
    for cell_name, cell in cells.items():
        if cell["type"] != "$dlatch":
            continue
        conn = cell["connections"]
        if len(conn["Q"]) != 1 or int(cell["parameters"]["EN_POLARITY"], 2) != 0:
            fail("latch %s is not a one-bit latch open at low" % cell_name)
        clock = conn["EN"][0]
        mux = cells.get(drivers.get(conn["D"][0], ""))
        if mux is None or mux["type"] != "$mux" or mux["connections"]["S"] != [clock]:
            fail("latch %s: its D is not selected by its clock" % cell_name)
        enable = mux["connections"]["A"][0]
        latched = conn["Q"][0]
        ands = [n for n, c in cells.items()
                if c["type"] in ("$and", "$logic_and")
                and sorted(map(str, c["connections"]["A"] + c["connections"]["B"])) == sorted(map(str, [clock, latched]))]
        others = [n for n, c in cells.items()
                  if n not in ands and n != cell_name
                  and any(latched in bits for port, bits in c["connections"].items()
                          if c["port_directions"][port] == "input")]
        if len(ands) != 1 or others:
            fail("latch %s does not drive exactly one AND with its clock" % cell_name)
        gated = cells[ands[0]]["connections"]["Y"][0]
        gates[gated] = (clock, enable, cell_name)

    if not gates:
        fail("no clock gate found in " + name)

    converted = {gated: 0 for gated in gates}
    for cell_name, cell in cells.items():
        conn = cell.get("connections", {})
        if "CLK" not in conn or conn["CLK"][0] not in gates:
            continue
        if cell["type"] not in ENABLED:
            fail("register %s of type %s on a gated clock" % (cell_name, cell["type"]))
        if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
            fail("register %s takes the falling edge of a gated clock" % cell_name)
        gated = conn["CLK"][0]
        clock, enable, _ = gates[gated]
        cell["type"] = ENABLED[cell["type"]]
        conn["CLK"] = [clock]
        conn["EN"] = [enable]
        cell["port_directions"]["EN"] = "input"
        cell["parameters"]["EN_POLARITY"] = "1"
        converted[gated] += 1

    for gated, count in converted.items():
        print("gate_to_enable: %s: %d registers" % (gates[gated][2], count))
        if count == 0:
            fail("gate %s clocks no register" % gates[gated][2])
    json.dump(design, open(target, "w"))



if __name__ == "__main__":
    main()
