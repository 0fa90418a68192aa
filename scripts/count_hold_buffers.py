#!/usr/bin/env python3
# =============================================================================
# count_hold_buffers.py
# Hold buffers of a layout by delayed pin and class
# =============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Pin directions from the LEF views
# -----------------------------------------------------------------------------
def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            with open(path) as stream:
                lines = stream.read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        macro = None
        pin = None
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO" and len(fields) > 1:
                macro = fields[1]
                masters[macro] = {"pins": {}, "block": False}
            elif macro is None:
                continue
            elif fields[0] == "CLASS" and len(fields) > 1 and pin is None:
                masters[macro]["block"] = fields[1] == "BLOCK"
            elif fields[0] == "PIN" and len(fields) > 1:
                pin = fields[1]
                masters[macro]["pins"][pin] = None
            elif fields[0] == "DIRECTION" and pin is not None:
                masters[macro]["pins"][pin] = fields[1]
            elif fields[0] == "END" and len(fields) > 1:
                if fields[1] == pin:
                    pin = None
                elif fields[1] == macro:
                    macro = None
    if not masters:
        raise CheckError("the LEF views hold no MACRO")
    return masters


# -----------------------------------------------------------------------------
# Components and nets of the DEF
# -----------------------------------------------------------------------------
def statements(lines, section):
    inside = False
    text = []
    for line in lines:
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " "):
                inside = True
            continue
        if stripped.startswith("END " + section):
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise CheckError(f"the DEF has no complete {section} section")


def read_def(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")

    components = {}
    for statement in statements(lines, "COMPONENTS"):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            raise CheckError(f"unparsed component line: {statement[:80]}")
        components[fields[1]] = fields[2]
    if not components:
        raise CheckError(f"{path} holds no components")

    nets = {}
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for statement in statements(lines, "NETS"):
        fields = statement.split()
        if len(fields) < 2 or fields[0] != "-":
            raise CheckError(f"unparsed net line: {statement[:80]}")
        head = statement.split(" + ", 1)[0]
        nets[fields[1]] = connection.findall(head)
    if not nets:
        raise CheckError(f"{path} holds no nets")
    return components, nets


# -----------------------------------------------------------------------------
# Classes of delayed pins
# -----------------------------------------------------------------------------
CONFIG_SETS = [("staging", "staging"), ("shadow", "shadow"), ("active", "active")]


def plain(name):
    return name.replace("\\", "")


def register_class(instance, pin):
    name = plain(instance)
    if pin == "SCD":
        if name.startswith("u_config."):
            return "configuration scan input"
        return "other scan link"
    if pin == "RESET_B":
        return "register reset"
    if name.startswith("u_config."):
        for label, pattern in CONFIG_SETS:
            if re.match(rf"u_config\.{pattern}\[", name):
                return f"configuration {label} D"
        return "configuration other D"
    if name.startswith("u_mbist") or re.match(r"u_line_buffer\.g_pair\[\d+\]\.u_test\.", name):
        return "memory test register D"
    if name.startswith("u_stream_in."):
        return "input register D"
    return "other register D"


def pin_class(instance, pin, master, masters):
    if instance == "PIN":
        return "output port " + plain(pin).split("[")[0]
    view = masters[master]
    if view["block"]:
        if "BIST" in pin:
            return "memory test BIST pin"
        return "SRAM input"
    if "CLK" in view["pins"] and "D" in view["pins"] and pin in ("D", "SCD", "RESET_B"):
        return register_class(instance, pin)
    return "logic input"


# -----------------------------------------------------------------------------
# Count
# -----------------------------------------------------------------------------
def count(def_path, lef_paths, prefix):
    masters = read_lef(lef_paths)
    components, nets = read_def(def_path)

    unknown = sorted({master for master in components.values() if master not in masters})
    if unknown:
        raise CheckError(f"no LEF view of {', '.join(unknown[:5])}")

    def direction(instance, pin):
        if instance == "PIN":
            return "INPUT"
        pins = masters[components[instance]]["pins"]
        if pin not in pins:
            raise CheckError(f"{components[instance]} has no pin {pin} ({plain(instance)})")
        return pins[pin]

    hold = re.compile(rf"^{re.escape(prefix)}\d+$")
    buffers = sorted(name for name in components if hold.match(name))

    # Input net and output net of each hold buffer
    net_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance in components or instance == "PIN":
                net_of[(instance, pin)] = net
    outputs = {}
    for name in buffers:
        pins = masters[components[name]]["pins"]
        out = [pin for pin, way in pins.items() if way == "OUTPUT"]
        if len(out) != 1 or (name, out[0]) not in net_of:
            raise CheckError(f"hold buffer {name} has no driven output net")
        outputs[name] = net_of[(name, out[0])]
        ins = [pin for pin, way in pins.items() if way == "INPUT"]
        if len(ins) != 1 or (name, ins[0]) not in net_of:
            raise CheckError(f"hold buffer {name} has no input net")
        drivers = [(i, p) for i, p in nets[net_of[(name, ins[0])]] if i == "PIN" or direction(i, p) == "OUTPUT"]
        if not drivers:
            raise CheckError(f"the input net of hold buffer {name} has no driver")

    # The pins that each buffer delays, through any further hold buffers
    def delayed(name, seen):
        found = []
        loads = [(i, p) for i, p in nets[outputs[name]] if direction(i, p) != "OUTPUT" and i != name]
        if not loads:
            raise CheckError(f"hold buffer {name} drives no load")
        for instance, pin in loads:
            if instance in outputs:
                if instance in seen:
                    raise CheckError(f"hold buffers form a loop at {instance}")
                found.extend(delayed(instance, seen | {instance}))
            else:
                found.append(port_behind(instance, pin))
        return found

    # A port's own buffer stands for the port that it drives.
    def port_behind(instance, pin):
        if instance == "PIN":
            return instance, pin
        pins = masters[components[instance]]["pins"]
        ins = [p for p, way in pins.items() if way == "INPUT"]
        out = [p for p, way in pins.items() if way == "OUTPUT"]
        if len(ins) != 1 or len(out) != 1 or (instance, out[0]) not in net_of:
            return instance, pin
        ports = [p for i, p in nets[net_of[(instance, out[0])]] if i == "PIN"]
        return ("PIN", ports[0]) if len(ports) == 1 else (instance, pin)

    buffer_class = {}
    class_pins = defaultdict(set)
    for name in buffers:
        classes = set()
        for instance, pin in delayed(name, {name}):
            master = components.get(instance, "")
            kind = pin_class(instance, pin, master, masters)
            classes.add(kind)
            class_pins[kind].add((instance, pin))
        buffer_class[name] = "mixed: " + " + ".join(sorted(classes)) if len(classes) > 1 else classes.pop()
    return buffers, components, buffer_class, class_pins


def main():
    parser = argparse.ArgumentParser(description="Count the hold buffers of a layout by class.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF views")
    parser.add_argument("--prefix", default="hold", help="instance name prefix of hold buffers")
    parser.add_argument("--max", type=int, help="fail when the layout holds more buffers")
    parser.add_argument("--report", help="file for the table and the per-buffer list")
    arguments = parser.parse_args()

    try:
        buffers, components, buffer_class, class_pins = count(arguments.def_file, arguments.lef,
                                                              arguments.prefix)
    except CheckError as error:
        print(f"HOLD COUNT FAIL: {error}")
        return 1

    by_class = Counter(buffer_class.values())
    by_master = Counter(components[name] for name in buffers)
    lines = [f"{'class':64} {'buffers':>8} {'pins':>6}"]
    for kind in sorted(set(by_class) | set(class_pins)):
        lines.append(f"{kind:64} {by_class.get(kind, 0):8d} {len(class_pins.get(kind, ())):6d}")
    lines.append(f"{'total':64} {len(buffers):8d}")
    lines.append("")
    lines.append(f"{'master':32} {'buffers':>8}")
    for master, number in sorted(by_master.items()):
        lines.append(f"{master:32} {number:8d}")
    print("\n".join(lines))

    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write("\n".join(lines) + "\n\n")
            for name in buffers:
                stream.write(f"{name} {components[name]} {buffer_class[name]}\n")

    verdict = f"{len(buffers)} hold buffers in {arguments.def_file}"
    if arguments.max is not None and len(buffers) > arguments.max:
        print(f"HOLD COUNT FAIL: {verdict}, more than {arguments.max}")
        return 1
    print(f"HOLD COUNT PASS: {verdict}" + (f", at most {arguments.max}" if arguments.max is not None else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
