#!/usr/bin/env python3
# =============================================================================
# eco_stuck_faults.py
# Stuck-at faults on listed netlist pins against a bench case
# =============================================================================

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNNER = os.path.join(ROOT, "tools", "run_stuck_faults.sh")
SELECT = "stuck_fault"


# =============================================================================
# Cell pins
# =============================================================================

def cell_inputs(path):
    inputs = {}
    module = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                module = re.match(r"module\s+(\w+)", line).group(1)
                inputs[module] = set()
            elif words[0] == "endmodule":
                module = None
            elif words[0] == "input" and module is not None:
                names = line.split("input", 1)[1].split(";")[0]
                inputs[module].update(re.sub(r"\[[^]]*\]", "", name).strip() for name in names.split(","))
    return inputs


# =============================================================================
# Netlist
# =============================================================================

# An escaped identifier runs from its backslash to the next white space. The
# layout database writes the same names with brackets escaped, so names are
# compared with every backslash removed.
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"(?m)^[ \t]*([A-Za-z_]\w*)[ \t]+({IDENTIFIER})\s*\(")
MODULE = re.compile(rf"(?m)^[ \t]*module[ \t]+({IDENTIFIER})")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def plain(name):
    return name.replace("\\", "").strip()


def closing(text, start):
    """Index of the parenthesis that closes the one before start."""
    depth = 1
    position = start
    while depth:
        character = text[position]
        if character == "\\":
            while not text[position].isspace():
                position += 1
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        position += 1
    return position - 1


def find_instances(text, wanted):
    found = {}
    modules = [(match.start(), plain(match.group(1))) for match in MODULE.finditer(text)]
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), plain(match.group(2))
        if cell in KEYWORDS or name not in wanted:
            continue
        if name in found:
            raise ValueError(f"instance {name} occurs twice")
        module = [module for start, module in modules if start < match.start()][-1]
        found[name] = (cell, module, match.end(), closing(text, match.end()))
    return found


def pin_span(text, begin, end, pin):
    match = re.compile(rf"\.{re.escape(pin)}\s*\(").search(text, begin, end)
    if match is None:
        return None
    return match.end(), closing(text, match.end())


# =============================================================================
# Faulted netlist
# =============================================================================

def plant(text, pins, inputs):
    wanted = {instance for instance, _ in pins}
    instances = find_instances(text, wanted)
    edits = []
    faults = []
    errors = []
    modules = set()
    for number, (instance, pin) in enumerate(pins):
        if instance not in instances:
            errors.append(f"{instance} {pin}: no such instance in the netlist")
            continue
        cell, module, begin, end = instances[instance]
        if pin not in inputs.get(cell, ()):
            errors.append(f"{instance} {pin}: not an input of {cell}")
            continue
        span = pin_span(text, begin, end, pin)
        if span is None or not text[span[0]:span[1]].strip():
            errors.append(f"{instance} {pin}: pin not connected")
            continue

        # Faults 2k+1 and 2k+2 hold the pin at 0 and at 1
        stuck_0 = 2 * number + 1
        stuck_1 = 2 * number + 2
        net = text[span[0]:span[1]]
        edits.append((span, f"{SELECT} == {stuck_0} ? 1'b0 : {SELECT} == {stuck_1} ? 1'b1 : {net.rstrip()} "))
        faults.append((stuck_0, instance, pin, 0, net.strip()))
        faults.append((stuck_1, instance, pin, 1, net.strip()))
        modules.add(module)
    if errors:
        raise ValueError("\n".join(errors))

    # The selection register goes at the head of each module body, ahead of
    # the connections that read it.
    for match in MODULE.finditer(text):
        if plain(match.group(1)) in modules:
            body = closing(text, text.index("(", match.end()) + 1)
            body = text.index(";", body) + 1
            edits.append(((body, body), f"\n integer {SELECT} = 0;\n"
                                        f" initial void'($value$plusargs(\"{SELECT}=%d\", {SELECT}));\n"))

    for (begin, end), replacement in sorted(edits, reverse=True):
        text = text[:begin] + replacement + text[end:]
    return text, faults


def read_pins(path):
    pins = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: expected 'INSTANCE PIN', got {line.strip()!r}")
            pins.append((plain(words[0]), words[1]))
    if not pins:
        raise ValueError(f"{path}: no pins listed")
    if len(set(pins)) != len(pins):
        raise ValueError(f"{path}: a pin is listed twice")
    return pins


# =============================================================================
# Runs
# =============================================================================

def verdict(path):
    if not os.path.exists(path):
        return "no log", None
    with open(path, errors="replace") as handle:
        text = handle.read()
    found = re.search(r"^CASE \S+: \d+ cycles, (\d+) mismatches", text, re.MULTILINE)
    mismatches = int(found.group(1)) if found else None
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if "BENCH FAIL" in text:
        return "fail", mismatches
    if lines and lines[-1] == "BENCH PASS":
        return "pass", mismatches
    return "no verdict", mismatches


def main():
    parser = argparse.ArgumentParser(
        description="Plant a stuck-at-0 and a stuck-at-1 fault on each listed input pin of a netlist, "
                    "one a run, and require the bench case to fail on each.")
    parser.add_argument("netlist", help="gate-level netlist of dms_top")
    parser.add_argument("pins", help="file of 'INSTANCE PIN' lines")
    parser.add_argument("--case", default="header", help="bench case (default header)")
    parser.add_argument("--source", default=os.path.join(ROOT, "build", "dms_eco", "src"),
                        help="folder holding the bench, the SRAM model and tests/cases (default the patched copy)")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2",
                                                         "libs.ref", "sg13g2_stdcell", "verilog",
                                                         "sg13g2_stdcell.v"),
                        help="Verilog models of the kit's cells")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "dms_eco", "stuck_faults"),
                        help="work folder (default build/dms_eco/stuck_faults)")
    arguments = parser.parse_args()

    case_file = os.path.join(arguments.source, "tests", "cases", arguments.case + ".stim.hex")
    if not os.path.exists(case_file):
        print(f"STUCK FAULTS ERROR: no case {arguments.case} in {arguments.source}")
        return 2
    try:
        pins = read_pins(arguments.pins)
        inputs = cell_inputs(arguments.cells)
        with open(arguments.netlist) as handle:
            text, faults = plant(handle.read(), pins, inputs)
    except (OSError, ValueError) as error:
        print(f"STUCK FAULTS ERROR: {error}")
        return 2

    os.makedirs(arguments.out, exist_ok=True)
    netlist = os.path.join(arguments.out, "faulted.v")
    with open(netlist, "w") as handle:
        handle.write(text)
    with open(os.path.join(arguments.out, "faults.txt"), "w") as handle:
        handle.write("".join(f"{number} {instance} {pin} {value} {net}\n"
                             for number, instance, pin, value, net in faults))

    # Fault 0 plants nothing
    result = subprocess.run([RUNNER, netlist, str(len(faults)), arguments.case, arguments.source, arguments.out])
    if result.returncode != 0:
        print(f"STUCK FAULTS ERROR: the runner failed (exit {result.returncode})")
        return 2

    logs = os.path.join(arguments.out, "runs")
    state, mismatches = verdict(os.path.join(logs, "0.log"))
    if state != "pass":
        print(f"STUCK FAULTS ERROR: case {arguments.case} does not pass without a fault ({state})")
        return 2
    print(f"PASS   no fault: case {arguments.case} passes")

    missed = []
    for number, instance, pin, value, net in faults:
        state, mismatches = verdict(os.path.join(logs, f"{number}.log"))
        label = f"{instance} {pin} stuck at {value} (net {net})"
        if state == "fail":
            print(f"CAUGHT {label}: {mismatches} mismatches")
        elif state == "pass":
            missed.append(label)
            print(f"MISSED {label}: case {arguments.case} passes; the pin is redundant or not reached")
        else:
            print(f"STUCK FAULTS ERROR: {label}: {state}, see {logs}/{number}.log")
            return 2

    caught = len(faults) - len(missed)
    print(f"STUCK FAULTS {'PASS' if not missed else 'FAIL'}: {caught} of {len(faults)} caught"
          f" on {len(pins)} pins, case {arguments.case}")
    return 0 if not missed else 1


if __name__ == "__main__":
    sys.exit(main())
