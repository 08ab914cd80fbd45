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
    """Size, class and output pins of each macro."""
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
                    macros[name] = {"size": None, "class": "", "outputs": set()}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    macros[name]["outputs"].add(pin)
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return macros


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    """Die, placed components and the connections of clock nets."""
    design = {"units": 1000, "die": None, "components": {}, "clock_nets": []}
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
            elif section == "NETS":
                statement += line
                if line.rstrip().endswith(";"):
                    head = statement.split("+", 1)
                    if "USE CLOCK" in statement:
                        design["clock_nets"].append(CONNECTION.findall(head[0]))
                    statement = ""
    return design


def main():
    parser = argparse.ArgumentParser(description="Draw a level's floorplan, or its clock tree, as a PNG")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", help="the level's plan.json, for its regions")
    parser.add_argument("--clock", action="store_true", help="draw the clock nets, driver to loads")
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
    centres = {}
    for name, (master, x, y, orient) in design["components"].items():
        macro = macros.get(master)
        if macro is None or macro["size"] is None:
            continue
        width, height = (int(v * 1000) for v in macro["size"])
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x, y = int(x * scale), int(y * scale)
        centres[name] = (x + width // 2, y + height // 2)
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
        top.shapes(layers[layer]).insert(db.Box(x, y, x + width, y + height))

    # Clock nets as lines from the driver to each load
    if args.clock:
        for connections in design["clock_nets"]:
            driver = None
            for instance, pin in connections:
                master = design["components"].get(instance, (None,))[0]
                if master in macros and pin in macros[master]["outputs"]:
                    driver = instance
            if driver not in centres:
                continue
            for instance, _ in connections:
                if instance != driver and instance in centres:
                    path = db.Path([db.Point(*centres[driver]), db.Point(*centres[instance])], 150)
                    top.shapes(layers["clock"]).insert(path)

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
          + (f", {len(design['clock_nets'])} clock nets" if args.clock else ""))


if __name__ == "__main__":
    main()
