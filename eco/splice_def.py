#!/usr/bin/env python3
# =============================================================================
# splice_def.py
# ECO wiring spliced into the start layout's DEF
# =============================================================================

import argparse
import re
import sys


def fail(message):
    print(f"SPLICE FAIL: {message}")
    sys.exit(1)


def def_name(name):
    """The database holds names as DEF writes them, brackets escaped."""
    return name


def def_pin(pin):
    instance, terminal = pin.rsplit("/", 1)
    return f"( {def_name(instance)} {terminal} )"


# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------
def read_def(path):
    """Lines before NETS, the net entries in order, and the lines after."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = next((index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    end = next((index for index, line in enumerate(lines) if line == "END NETS"), None)
    if start is None or end is None:
        fail(f"{path} has no NETS section")
    nets = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^    - (\S+)", line)
        if match:
            current = match.group(1)
            if current in nets:
                fail(f"net {current} stands twice in {path}")
            nets[current] = []
            order.append(current)
        elif current is None:
            fail(f"unexpected line in the NETS section of {path}: {line}")
        nets[current].append(line)
    return lines[:start + 1], nets, order, lines[end:]


def split_entry(lines):
    """Pin part and routing part of one net entry."""
    text = "\n".join(lines)
    match = re.search(r"\n\s+\+ ROUTED ", text)
    if not match:
        return text, ""
    return text[:match.start()], text[match.start():]


def pin_part(lines):
    return split_entry(lines)[0].rstrip(" ;\n")


def entry_pins(lines):
    head, _ = split_entry(lines)
    return re.findall(r"\( (\S+) (\S+) \)", head.split(" + ")[0])


def section(lines, name):
    start = next((index for index, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((index for index, line in enumerate(lines) if line == f"END {name}"), None)
    if start is None or end is None:
        fail(f"no {name} section")
    return lines[start:end + 1]


def main():
    parser = argparse.ArgumentParser(description="Splice the ECO route into the start DEF.")
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("route", help="DEF written after the ECO route")
    parser.add_argument("nets", help="net classes written by the ECO stage")
    parser.add_argument("output", help="spliced DEF")
    arguments = parser.parse_args()

    start_head, start_nets, start_order, start_tail = read_def(arguments.start)
    route_head, route_nets, route_order, route_tail = read_def(arguments.route)

    classes = {}
    branches = {}
    for line in open(arguments.nets):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        name = def_name(words[1])
        classes[name] = words[0]
        if words[0] == "branch":
            branches[name] = (words[2], words[3], int(words[4]), int(words[5]), words[6:])

    # Everything but the nets stays as it was: cells, pins, rows and tracks.
    # The held wires of the route's own special shapes are left out.
    def frame(head, tail):
        lines = [line for line in head[:-1] + tail if not line.startswith("#")]
        if any(line.startswith("SPECIALNETS ") for line in lines):
            special = section(lines, "SPECIALNETS")
            first = lines.index(special[0])
            lines = lines[:first] + lines[first + len(special):]
        return lines

    if frame(start_head, start_tail) != frame(route_head, route_tail):
        fail("cells, pins, rows or tracks differ after the ECO route")
    start_special = section(start_head + start_tail, "SPECIALNETS")

    # Nets outside the edit were held during the route and come from the
    # start. Their pins must be the same.
    for name in start_order:
        if name not in route_nets:
            fail(f"net {name} is missing after the ECO route")
        if name not in classes and pin_part(start_nets[name]) != pin_part(route_nets[name]):
            fail(f"net {name}, which the edit does not touch, has other pins after the ECO route")
    for name in route_order:
        if name not in start_nets and classes.get(name) not in ("new", "held"):
            fail(f"net {name} appears after the ECO route but is not a new net of the edit")
    for name, kind in classes.items():
        if name not in route_nets and kind != "held":
            fail(f"{kind} net {name} is not in the routed DEF")

    # ------------------------------------------------------------------------
    # Spliced entries
    # ------------------------------------------------------------------------
    spliced = dict(start_nets)
    counts = {"new": 0, "rerouted": 0, "branch": 0, "held": 0}
    for name, kind in classes.items():
        counts[kind] += 1
        if kind == "held":
            continue
        if kind in ("new", "rerouted"):
            spliced[name] = route_nets[name]
            continue

        anchor, via, via_x, via_y, new_pins = branches[name]
        route_pins = {f"( {instance} {pin} )" for instance, pin in entry_pins(route_nets[name])}
        wanted = {def_pin(pin) for pin in [anchor] + new_pins}
        if route_pins != wanted:
            fail(f"branch net {name} was routed with pins {sorted(route_pins)}, not {sorted(wanted)}")
        head, routing = split_entry(start_nets[name])
        _, branch = split_entry(route_nets[name])
        if not routing.rstrip().endswith(";") or not branch.rstrip().endswith(";"):
            fail(f"net {name} has a route that does not end with a semicolon")
        if " + " not in head:
            fail(f"net {name} has no attribute after its pins")
        pins_end = head.index(" + ")
        head = head[:pins_end] + "".join(f" {def_pin(pin)}" for pin in new_pins) + head[pins_end:]

        # The via on the pin that stayed is the start's own. The branch
        # either keeps it, and it is dropped here, or joins the start's wire
        # beside it.
        statements = re.split(r"\n\s+(?:\+ ROUTED|NEW) ", branch.rstrip().rstrip(";").rstrip())
        statements = [statement.strip() for statement in statements if statement.strip()]
        own = f"Metal1 ( {via_x} {via_y} ) {via}"
        if statements.count(own) > 1:
            fail(f"branch of net {name} holds the pin's via {own} more than once")
        if own in statements:
            statements.remove(own)
        if not statements:
            fail(f"branch of net {name} is empty")
        branch = "".join(f"\n      NEW {statement}" for statement in statements) + " ;"
        text = head + routing.rstrip()[:-1].rstrip() + branch
        spliced[name] = text.split("\n")

    order = start_order + [name for name in route_order if classes.get(name) == "new"]
    nets_line = start_head[-1]
    if not re.match(r"^NETS \d+ ;$", nets_line):
        fail(f"unexpected NETS line {nets_line}")
    body = [line for name in order for line in spliced[name]]
    output = start_head[:-1] + [f"NETS {len(order)} ;"] + body + start_tail

    # The DEF writer puts the supply pins first, but the release database
    # holds them last, which the abstract's pin order follows. They are
    # moved to the end of the section, so that the database read from this
    # DEF writes the release's abstract.
    pins = section(output, "PINS")
    first = output.index(pins[0])
    entries = []
    for line in pins[1:-1]:
        if line.startswith("    - "):
            entries.append([])
        if not entries:
            fail(f"unexpected line in the PINS section: {line}")
        entries[-1].append(line)
    supply = [entry for entry in entries if re.search(r"\+ USE (POWER|GROUND)", entry[0])]
    signal = [entry for entry in entries if entry not in supply]
    output[first + 1:first + len(pins) - 1] = [line for entry in signal + supply for line in entry]
    if section(output, "SPECIALNETS") != start_special:
        fail("the supply wiring of the spliced DEF differs from the start")
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(output))
    print(f"SPLICE PASS: {counts['new']} new nets, {counts['rerouted']} routed again, "
          f"{counts['branch']} with a branch; {len(start_order)} start nets, "
          f"{len(start_order) - counts['rerouted'] - counts['branch']} of them untouched")


if __name__ == "__main__":
    main()
