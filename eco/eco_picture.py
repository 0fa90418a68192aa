#!/usr/bin/env python3
# =============================================================================
# eco_picture.py
# Picture of the ECO's new wiring over the block
# =============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"PICTURE FAIL: {message}")
    sys.exit(1)


def read_def(path):
    """Die polygon, components and the routing statements of each net."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    if not die:
        fail(f"{path} has no DIEAREA")
    points = [tuple(map(int, point)) for point in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    components = {}
    for name, master, x, y in re.findall(r"^    - (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                                         text, re.M):
        components[name] = (master, int(x), int(y))
    nets = {}
    body = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not body:
        fail(f"{path} has no NETS section")
    for entry in re.split(r"\n(?=    - )", body.group(1)):
        match = re.match(r"    - (\S+)", entry)
        if not match:
            continue
        statements = re.split(r"\n\s+(?:\+ ROUTED|NEW) ", entry)[1:]
        nets[match.group(1)] = {statement.strip().rstrip(";").strip() for statement in statements}
    return points, components, nets


def segments(statement):
    """Layer and the straight pieces of one routing statement."""
    words = statement.split()
    layer = words[0]
    points = []
    for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
        last = points[-1] if points else (0, 0)
        points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
    if "RECT" in statement:
        return layer, []
    return layer, list(zip(points, points[1:]))


def main():
    parser = argparse.ArgumentParser(description="Draw the ECO's new wiring and the spares it uses.")
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", help="DEF of the ECO layout")
    parser.add_argument("connections", help="spare pins that the ECO wired")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    die, _, start_nets = read_def(arguments.start)
    _, components, final_nets = read_def(arguments.final)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {name: layout.layer(number, 0) for number, name in
              enumerate(["outline", "sram", "spare", "register", "Metal1", "Metal2", "Metal3"], 1)}
    top.shapes(layers["outline"]).insert(db.Polygon([db.Point(x, y) for x, y in die]))

    # SRAMs as their placed boxes (the macro is 685.49 x 385.37 um)
    for name, (master, x, y) in components.items():
        if master.startswith("RM_IHPSG13"):
            top.shapes(layers["sram"]).insert(db.Box(x, y, x + 685490, y + 385370))

    # New wiring: every statement of a changed net that the start lacks
    drawn = 0
    for name, statements in final_nets.items():
        for statement in statements - start_nets.get(name, set()):
            layer, pieces = segments(statement)
            if layer not in ("Metal1", "Metal2", "Metal3"):
                if layer.startswith(("Metal", "TopMetal")):
                    fail(f"net {name} has new wire on {layer}")
                continue
            for (x1, y1), (x2, y2) in pieces:
                box = db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)).enlarged(2000, 2000)
                top.shapes(layers[layer]).insert(box)
                drawn += 1
    if drawn == 0:
        fail("no new wiring found")

    used = set()
    for line in open(arguments.connections):
        if line.strip():
            used.add(line.split()[0])
    for name in used:
        if name not in components:
            fail(f"spare {name} is not in the final DEF")
        _, x, y = components[name]
        top.shapes(layers["spare"]).insert(db.Box(x - 8000, y - 8000, x + 8000, y + 8000))
    for name, (master, x, y) in components.items():
        if re.match(r"u_config\.header_good\$|u_stream_in\.data_e0\\\[(8|9|[12]\d|3[01])\\\]\$", name):
            top.shapes(layers["register"]).insert(db.Box(x - 6000, y - 6000, x + 6000, y + 6000))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    styles = {
        "outline": (0xfafafa, 0x404040),
        "sram": (0xc8c8c8, 0x909090),
        "Metal1": (0x2e7d32, 0x2e7d32),
        "Metal2": (0xd32f2f, 0xd32f2f),
        "Metal3": (0x1565c0, 0x1565c0),
        "register": (0x000000, 0x000000),
        "spare": (0xf9a825, 0x000000),
    }
    for name, (fill, frame) in styles.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(arguments.width * 1927.8 / 3081.6)
    view.save_image(arguments.output, arguments.width, height)
    print(f"PICTURE PASS: {drawn} new wire pieces, {len(used)} spares, written to {arguments.output}")


if __name__ == "__main__":
    main()
