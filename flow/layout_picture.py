# ----------------------------------------------------------------------
# layout_picture.py
# Pictures of a level's floorplan and clock tree
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Layers of the picture, drawn in this order, with their colours
LAYERS = [
    ("die", 0x202020, 0x606060),
    ("regions", 0x303850, 0x8090c0),
    ("cells", 0x5a6e8c, 0x5a6e8c),
    ("clock cells", 0xe0a020, 0xe0a020),
    ("partitions", 0x2e6b3a, 0x70c080),
    ("banks", 0x7a2e6b, 0xd070c0),
    ("clock", 0xf0d040, 0xf0d040),
]


def read_lefs(paths):
    """Size, class, output pins and pin shapes of each macro."""
    macros = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    pin = None
                    macros[name] = {"size": None, "class": "", "outputs": set(), "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    macros[name]["outputs"].add(pin)
                elif name and pin and words[0] in ("RECT", "POLYGON"):
                    numbers = [float(n) for n in re.findall(r"-?\d+\.?\d*", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    box = (min(xs), min(ys), max(xs), max(ys))
                    known = macros[name]["pins"].get(pin, box)
                    macros[name]["pins"][pin] = (min(known[0], box[0]), min(known[1], box[1]),
                                                 max(known[2], box[2]), max(known[3], box[3]))
                elif name and pin and words[0] == "END" and words[1:] == [pin]:
                    pin = None
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return macros


# DEF orientation as KLayout's rotation and mirror
ORIENTATIONS = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True),
}


def placement(size, x, y, orient):
    """Transformation from a macro's own frame to the die, in nm."""
    rotation, mirror = ORIENTATIONS.get(orient, (0, False))
    turn = db.Trans(rotation, mirror, 0, 0)
    outline = turn * db.Box(0, 0, *size)
    return db.Trans(x - outline.left, y - outline.bottom) * turn


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    """Die, placed components, port positions and the connections of every net."""
    design = {"units": 1000, "die": None, "components": {}, "ports": {}, "nets": []}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    design["components"][name] = (master, int(x), int(y), orient)
            elif section == "PINS":
                statement += line
                if line.rstrip().endswith(";"):
                    name = statement.split()[1]
                    placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                    if placed:
                        design["ports"][name] = (int(placed.group(1)), int(placed.group(2)))
                    statement = ""
            elif section == "NETS":
                statement += line
                if line.rstrip().endswith(";"):
                    head = statement.split("+", 1)
                    design["nets"].append(("USE CLOCK" in statement, CONNECTION.findall(head[0])))
                    statement = ""
    return design


def main():
    parser = argparse.ArgumentParser(description="Draw a level's floorplan, or its clock tree, as a PNG")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", help="the level's plan.json, for its regions")
    parser.add_argument("--clock", action="store_true", help="draw the clock nets, driver pin to load pins")
    parser.add_argument("--clock-ports", nargs="*", default=[],
                        help="ports whose nets are drawn with the clock nets, where the DEF does not mark them")
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    design = read_def(args.def_file)
    if design["die"] is None or not design["components"]:
        sys.exit(f"layout_picture: {args.def_file} has no die or no placed components")
    scale = 1000.0 / design["units"]

    view = lay.LayoutView()
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number, 0) for number, (name, _, _) in enumerate(LAYERS)}

    x0, y0, x1, y1 = (int(v * scale) for v in design["die"])
    top.shapes(layers["die"]).insert(db.Box(x0, y0, x1, y1))
    if args.plan:
        with open(args.plan) as text:
            plan = json.load(text)
        for box in [plan.get("east_strip")] + [region["box"] for region in plan.get("regions", [])]:
            if box:
                top.shapes(layers["regions"]).insert(db.Box(*(int(v * 1000) for v in box)))

    # Cells by kind; fill, decaps and taps are left out so that the
    # floorplan reads at a small size
    placed = {}
    for name, (master, x, y, orient) in design["components"].items():
        macro = macros.get(master)
        if macro is None or macro["size"] is None:
            continue
        size = [int(round(v * 1000)) for v in macro["size"]]
        transform = placement(size, int(x * scale), int(y * scale), orient)
        placed[name] = (transform, macro)
        kind = macro["class"]
        if master == "tributary":
            layer = "partitions"
        elif kind.startswith("BLOCK"):
            layer = "banks"
        elif "SPACER" in kind or "TAP" in master or "ENDCAP" in kind:
            continue
        elif args.clock and re.match(r"(clkbuf|clk_|trunk_|crossing_tap|u_bank_\w+_clock|\w+_root)", name):
            layer = "clock cells"
        else:
            layer = "cells"
        top.shapes(layers[layer]).insert(transform * db.Box(0, 0, *size))

    # Clock nets as lines from the driver's pin to each load's pin. A
    # connection with no pin shape stops the picture, because falling back
    # to the cell's centre would misplace block pins by tens of microns.
    clock_nets = 0
    unplaced = set()

    def pin_point(instance, pin):
        if instance == "PIN":
            if pin not in design["ports"]:
                unplaced.add(f"port {pin}")
                return None
            return db.Point(*(int(v * scale) for v in design["ports"][pin]))
        if instance not in placed:
            unplaced.add(f"{instance}/{pin}")
            return None
        transform, macro = placed[instance]
        if pin not in macro["pins"]:
            unplaced.add(f"{instance}/{pin}")
            return None
        x_low, y_low, x_high, y_high = macro["pins"][pin]
        return transform * db.Point(int(round((x_low + x_high) * 500)), int(round((y_low + y_high) * 500)))

    def is_block(instance):
        return instance in placed and placed[instance][1]["class"].startswith("BLOCK")

    if args.clock:
        for clock, connections in design["nets"]:
            ports = {pin for instance, pin in connections if instance == "PIN"}
            if not clock and not ports & set(args.clock_ports):
                continue
            drivers = [(instance, pin) for instance, pin in connections
                       if instance in placed and pin in placed[instance][1]["outputs"]]
            if not drivers:
                drivers = [(instance, pin) for instance, pin in connections if instance == "PIN"]
            if not drivers:
                continue
            start = pin_point(*drivers[0])
            if start is None:
                continue
            clock_nets += 1
            for instance, pin in connections:
                if (instance, pin) == drivers[0]:
                    continue
                end = pin_point(instance, pin)
                if end is None:
                    continue
                top.shapes(layers["clock"]).insert(db.Path([start, end], 150))
                if is_block(instance):
                    top.shapes(layers["clock"]).insert(db.Box(end.x - 600, end.y - 600, end.x + 600, end.y + 600))
            if drivers[0][0] == "PIN":
                top.shapes(layers["clock"]).insert(db.Box(start.x - 600, start.y - 600, start.x + 600, start.y + 600))
        if unplaced:
            sys.exit(f"layout_picture: no pin shape for {len(unplaced)} clock connections, "
                     f"such as {', '.join(sorted(unplaced)[:5])}")

    view.select_cell(top.cell_index(), index)
    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        name = LAYERS[properties.source_layer][0]
        _, frame, fill = next(entry for entry in LAYERS if entry[0] == name)
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = 0 if name in ("cells", "clock cells", "clock") else 1
        properties.width = 1
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (y1 - y0) / max(1, x1 - x0))
    view.save_image(args.out, args.width, height)
    print(f"layout_picture: {args.out}, {len(design['components'])} components"
          + (f", {clock_nets} clock nets" if args.clock else ""))


if __name__ == "__main__":
    main()
