#!/usr/bin/env python3
# =============================================================================
# compare_layers.py
# Layer changes of a metal-only ECO against its start
# =============================================================================

import argparse
import multiprocessing
import os
import re
import sys
import time
from collections import Counter

ROUTING_LAYERS = [
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
    "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2",
]
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
STATEMENT_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class CheckError(Exception):
    pass


def fail(message):
    print(f"LAYERS FAIL: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Layer map
# -----------------------------------------------------------------------------
def read_layer_map(path):
    """GDS layer and datatype of the drawn routing shapes of each layer."""
    drawn = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 4 or fields[0].startswith("#"):
                continue
            name, kinds, layer, datatype = fields
            if name in drawn or not {"NET", "VIA"} & set(kinds.split(",")):
                continue
            drawn[name] = (int(layer), int(datatype))

    missing = [name for name in ROUTING_LAYERS if name not in drawn]
    if missing:
        raise CheckError(f"{path} gives no NET or VIA row for {', '.join(missing)}")
    return {name: drawn[name] for name in ROUTING_LAYERS}


# -----------------------------------------------------------------------------
# GDS comparison
# -----------------------------------------------------------------------------
# Each worker reads both files once and keeps them for every layer it takes.
# An error at reading is kept and raised by the first job, because a failing
# pool initializer would be restarted without end.
WORKER = {}


def start_worker(start_gds, final_gds):
    try:
        import klayout.db as db
        layouts = []
        for path in (start_gds, final_gds):
            layout = db.Layout()
            layout.read(path)
            layouts.append(layout)
        WORKER["layouts"] = layouts
        WORKER["store"] = db.DeepShapeStore()
    except Exception as error:
        WORKER["error"] = f"cannot read the GDS files: {error}"


def compare_gds_layer(name, layer, datatype):
    if "error" in WORKER:
        raise CheckError(WORKER["error"])

    import klayout.db as db
    regions = []
    for layout in WORKER["layouts"]:
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
        else:
            shapes = layout.top_cell().begin_shapes_rec(index)
            regions.append(db.Region(shapes, WORKER["store"]))
    start, final = regions

    dbu = WORKER["layouts"][0].dbu
    area = (start ^ final).area() * dbu * dbu

    # Shapes are counted as drawn. Merged, a via pad inside a cell pin would
    # vanish from the count.
    start.merged_semantics = False
    final.merged_semantics = False
    added = final.not_in(start).count()
    removed = start.not_in(final).count()
    return name, added, removed, area


def gds_tops():
    """Top cell and database unit of both files."""
    if "error" in WORKER:
        raise CheckError(WORKER["error"])
    result = []
    for layout in WORKER["layouts"]:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"a GDS file has {len(tops)} top cells, expected one")
        result.append((tops[0].name, layout.dbu))
    return result


# -----------------------------------------------------------------------------
# DEF sections
# -----------------------------------------------------------------------------
def read_def(path):
    """Lines of the VIAS, COMPONENTS, SPECIALNETS and NETS sections."""
    sections = {}
    current = None
    with open(path) as stream:
        for line in stream:
            if current is None:
                fields = line.split(None, 1)
                if fields and fields[0] in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
                    current = fields[0]
                    if current in sections:
                        raise CheckError(f"{path} has two {current} sections")
                    sections[current] = []
                continue
            if line.startswith("END ") and line.split()[1] == current:
                current = None
                continue
            sections[current].append(line)

    if current is not None:
        raise CheckError(f"{path} ends inside its {current} section")
    for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
        if name not in sections:
            raise CheckError(f"{path} has no {name} section")
    sections.setdefault("VIAS", [])
    return sections


def statements(lines):
    """Text of each '- name ... ;' statement of a section, by name."""
    result = {}
    block = []
    for line in lines:
        if line.lstrip().startswith("- ") and not block:
            block = [line]
        elif block:
            block.append(line)
        else:
            continue
        if line.rstrip().endswith(";"):
            text = "".join(block)
            name = text.split(None, 2)[1]
            if name in result:
                raise CheckError(f"statement {name} appears twice")
            result[name] = text
            block = []
    if block:
        raise CheckError("section ends inside a statement")
    return result


def via_layers(vias_lines):
    """Bottom, cut and top layer of each via that the DEF defines itself."""
    layers = {}
    for name, text in statements(vias_lines).items():
        found = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
        if found:
            layers[name] = found.groups()
        else:
            named = re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", text)
            ordered = sorted(set(named), key=ROUTING_LAYERS.index)
            if len(ordered) == 3:
                layers[name] = tuple(ordered)
    return layers


def tech_via_layers(name):
    """Vias of the technology are named after their cut (Via2_YX, TopVia1_EW)."""
    found = re.match(r"(Via[1-4]|TopVia[12])_", name)
    if not found:
        return None
    cut = ROUTING_LAYERS.index(found.group(1))
    return tuple(ROUTING_LAYERS[cut - 1:cut + 2])


# -----------------------------------------------------------------------------
# Placement and power grid
# -----------------------------------------------------------------------------
def placements(lines):
    result = {}
    for name, text in statements(lines).items():
        tokens = text.replace("(", " ( ").replace(")", " ) ").split()
        master = tokens[2]
        place = ("UNPLACED",)
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in tokens:
                at = tokens.index(keyword)
                place = (tokens[at + 2], tokens[at + 3], tokens[at + 5])
                break
        result[name] = (master, place)
    return result


def compare_components(start_lines, final_lines):
    if start_lines == final_lines:
        return []
    start = placements(start_lines)
    final = placements(final_lines)

    missing = sorted(set(start) - set(final))
    added = sorted(set(final) - set(start))
    moved = sorted(name for name in set(start) & set(final) if start[name] != final[name])
    problems = []
    if missing:
        problems.append(f"{len(missing)} instances gone (first {missing[0]})")
    if added:
        problems.append(f"{len(added)} instances added (first {added[0]})")
    if moved:
        name = moved[0]
        problems.append(f"{len(moved)} instances changed master, location or orientation "
                        f"(first {name}: {format_place(start[name])} to {format_place(final[name])})")
    return problems


def format_place(entry):
    master, place = entry
    return f"{master} {' '.join(place)}"


def compare_special_nets(start_lines, final_lines):
    start = [line.split() for line in start_lines]
    final = [line.split() for line in final_lines]
    if start == final:
        return []
    for number, (old, new) in enumerate(zip(start, final), 1):
        if old != new:
            return [f"SPECIALNETS differ at line {number} of the section: '{' '.join(new)[:80]}'"]
    return [f"SPECIALNETS differ in length ({len(start)} and {len(final)} lines)"]


# -----------------------------------------------------------------------------
# Net routing
# -----------------------------------------------------------------------------
class NetParser:
    def __init__(self, vias):
        self.vias = vias

    def layers_of_via(self, name):
        layers = self.vias.get(name) or tech_via_layers(name)
        if layers is None:
            raise CheckError(f"via {name} is neither defined in the DEF nor a technology via")
        return layers

    def parse(self, text):
        """Connections and the shapes on each layer of one net statement."""
        tokens = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
        end = len(tokens)
        i = 2
        connections = []
        while i < end and tokens[i] == "(":
            close = tokens.index(")", i)
            connections.append(tuple(tokens[i + 1:close]))
            i = close + 1

        shapes = {}
        rule = ""
        while i < end:
            token = tokens[i]
            if token == ";":
                break
            if token in ("+", "NEW"):
                keyword = tokens[i + 1]
                if token == "NEW" or keyword in STATEMENT_KEYWORDS:
                    start = i + (1 if token == "NEW" else 2)
                    stop = start
                    while stop < end and tokens[stop] not in ("+", "NEW", ";"):
                        stop += 1
                    self.statement(tokens[start:stop], rule, shapes)
                    i = stop
                    continue
                if keyword in ("SHIELD", "SUBNET"):
                    raise CheckError(f"net {tokens[1]} has {keyword} wiring, which is not compared")
                if keyword == "NONDEFAULTRULE":
                    rule = tokens[i + 2]
                i += 2
                continue
            i += 1
        return sorted(connections), shapes

    def statement(self, tokens, rule, shapes):
        layer = tokens[0]
        i = 1
        while i < len(tokens) and tokens[i] in ("TAPER", "TAPERRULE", "STYLE"):
            if tokens[i] == "TAPER":
                rule = "TAPER"
                i += 1
            else:
                rule = f"{tokens[i]} {tokens[i + 1]}"
                i += 2

        previous = None
        virtual = False
        mask = ""
        drawn = False
        while i < len(tokens):
            token = tokens[i]
            if token == "(":
                close = tokens.index(")", i)
                values = tokens[i + 1:close]
                if previous is None and "*" in values[:2]:
                    raise CheckError(f"wire on {layer} starts with a '*' coordinate")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                point = (x, y, values[2] if len(values) > 2 else "")
                if previous is not None and not virtual:
                    ends = tuple(sorted((previous, point)))
                    add_shape(shapes, layer, ("wire", rule, mask) + ends)
                    drawn = True
                    mask = ""
                virtual = False
                previous = point
                i = close + 1
            elif token == "RECT":
                close = tokens.index(")", i)
                left, bottom, right, top = (int(value) for value in tokens[i + 2:close])
                x, y = previous[0], previous[1]
                add_shape(shapes, layer, ("rect", mask, x + left, y + bottom, x + right, y + top))
                drawn = True
                mask = ""
                i = close + 1
            elif token == "VIRTUAL":
                virtual = True
                i += 1
            elif token == "MASK":
                mask = tokens[i + 1]
                i += 2
            else:
                orientation = ""
                if i + 1 < len(tokens) and tokens[i + 1] in ORIENTATIONS:
                    orientation = tokens[i + 1]
                bottom, cut, top = self.layers_of_via(token)
                key = ("via", token, mask, orientation, previous[0], previous[1])
                for via_layer in (bottom, cut, top):
                    add_shape(shapes, via_layer, key)
                layer = top if layer == bottom else bottom
                drawn = True
                mask = ""
                i += 2 if orientation else 1

        if not drawn and previous is not None:
            add_shape(shapes, layer, ("point", rule) + previous)


def add_shape(shapes, layer, key):
    if layer not in ROUTING_LAYERS:
        raise CheckError(f"net shape on unknown layer {layer}")
    shapes.setdefault(layer, Counter())[key] += 1


def compare_nets(start_sections, final_sections):
    """Nets changed on each layer, and the counts of the whole comparison."""
    start_nets = statements(start_sections["NETS"])
    final_nets = statements(final_sections["NETS"])
    start_vias = statements(start_sections["VIAS"])
    final_vias = statements(final_sections["VIAS"])
    redefined = [name for name in set(start_vias) & set(final_vias)
                 if start_vias[name].split() != final_vias[name].split()]
    if redefined:
        raise CheckError(f"via {sorted(redefined)[0]} is defined differently in the two DEFs")
    start_parser = NetParser(via_layers(start_sections["VIAS"]))
    final_parser = NetParser(via_layers(final_sections["VIAS"]))

    changed_on = Counter()
    changed = 0
    connections_changed = 0
    for name in sorted(set(start_nets) | set(final_nets)):
        old_text = start_nets.get(name)
        new_text = final_nets.get(name)
        if old_text == new_text:
            continue
        old_connections, old_shapes = start_parser.parse(old_text) if old_text else ([], {})
        new_connections, new_shapes = final_parser.parse(new_text) if new_text else ([], {})
        if old_connections != new_connections:
            connections_changed += 1
        layers = [layer for layer in ROUTING_LAYERS
                  if old_shapes.get(layer, Counter()) != new_shapes.get(layer, Counter())]
        if layers:
            changed += 1
            changed_on.update(layers)

    summary = {
        "changed": changed,
        "connections": connections_changed,
        "added": len(set(final_nets) - set(start_nets)),
        "removed": len(set(start_nets) - set(final_nets)),
    }
    return changed_on, summary


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def table(gds, nets_changed, frozen):
    lines = [f"{'layer':<10} {'shapes added':>13} {'shapes removed':>15} "
             f"{'area changed (um2)':>19} {'nets changed':>13}  frozen"]
    for name in ROUTING_LAYERS:
        added, removed, area = gds[name]
        mark = "yes" if name in frozen else ""
        lines.append(f"{name:<10} {added:>13} {removed:>15} {area:>19.3f} "
                     f"{nets_changed[name]:>13}  {mark}")
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Compare the routing layers, placement and power grid of two layouts.")
    parser.add_argument("start_gds")
    parser.add_argument("final_gds")
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    parser.add_argument("--map", required=True, help="GDS layer map of the PDK")
    parser.add_argument("--frozen", required=True,
                        help="comma-separated layers that must not change")
    parser.add_argument("--report", help="file that receives the table and the result")
    parser.add_argument("--jobs", type=int, default=3, help="GDS comparison processes")
    arguments = parser.parse_args()
    began = time.time()

    frozen = [name for name in arguments.frozen.split(",") if name]
    unknown = [name for name in frozen if name not in ROUTING_LAYERS]
    if unknown:
        fail(f"unknown frozen layer {', '.join(unknown)}")
    for path in (arguments.start_gds, arguments.final_gds, arguments.start_def,
                 arguments.final_def, arguments.map):
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            fail(f"cannot read {path}")

    try:
        layer_map = read_layer_map(arguments.map)
    except (CheckError, OSError) as error:
        fail(str(error))

    # GDS layers in the pool while the DEFs are read here
    context = multiprocessing.get_context("fork")
    pool = context.Pool(arguments.jobs, start_worker, (arguments.start_gds, arguments.final_gds))
    tops = pool.apply_async(gds_tops)
    jobs = [pool.apply_async(compare_gds_layer, (name,) + layer_map[name]) for name in ROUTING_LAYERS]
    pool.close()

    problems = []
    try:
        start_sections = read_def(arguments.start_def)
        final_sections = read_def(arguments.final_def)
        problems += compare_components(start_sections["COMPONENTS"], final_sections["COMPONENTS"])
        problems += compare_special_nets(start_sections["SPECIALNETS"], final_sections["SPECIALNETS"])
        nets_changed, summary = compare_nets(start_sections, final_sections)
        del start_sections, final_sections

        (start_top, start_dbu), (final_top, final_dbu) = tops.get()
        if start_top != final_top:
            raise CheckError(f"top cells differ ({start_top} and {final_top})")
        if start_dbu != final_dbu:
            raise CheckError(f"database units differ ({start_dbu} and {final_dbu})")
        gds = {}
        for job in jobs:
            name, added, removed, area = job.get()
            gds[name] = (added, removed, area)
    except CheckError as error:
        pool.terminate()
        fail(str(error))
    except Exception as error:
        pool.terminate()
        fail(f"{type(error).__name__}: {error}")
    pool.join()

    # Frozen layers
    for name in frozen:
        added, removed, area = gds[name]
        if added or removed or area:
            problems.append(f"frozen layer {name} differs in the GDS "
                            f"({added} shapes added, {removed} removed, {area:.3f} um2)")
        if nets_changed[name]:
            problems.append(f"frozen layer {name} differs in the DEF on {nets_changed[name]} nets")

    lines = table(gds, nets_changed, frozen)
    lines.append("")
    lines.append(f"nets with changed routing   {summary['changed']}")
    lines.append(f"nets with changed pins      {summary['connections']}")
    lines.append(f"nets only in the final      {summary['added']}")
    lines.append(f"nets only in the start      {summary['removed']}")
    lines.append(f"run time                    {time.time() - began:.0f} s")

    changed_layers = [name for name in ROUTING_LAYERS
                      if any(gds[name]) or nets_changed[name]]
    if problems:
        result = f"LAYERS FAIL: {'; '.join(problems)}"
    else:
        result = (f"LAYERS PASS: {summary['changed']} nets changed on "
                  f"{', '.join(changed_layers) or 'no layer'}, frozen layers, "
                  f"placement and power grid unchanged")
    lines.append(result)

    print("\n".join(lines))
    if arguments.report:
        try:
            with open(arguments.report, "w") as stream:
                stream.write("\n".join(lines) + "\n")
        except OSError as error:
            fail(f"cannot write {arguments.report}: {error}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
