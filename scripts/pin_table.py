#!/usr/bin/env python3
# =============================================================================
# pin_table.py
# Pin and supply strap tables from the final DEF
# =============================================================================

import hashlib
import sys
import textwrap
from collections import Counter

USAGE = "usage: pin_table.py FINAL_DEF PIN_TABLE_RST SUPPLY_TABLE_RST"

# A pin belongs to an edge when its outer side lies this close to it.
EDGE_TOLERANCE_UM = 1.0


class DefError(Exception):
    pass


# =============================================================================
# DEF reading
# =============================================================================

def read_def(path):
    units = None
    die_points = None
    pins_declared = None
    pin_lines = []
    in_pins = False
    digest = hashlib.sha256()

    with open(path, "rb") as stream:
        for raw in stream:
            digest.update(raw)
            line = raw.decode("ascii", errors="replace")
            words = line.split()
            if not words:
                continue
            if in_pins:
                if words[:2] == ["END", "PINS"]:
                    in_pins = False
                else:
                    pin_lines.append(line)
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                if words[-1] != ";":
                    raise DefError("DIEAREA spans several lines, which is not handled")
                numbers = [word for word in words[1:] if word not in ("(", ")", ";")]
                die_points = [(int(numbers[i]), int(numbers[i + 1])) for i in range(0, len(numbers), 2)]
            elif words[0] == "PINS" and len(words) >= 2:
                pins_declared = int(words[1])
                in_pins = True

    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS line")
    if die_points is None:
        raise DefError("no DIEAREA line")
    if pins_declared is None:
        raise DefError("no PINS section")
    if in_pins:
        raise DefError("PINS section without END PINS")

    pins = parse_pins(" ".join(pin_lines).split(), units)
    if len(pins) != pins_declared:
        raise DefError(f"PINS declares {pins_declared} pins, {len(pins)} were read")
    return units, die_points, pins, digest.hexdigest()


def parse_pins(tokens, units):
    pins = []
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                pins.append(parse_pin(statement, units))
            statement = []
        else:
            statement.append(token)
    if statement:
        raise DefError(f"unterminated pin statement: {' '.join(statement[:6])}")
    return pins


def parse_pin(tokens, units):
    if tokens[0] != "-" or len(tokens) < 2:
        raise DefError(f"unparsed pin statement: {' '.join(tokens[:6])}")
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    index = 2

    def new_port():
        entry = {"shapes": [], "location": None}
        pin["ports"].append(entry)
        return entry

    def point(at):
        if tokens[at] != "(" or tokens[at + 3] != ")":
            raise DefError(f"pin {pin['name']}: expected a point at '{' '.join(tokens[at:at + 4])}'")
        return int(tokens[at + 1]), int(tokens[at + 2])

    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            index += 1
            continue
        if token in ("NET", "SPECIAL"):
            index += 2 if token == "NET" else 1
        elif token == "DIRECTION":
            pin["direction"] = tokens[index + 1]
            index += 2
        elif token == "USE":
            pin["use"] = tokens[index + 1]
            index += 2
        elif token == "PORT":
            port = new_port()
            index += 1
        elif token == "LAYER":
            if port is None:
                port = new_port()
            layer = tokens[index + 1]
            index += 2
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            (x1, y1), (x2, y2) = point(index), point(index + 4)
            port["shapes"].append((layer, x1, y1, x2, y2))
            index += 8
        elif token in ("FIXED", "PLACED", "COVER"):
            if port is None:
                port = new_port()
            x, y = point(index + 1)
            orientation = tokens[index + 5]
            if orientation != "N":
                raise DefError(f"pin {pin['name']}: orientation {orientation} is not handled")
            port["location"] = (x, y)
            index += 6
        else:
            raise DefError(f"pin {pin['name']}: unparsed keyword {token}")

    for entry in pin["ports"]:
        if entry["location"] is None:
            raise DefError(f"pin {pin['name']} is not placed")
        if not entry["shapes"]:
            raise DefError(f"pin {pin['name']} has no shape")
        x, y = entry["location"]
        entry["shapes"] = [(layer, (x + x1) / units, (y + y1) / units, (x + x2) / units, (y + y2) / units)
                           for layer, x1, y1, x2, y2 in entry["shapes"]]
    if not pin["ports"]:
        raise DefError(f"pin {pin['name']} has no port")
    return pin


# =============================================================================
# Outline edges
# =============================================================================

def outline_edges(points, units):
    points = [(x / units, y / units) for x, y in points]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    west = min(x for x, _ in points)
    east = max(x for x, _ in points)
    south = min(y for _, y in points)
    north = max(y for _, y in points)

    # Walk the outline with the inside on the left, so that the outward
    # normal of every edge is known.
    area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))
    if area < 0:
        points = points[::-1]

    edges = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2:
            facing = "east" if y2 > y1 else "west"
            position, low, high, vertical = x1, min(y1, y2), max(y1, y2), True
            outer = x1 in (west, east)
        elif y1 == y2:
            facing = "south" if x2 > x1 else "north"
            position, low, high, vertical = y1, min(x1, x2), max(x1, x2), False
            outer = y1 in (south, north)
        else:
            raise DefError("the die outline has an edge that is not horizontal or vertical")

        # An inner edge faces the cut-out, which is named from its own side.
        if outer:
            name = f"{facing} edge"
        else:
            opposite = {"east": "west", "west": "east", "north": "south", "south": "north"}[facing]
            name = f"notch's {opposite}-facing edge"
        edges.append({"name": name, "facing": facing, "vertical": vertical,
                      "position": position, "low": low, "high": high})

    # Tables follow the outline clockwise from the west edge.
    edges = edges[::-1]
    first = min(range(len(edges)), key=lambda i: (edges[i]["name"] != "west edge", i))
    return edges[first:] + edges[:first]


def edge_of(shape, edges):
    _, x1, y1, x2, y2 = shape
    best = None
    for edge in edges:
        if edge["vertical"]:
            outer_side = x2 if edge["facing"] == "east" else x1
            along_low, along_high = y1, y2
        else:
            outer_side = y2 if edge["facing"] == "north" else y1
            along_low, along_high = x1, x2
        distance = abs(edge["position"] - outer_side)
        if along_low < edge["low"] or along_high > edge["high"] or distance > EDGE_TOLERANCE_UM:
            continue
        if best is None or distance < best[1]:
            best = (edge, distance)
    return best


# =============================================================================
# Formatting
# =============================================================================

def um(value):
    text = f"{value:,.3f}"
    return text[:-1] if text.endswith("0") else text


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.wrap(text, width=76, break_on_hyphens=False) + [""]


def banner(name, description):
    rule = ".. " + "=" * 75
    return [rule, f".. {name}", f".. {description}", rule, ""]


def spacing_sentence(names, centres):
    steps = [round(abs(b - a), 3) for a, b in zip(centres, centres[1:])]
    if not steps:
        return ""
    pitch, _ = Counter(steps).most_common(1)[0]
    gaps = [f"{um(step)} um before {name}" for step, name in zip(steps, names[1:]) if step != pitch]
    sentence = f" Consecutive pins are {um(pitch)} um apart"
    if gaps:
        sentence += ", except " + " and ".join([", ".join(gaps[:-1]), gaps[-1]] if len(gaps) > 1 else gaps)
    return sentence + "."


# =============================================================================
# Signal pins by edge
# =============================================================================

def pin_tables(pins, edges, source, digest):
    by_edge = {edge["name"]: [] for edge in edges}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["ports"]) != 1 or len(pin["ports"][0]["shapes"]) != 1:
            raise DefError(f"signal pin {pin['name']} has more than one shape")
        shape = pin["ports"][0]["shapes"][0]
        found = edge_of(shape, edges)
        if found is None:
            raise DefError(f"signal pin {pin['name']} lies on no edge of the outline")
        edge, inset = found
        by_edge[edge["name"]].append((pin, shape, inset))

    lines = banner("pins.rst", "Pin tables generated by scripts/pin_table.py (make pin-table)")
    lines += paragraph(f"The tables below are generated from {source} (SHA-256 ``{digest[:16]}``).")

    empty = []
    for edge in edges:
        entries = by_edge[edge["name"]]
        if not entries:
            empty.append(edge["name"])
            continue

        # Vertical edges are listed from north to south, horizontal ones
        # from west to east.
        if edge["vertical"]:
            entries.sort(key=lambda entry: -(entry[1][2] + entry[1][4]))
            axis, order = "y", "north to south"
        else:
            entries.sort(key=lambda entry: entry[1][1] + entry[1][3])
            axis, order = "x", "west to east"

        names = [pin["name"] for pin, _, _ in entries]
        centres = [((s[2] + s[4]) if edge["vertical"] else (s[1] + s[3])) / 2 for _, s, _ in entries]
        sizes = {(s[0], round(abs(s[3] - s[1]), 3), round(abs(s[4] - s[2]), 3)) for _, s, _ in entries}
        insets = {round(inset, 3) for _, _, inset in entries}

        text = f"The {edge['name']} ({'x' if edge['vertical'] else 'y'} = {um(edge['position'])} um) holds {len(entries)} pins, listed from {order}."
        header = ["Pin", "Direction", "Layer", f"Centre {axis} (um)"]
        if len(sizes) == 1 and len(insets) == 1:
            layer, width_x, width_y = sizes.pop()
            depth, width = (width_x, width_y) if edge["vertical"] else (width_y, width_x)
            inset = insets.pop()
            place = "flush with the edge" if inset == 0 else f"with its outer side {um(inset)} um inside the edge"
            text += f" Each is a {layer} rectangle {um(width)} um wide and {um(depth)} um deep, {place}."
            rows = [[pin["name"], pin["direction"].lower(), shape[0], um(centre)]
                    for (pin, shape, _), centre in zip(entries, centres)]
        else:
            header += ["Size x by y (um)", "Inset (um)"]
            rows = [[pin["name"], pin["direction"].lower(), shape[0], um(centre),
                     f"{um(shape[3] - shape[1])} x {um(shape[4] - shape[2])}", um(inset)]
                    for (pin, shape, inset), centre in zip(entries, centres)]
        text += spacing_sentence(names, centres)
        lines += paragraph(text) + rst_table(header, rows) + [""]

    if empty:
        listed = f"{', the '.join(empty[:-1])} or the {empty[-1]}" if len(empty) > 1 else empty[0]
        lines += paragraph(f"No signal pin lies on the {listed}.")
    return lines


# =============================================================================
# Supply straps
# =============================================================================

def supply_table(pins, edges, source, digest):
    notch_x = [edge["position"] for edge in edges if edge["vertical"] and "notch" in edge["name"]]
    rows = []
    extents = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        shapes = [shape for port in pin["ports"] for shape in port["shapes"]]
        layers = {shape[0] for shape in shapes}
        widths = {round(shape[3] - shape[1], 3) for shape in shapes}
        if len(layers) != 1 or len(widths) != 1:
            raise DefError(f"supply pin {pin['name']}: straps of several layers or widths")
        if any(shape[4] - shape[2] <= shape[3] - shape[1] for shape in shapes):
            raise DefError(f"supply pin {pin['name']}: a strap that does not run north-south")
        centres = sorted(round((shape[1] + shape[3]) / 2, 3) for shape in shapes)
        steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        if len(steps) > 1:
            raise DefError(f"supply pin {pin['name']}: straps at an uneven pitch {sorted(steps)}")
        pitch = steps.pop() if steps else 0.0
        rows.append([pin["name"], layers.pop(), str(len(shapes)), um(widths.pop()), um(pitch),
                     um(centres[0]), um(centres[-1])])

        # Straps east of the notch's west-facing edge stop at its floor.
        groups = {}
        for shape in shapes:
            centre = (shape[1] + shape[3]) / 2
            key = "south of the notch" if notch_x and centre > notch_x[0] else "west of the notch"
            low, high, count = groups.get(key, (shape[2], shape[4], 0))
            groups[key] = (min(low, shape[2]), max(high, shape[4]), count + 1)
        for key in ("west of the notch", "south of the notch"):
            if key in groups:
                low, high, count = groups[key]
                extents.append([pin["name"], key, str(count), um(low), um(high)])

    if not rows:
        raise DefError("no supply pin in the PINS section")

    lines = banner("supply_pins.rst", "Supply strap tables generated by scripts/pin_table.py (make pin-table)")
    lines += paragraph(f"The supply pins of {source} (SHA-256 ``{digest[:16]}``) are the straps "
                       "listed in the following table. Every strap runs north-south, and the "
                       "centres lie at the first centre plus whole pitches.")
    lines += rst_table(["Net", "Layer", "Straps", "Width (um)", "Pitch (um)",
                        "First centre x (um)", "Last centre x (um)"], rows) + [""]
    lines += paragraph("The straps span the heights given in the following table.")
    lines += rst_table(["Net", "Straps", "Count", "From y (um)", "To y (um)"], extents) + [""]
    return lines


# =============================================================================
# Main
# =============================================================================

def main(arguments):
    if len(arguments) != 3:
        sys.exit(USAGE)
    def_path, pin_path, supply_path = arguments
    try:
        units, die_points, pins, digest = read_def(def_path)
        edges = outline_edges(die_points, units)
        pin_lines = pin_tables(pins, edges, def_path, digest)
        supply_lines = supply_table(pins, edges, def_path, digest)
    except (OSError, ValueError, IndexError, DefError) as error:
        sys.exit(f"Error: {def_path}: {error}")

    for path, lines in ((pin_path, pin_lines), (supply_path, supply_lines)):
        with open(path, "w") as stream:
            stream.write("\n".join(lines).rstrip() + "\n")
    print(f"Pin tables: {len(pins)} pins of {def_path} written to {pin_path} and {supply_path}")


if __name__ == "__main__":
    main(sys.argv[1:])
