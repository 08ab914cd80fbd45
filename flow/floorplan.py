#!/usr/bin/env python3
# ----------------------------------------------------------------------
# floorplan.py
# Floorplan plan of one level from its netlist
# ----------------------------------------------------------------------

import argparse
import gzip
import json
import math
import re
import sys
import tomllib

ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054
GRID = 0.001


# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open_text(path) as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
                    cell = None
    return areas


def lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = []
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    box = tuple(float(value) for value in words[1:5])
                    macros[name]["pins"][pin].append((layer, box))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def netlist_instances(path):
    """Cells of a flat netlist as (cell, name, nets)."""
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    instances = []
    start = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
    connection = re.compile(r"\.\w+\((.*)\)")
    current = None
    with open(path) as text:
        for line in text:
            found = start.match(line)
            if found and found.group(1) not in keywords:
                current = (found.group(1), found.group(2).lstrip("\\"), [])
                instances.append(current)
                continue
            if current is not None:
                found = connection.search(line)
                if found:
                    net = found.group(1).strip()
                    if net and not re.match(r"\d+'", net):
                        current[2].append(net)
                if line.strip().startswith(");"):
                    current = None
    return instances


def module_of(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


def within(module, prefixes):
    return any(module == prefix or module.startswith(prefix + ".") for prefix in prefixes)


def attribute_gates(instances, fanout_limit=32):
    """Module of each cell: named cells by their path, made-up gates by the
    nearest named cell over nets of small fan-out."""
    label = {}
    by_net = {}
    for index, (_, name, nets) in enumerate(instances):
        if not re.match(r"^_\d+_$", name):
            label[index] = module_of(name)
        for net in nets:
            by_net.setdefault(net, []).append(index)
    frontier = list(label)
    while frontier:
        following = []
        for index in frontier:
            for net in instances[index][2]:
                members = by_net[net]
                if len(members) > fanout_limit:
                    continue
                for other in members:
                    if other not in label:
                        label[other] = label[index]
                        following.append(other)
        frontier = following
    return [label.get(index, "") for index in range(len(instances))]


# ----------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------

def snap(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def scan_twin(cell):
    found = re.match(r"DFFHQNx(\d)_(ASAP7_75t_\w+)$", cell)
    if found:
        return f"SDFHx{found.group(1)}_{found.group(2)}"
    return None


def matches(name, patterns):
    for pattern in patterns:
        expression = "^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$"
        if re.match(expression, name):
            return True
    return False


def cell_areas(instances, modules, areas, scan_exclude):
    """Standard-cell area after the scan swap, by module path."""
    by_module = {}
    missing = set()
    flops = 0
    for (cell, name, _), module in zip(instances, modules):
        if cell not in areas:
            missing.add(cell)
            continue
        area = areas[cell]
        twin = scan_twin(cell)
        if twin and not matches(name, scan_exclude):
            area = areas[twin]
            flops += 1
        by_module[module] = by_module.get(module, 0.0) + area
    return by_module, missing, flops


# ----------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------

def plan_partition(config, by_module):
    cell_area = sum(by_module.values())
    # The core is sized from the routed cell area of a full layout, since
    # utilization is judged on the routed layout; the scan netlist's area
    # only serves until a layout exists.
    routed = config.get("routed_cell_area")
    if routed:
        core_area = routed / config["utilization"]
    else:
        core_area = cell_area * config["growth"] / config["utilization"]
    margin = config["core_margin"]
    aspect = config["aspect"]

    # Die of the given aspect whose core, inside the margin, has the area
    a = aspect
    b = -2 * margin * (aspect + 1)
    c = 4 * margin * margin - core_area
    die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    # Rounded down to whole rows, so that the die stays within the area
    height = round(math.floor((die_height - 2 * margin) / ROW_HEIGHT + 1e-9) * ROW_HEIGHT, 3)
    die_height = round(height + 2 * margin, 3)
    die_width = round(aspect * die_height, 3)
    width = math.floor((die_width - 2 * margin) / SITE_WIDTH) * SITE_WIDTH

    pins = []
    for side, patterns in config["pins"].items():
        edge = {"west": "left", "east": "right", "north": "top", "south": "bottom"}[side]
        for pattern in patterns:
            pins.append({"ports": pattern, "side": side, "region": f"{edge}:*"})

    return {
        "level": config["top"],
        "cell_area": round(cell_area, 3),
        "die": [0, 0, die_width, die_height],
        "core": [margin, margin, round(margin + width, 3), round(margin + height, 3)],
        "pins": pins,
        "macros": [],
        "blockages": [],
        "regions": [],
        "placement_area": round(width * height, 3),
    }


# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------

def pin_edge(macro):
    """The edge that holds a macro's signal pins, as seen in R0."""
    width, height = macro["size"]
    counts = {"west": 0, "east": 0, "south": 0, "north": 0}
    for name, shapes in macro["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        for _, (x1, y1, x2, y2) in shapes:
            distances = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
            counts[min(distances, key=distances.get)] += 1
    return max(counts, key=counts.get)


def module_totals(by_module):
    """Areas by instance of the top, for the record."""
    totals = {}
    for module, area in by_module.items():
        first = module.split(".")[0]
        totals[first] = round(totals.get(first, 0.0) + area, 3)
    return dict(sorted(totals.items()))


def plan_top(config, by_module, macros, gates):
    util = config["utilization"]
    growth = config["growth"]
    margin = config["core_margin"]
    halo = config["macro_halo"]

    partition = macros[config["partition_master"]]
    part_width, part_height = partition["size"]
    bank = macros[config["bank_master"]]
    bank_width, bank_height = bank["size"]

    netlist_area = sum(by_module.values())
    west_area = sum(a for m, a in by_module.items() if within(m, config["west_modules"]))
    south_area = sum(a for m, a in by_module.items() if within(m, config["south_modules"]))
    east_area = netlist_area - west_area

    # The strip's own logic, at its routed size where one is given
    routed = config.get("routed_cell_area")
    scale = routed / netlist_area if routed else growth
    strip_logic = config.get("routed_strip_area", east_area * scale)

    # Partition stack, XI at the north, as tall as the core
    count = len(config["partitions"])
    channel = config["channel"]
    stack_height = count * part_height + (count - 1) * channel
    north_gap = snap(config["north_gap"], ROW_HEIGHT)
    south_gap = snap(config["south_gap"], ROW_HEIGHT)
    core_height = snap(south_gap + stack_height + north_gap, ROW_HEIGHT)

    # East strip beside the stack, as tall as the core, holding the banks
    # at its east edge and the strip's logic at the planned utilization
    bank_count = config["bank_count"]
    bank_gap = config["bank_gap"]
    bank_column = bank_count * bank_height + (bank_count - 1) * bank_gap
    bank_area = bank_count * (bank_width + 2 * halo) * (bank_height + 2 * halo)
    east_width = (strip_logic / util + bank_area) / core_height
    east_width = max(east_width, bank_width + 2 * halo + config["bank_logic_width"])
    east_width = snap(east_width, SITE_WIDTH)

    core_width = snap(config["west_channel"] + part_width + halo + east_width, SITE_WIDTH)
    die_width = round(core_width + 2 * margin, 3)
    die_height = round(core_height + 2 * margin, 3)
    core = [margin, margin, round(margin + core_width, 3), round(margin + core_height, 3)]

    # Partitions on the row grid, all in one orientation
    part_x = snap(margin + config["west_channel"], SITE_WIDTH)
    top_y = core[3] - north_gap
    placed = []
    for index, name in enumerate(config["partitions"]):
        y = top_y - part_height - index * (part_height + channel)
        y = round(margin + math.floor((y - margin) / ROW_HEIGHT) * ROW_HEIGHT, 3)
        placed.append({"instance": name, "master": config["partition_master"],
                       "x": part_x, "y": y, "orient": config["partition_orient"],
                       "box": [part_x, y, round(part_x + part_width, 3), round(y + part_height, 3)]})
    stack_low = placed[-1]["y"]
    stack_high = placed[0]["y"] + part_height

    # Banks in a column at the middle of the stack's height, pins facing west
    edge = pin_edge(bank)
    orient = {"west": "R0", "east": "MY", "south": "R90", "north": "R270"}[edge]
    bank_x = snap(core[2] - bank_width - halo, SITE_WIDTH) - SITE_WIDTH
    middle = (stack_low + stack_high) / 2 + config.get("bank_offset", 0.0)
    bank_y = middle + bank_column / 2 - bank_height
    banks = []
    for index, name in enumerate(config["banks"]):
        y = bank_y - index * (bank_height + bank_gap)
        y = round(margin + math.floor((y - margin) / ROW_HEIGHT) * ROW_HEIGHT, 3)
        banks.append({"instance": name, "master": config["bank_master"],
                      "x": round(bank_x, 3), "y": y, "orient": orient,
                      "box": [round(bank_x, 3), y, round(bank_x + bank_width, 3), round(y + bank_height, 3)]})

    # Channels between partitions take no cells
    blockages = []
    for upper, lower in zip(placed, placed[1:]):
        blockages.append([part_x - halo, lower["box"][3], part_x + part_width + halo, upper["box"][1]])

    # Nor do the gaps above and below the stack, where the placer had
    # strung the stream logic out westwards under the lowest partition
    blockages.append([part_x - halo, core[1], part_x + part_width + halo, placed[-1]["box"][1]])
    blockages.append([part_x - halo, placed[0]["box"][3], part_x + part_width + halo, core[3]])

    # Regions: the west channel, and the south end of the strip for the
    # modules that feed the stream pins
    strip_x = round(part_x + part_width + halo, 3)
    south_height = snap(south_area * scale / util / east_width, ROW_HEIGHT)
    west_box = [core[0], stack_low, part_x - halo, stack_high]
    south_box = [strip_x, core[1], core[2], round(core[1] + south_height, 3)]
    east_box = [strip_x, core[1], core[2], core[3]]
    regions = [
        {"name": "west_channel", "box": west_box, "modules": config["west_modules"],
         "gates": [g for g, m in gates if within(m, config["west_modules"])]},
        {"name": "south_end", "box": south_box, "modules": config["south_modules"],
         "gates": [g for g, m in gates if within(m, config["south_modules"])]},
    ]

    # The modules on the strip's divider copy that the west channel would
    # otherwise draw across the stack are returned to the strip after
    # placement; they place freely within it
    strays = []
    if config.get("strip_modules"):
        strays.append({"name": "east_strip", "box": east_box, "modules": config["strip_modules"]})

    # Pins: each tap bus faces its partition, the streams leave below the
    # strip, the rest by edge
    pins = []
    for bus, name in config["tap_buses"].items():
        box = next(p["box"] for p in placed if p["instance"] == name)
        pins.append({"ports": f"{bus}*", "side": "west", "region": f"left:{box[1]:.3f}-{box[3]:.3f}", "order": True})
    centre = die_height / 2
    span = config["west_centre_span"] / 2
    for pattern in config["pins"]["west_centre"]:
        pins.append({"ports": pattern, "side": "west", "region": f"left:{centre - span:.3f}-{centre + span:.3f}"})
    for pattern in config["pins"].get("south", []):
        pins.append({"ports": pattern, "side": "south", "region": f"bottom:{strip_x:.3f}-{core[2]:.3f}"})
    for side in ("north", "east"):
        edge = {"east": "right", "north": "top"}[side]
        for pattern in config["pins"].get(side, []):
            pins.append({"ports": pattern, "side": side, "region": f"{edge}:*"})

    placement_area = (east_box[2] - east_box[0]) * (east_box[3] - east_box[1]) - bank_area

    # Clock generation in the west channel beside the clk_fast pin, so that
    # the divided clocks leave from where the partitions' clock pins are fed
    clock_point = [round((west_box[0] + west_box[2]) / 2, 3), round(centre, 3)]

    # The strip's divider copy at the strip's clock entry, where the strip's
    # clk_fast trunk arrives through the channel between the middle
    # partitions
    strip_clock_point = [round(strip_x + 2 * ROW_HEIGHT, 3), round(centre, 3)]

    return {
        "level": config["top"],
        "cell_area": round(netlist_area, 3),
        "module_areas": module_totals(by_module),
        "die": [0, 0, die_width, die_height],
        "core": core,
        "pins": pins,
        "macros": placed + banks,
        "blockages": [[round(v, 3) for v in box] for box in blockages],
        "regions": regions,
        "strays": strays,
        "east_strip": east_box,
        "placement_area": round(placement_area, 3),
        "clock_point": clock_point,
        "strip_clock_point": strip_clock_point,
    }


# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

def tcl_list(values):
    return "{" + " ".join(str(v) for v in values) + "}"


def write_tcl(plan, config, path):
    lines = [
        "# Floorplan plan of " + plan["level"] + ", written by flow/floorplan.py",
        "",
        f"set plan_die   {tcl_list(plan['die'])}",
        f"set plan_core  {tcl_list(plan['core'])}",
        f"set plan_halo  {config.get('macro_halo', 0)}",
        "",
        f"set plan_signal_layers {config['signal_layers'][0]}-{config['signal_layers'][1]}",
        f"set plan_pin_layers    {tcl_list([config['pin_layers']['horizontal'], config['pin_layers']['vertical']])}",
        "",
        f"set plan_scan_chains   {config['scan']['chains']}",
        f"set plan_scan_in       {{{config['scan']['scan_in']}}}",
        f"set plan_scan_out      {{{config['scan']['scan_out']}}}",
        f"set plan_scan_enable   {config['scan']['enable']}",
        f"set plan_scan_exclude  {tcl_list(config['scan']['exclude'])}",
        f"set plan_scan_tail     {{{config['scan'].get('tail', '')}}}",
        "",
        f"set plan_clock_cells   {tcl_list(config.get('clock_cells', []))}",
        f"set plan_clock_point   {tcl_list(plan.get('clock_point', []))}",
        "",
        "set plan_pins {",
    ]
    if config.get("strip_clock_cells"):
        lines[-2:-2] = [f"set plan_strip_clock_cells {tcl_list(config['strip_clock_cells'])}",
                        f"set plan_strip_clock_point {tcl_list(plan['strip_clock_point'])}", ""]
    for pin in plan["pins"]:
        order = 1 if pin.get("order") else 0
        lines.append(f"    {{{pin['ports']} {pin['region']} {order}}}")
    lines += ["}", "", "set plan_macros {"]
    for macro in plan["macros"]:
        lines.append(f"    {{{macro['instance']} {macro['master']} {macro['x']} {macro['y']} {macro['orient']}}}")
    lines += ["}", "", "set plan_blockages {"]
    for box in plan["blockages"]:
        lines.append(f"    {tcl_list(box)}")
    lines += ["}", "", "set plan_regions {"]
    for region in plan["regions"]:
        lines.append(f"    {{{region['name']} {tcl_list(region['box'])} {tcl_list(region['modules'])}}}")
    lines += ["}", ""]
    for region in plan["regions"]:
        lines.append(f"set plan_region_gates({region['name']}) {tcl_list(region['gates'])}")
    lines.append("")
    if config.get("return_strays"):
        lines += ["set plan_return_regions {"]
        for region in plan["regions"] + plan.get("strays", []):
            lines.append(f"    {{{region['name']} {tcl_list(region['box'])} {tcl_list(region['modules'])}}}")
        lines += ["}", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Plan the floorplan of one level")
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    with open(args.config, "rb") as text:
        config = tomllib.load(text)

    areas = liberty_areas(args.lib)
    macros = lef_macros(args.lef)
    instances = netlist_instances(args.netlist)
    modules = attribute_gates(instances)
    by_module, missing, flops = cell_areas(instances, modules, areas, config["scan"]["exclude"])

    unknown = missing - set(macros)
    if unknown:
        sys.exit(f"floorplan: cells without Liberty or LEF: {' '.join(sorted(unknown))}")

    if config["kind"] == "partition":
        plan = plan_partition(config, by_module)
    else:
        gates = [(name, module) for (_, name, _), module in zip(instances, modules)
                 if re.match(r"^_\d+_$", name)]
        plan = plan_top(config, by_module, macros, gates)
    plan["scan_flops"] = flops
    plan["halo"] = config.get("macro_halo", 0.0)
    plan["utilization"] = config["utilization"]
    plan["planned_utilization"] = round(plan["cell_area"] / plan["placement_area"], 4)

    write_tcl(plan, config, args.tcl)
    for region in plan["regions"]:
        region["gates"] = len(region["gates"])
    with open(args.json, "w") as out:
        json.dump(plan, out, indent=2)

    die = plan["die"]
    print(f"floorplan: {plan['level']} cell area {plan['cell_area']:.1f} um2 with {flops} scan flops, "
          f"die {die[2]:.3f} x {die[3]:.3f} um, {100 * plan['planned_utilization']:.1f}% before growth")


if __name__ == "__main__":
    main()
