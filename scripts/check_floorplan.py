#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py
# Placed design held to the floorplan and scan targets
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys
import tomllib

# Targets of the specification, by kind of level
TARGETS = {
    "partition": {
        "aspect": 2.0,
        "utilization": 0.58,
        "top_signal_layer": "M5",
        "pin_layer": "M4",
        "supply_layers": {"M1", "M2", "M5"},
        "supply_straps": {"M5"},
        "max_chain": 1000,
        "chains": 8,
    },
    "top": {
        "utilization": 0.58,
        "top_signal_layer": "M7",
        "pin_layer": "M4",
        "supply_layers": {"M1", "M2", "M5", "M8", "M9"},
        "supply_straps": {"M8", "M9"},
        "max_channel": 12.0,
        "west_channel": 10.0,
        "max_chain": 1000,
        "chains": 8,
    },
}

TOLERANCE = 0.005

# The planned utilization is a target on the routed layout, met within
# one point either way. Before routing it is a ceiling only, since the
# tree and repair add cells.
UTILIZATION_TOLERANCE = 0.01


# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------

def statements(text, section):
    """The ';'-ended statements of one DEF section."""
    found = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not found:
        return None
    return [s.strip() for s in found.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as file:
        text = file.read()
    design = {"units": 1000.0, "die": None, "pins": {}, "components": {}, "nets": {}, "special": {}}
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if found:
        design["units"] = float(found.group(1))
    units = design["units"]
    found = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if found:
        design["die"] = [int(v) / units for v in found.groups()]

    for statement in statements(text, "PINS") or []:
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            "net": net.group(1) if net else name,
        }

    for statement in statements(text, "COMPONENTS") or []:
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "at": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
        }

    for statement in statements(text, "NETS") or []:
        name = statement.split()[1]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)

    for statement in statements(text, "SPECIALNETS") or []:
        name = statement.split()[1]
        wires = re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(?:STRIPE|FOLLOWPIN|RING)"
                           r"\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\(", statement)
        design["special"][name] = {layer for layer, width in wires if int(width) > 0}
    return design


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    outputs = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    outputs[name] = set()
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[name].add(pin)
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS":
                    classes[name] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes, outputs


def plain(name):
    return name.replace("\\", "")


def matches(name, pattern):
    expression = "^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$"
    return re.match(expression, name) is not None


def layer_number(layer):
    return int(layer[1:]) if layer and layer[0] == "M" else 0


# ----------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = []
        self.passes = []

    def check(self, rule, good, text):
        (self.passes if good else self.failures).append(f"{rule}: {text}")


def side_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def rule_pins(report, config, design, targets, plan):
    die = design["die"]
    sides = {}
    for side, patterns in config["pins"].items():
        for pattern in patterns:
            sides[pattern] = "west" if side == "west_centre" else side
    if plan is not None:
        for entry in plan["pins"]:
            sides.setdefault(entry["ports"], entry["side"])
    # Stretches of an edge that the plan gives a group, such as a tap bus
    # facing its partition
    stretches = []
    if plan is not None:
        for entry in plan["pins"]:
            found = re.match(r"\w+:(-?[\d.]+)-(-?[\d.]+)$", entry["region"])
            if found:
                stretches.append((entry["ports"], float(found.group(1)), float(found.group(2))))

    def spans(name):
        return [(low, high) for pattern, low, high in stretches if matches(name, pattern)]

    wrong = []
    unmatched = []
    for name, pin in design["pins"].items():
        if pin["net"] in ("VDD", "VSS") or name in ("VDD", "VSS"):
            continue
        wanted = [side for pattern, side in sides.items() if matches(plain(name), pattern)]
        if not wanted:
            unmatched.append(name)
            continue
        side = side_of(pin["at"], die)
        if side != wanted[0]:
            wrong.append(f"{name} on {side}, wanted {wanted[0]}")
        for low, high in spans(plain(name)):
            along = pin["at"][1] if side in ("west", "east") else pin["at"][0]
            if not low - 0.05 <= along <= high + 0.05:
                wrong.append(f"{name} at {along:.2f}, outside {low:.2f} to {high:.2f}")
        layer = pin["layer"]
        if side in ("west", "east") and layer != targets["pin_layer"]:
            wrong.append(f"{name} on {layer}, wanted {targets['pin_layer']}")
    report.check("pins", not wrong and not unmatched,
                 f"{len(design['pins'])} pins by side" if not wrong and not unmatched
                 else "; ".join(wrong[:10] + [f"{n} has no side" for n in unmatched[:10]]))


def rule_die(report, config, design, plan, targets):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    same = all(abs(a - b) < 0.002 for a, b in zip(die, plan["die"]))
    report.check("die", same, f"{width:.3f} x {height:.3f} um as planned" if same
                 else f"{die} differs from the plan {plan['die']}")
    if "aspect" in targets:
        ratio = width / height
        good = abs(ratio - targets["aspect"]) / targets["aspect"] < 0.02
        report.check("aspect", good and width > height, f"width over height {ratio:.3f}")


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


def cell_area(design, sizes, classes, boxes=None):
    """Area of standard cells, taps included and fill and decaps left out, whose origin lies in the boxes."""
    area = 0.0
    for component in design["components"].values():
        master = component["master"]
        kind = classes.get(master) or "CORE"
        if not kind.startswith("CORE") or kind == "CORE SPACER" or master not in sizes:
            continue
        if boxes is not None and not any(inside(component["at"], box) for box in boxes):
            continue
        w, h = sizes[master]
        area += w * h
    return area


def rule_utilization(report, config, design, plan, targets, sizes, classes, routed=False):
    missing = {c["master"] for c in design["components"].values() if c["master"] not in sizes}
    if missing:
        report.check("utilization", False, f"no LEF for {' '.join(sorted(missing)[:5])}")
        return
    # At the top only the east strip counts
    boxes = None
    if "east_strip" in plan:
        boxes = [plan["east_strip"]]
    area = cell_area(design, sizes, classes, boxes)
    utilization = area / plan["placement_area"]
    target = targets["utilization"]
    if routed:
        good = abs(utilization - target) <= UTILIZATION_TOLERANCE
        judged = f"routed, target {100 * target:.0f}% +/- {100 * UTILIZATION_TOLERANCE:.0f} points"
    else:
        good = utilization <= target + TOLERANCE
        judged = f"before routing, at most the target {100 * target:.0f}%"
    good = good and config["utilization"] <= target
    report.check("utilization", good,
                 f"{100 * utilization:.1f}% of {plan['placement_area']:.0f} um2 ({judged})")


def rule_regions(report, design, plan):
    """Registers of each region's modules lie in its box."""
    problems = []
    counts = []
    for region in plan["regions"]:
        prefixes = [module + "." for module in region["modules"]]
        total = 0
        outside = 0
        for name, component in design["components"].items():
            name = plain(name)
            if not component["master"].startswith("SDFH") or not any(name.startswith(p) for p in prefixes):
                continue
            total += 1
            if not inside(component["at"], region["box"]):
                outside += 1
        counts.append(f"{region['name']} {total - outside}/{total}")
        if total == 0 or outside > 0.05 * total:
            problems.append(f"{outside} of {total} registers outside {region['name']}")
    if not plan["regions"]:
        report.check("regions", True, "no regions planned")
        return
    report.check("regions", not problems, ", ".join(counts) + " registers inside" if not problems
                 else "; ".join(problems))


def boxes_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def rule_keepouts(report, design, plan, sizes, classes):
    keepouts = [m["box"] for m in plan["macros"]]
    halo = plan.get("halo", 0.0)
    keepouts = [[b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo] for b in keepouts] + plan["blockages"]
    inside = []
    for name, component in design["components"].items():
        master = component["master"]
        if classes.get(master) != "CORE" or component["at"] is None:
            continue
        x, y = component["at"]
        w, h = sizes[master]
        box = [x + 0.001, y + 0.001, x + w - 0.001, y + h - 0.001]
        if any(boxes_overlap(box, keepout) for keepout in keepouts):
            inside.append(plain(name))
    report.check("keepouts", not inside, f"{len(keepouts)} keep-outs clear" if not inside
                 else f"{len(inside)} cells inside keep-outs, such as {' '.join(inside[:5])}")


def rule_macros(report, config, design, plan, targets):
    problems = []
    for macro in plan["macros"]:
        found = [n for n, c in design["components"].items()
                 if c["master"] == macro["master"] and plain(n).startswith(macro["instance"])]
        if len(found) != 1:
            problems.append(f"{macro['instance']} found {len(found)} times")
            continue
        component = design["components"][found[0]]
        if component["status"] not in ("FIXED", "FIRM", "PLACED"):
            problems.append(f"{macro['instance']} is {component['status']}")
        if component["orient"] != {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S",
                                   "R90": "W", "R270": "E"}[macro["orient"]]:
            problems.append(f"{macro['instance']} turned {component['orient']}")
        # place_macro puts a macro's pins on the routing tracks, which moves
        # it from the planned point by less than one M4 track pitch
        x, y = component["at"]
        if abs(x - macro["x"]) > TRACK_PITCH or abs(y - macro["y"]) > TRACK_PITCH:
            problems.append(f"{macro['instance']} at {x} {y}, planned {macro['x']} {macro['y']}")
    partitions = [m for m in plan["macros"] if m["master"] == config.get("partition_master")]
    if partitions:
        orients = {m["orient"] for m in partitions}
        if len(orients) != 1:
            problems.append(f"partitions in {len(orients)} orientations")
        ordered = sorted(partitions, key=lambda m: -m["y"])
        if [m["instance"] for m in ordered] != config["partitions"]:
            problems.append("partitions out of order north to south")
        for upper, lower in zip(ordered, ordered[1:]):
            gap = upper["box"][1] - lower["box"][3]
            if gap > targets["max_channel"] + TOLERANCE:
                problems.append(f"channel of {gap:.2f} um under {upper['instance']}")
        west = min(m["box"][0] for m in partitions) - plan["core"][0]
        if abs(west - targets["west_channel"]) > 2.0:
            problems.append(f"west channel of {west:.2f} um")
    report.check("macros", not problems, f"{len(plan['macros'])} macros as planned" if not problems
                 else "; ".join(problems))


def rule_layers(report, config, design, targets):
    problems = []
    top = config["signal_layers"][1]
    if layer_number(top) > layer_number(targets["top_signal_layer"]):
        problems.append(f"signals routed up to {top}")
    for net in ("VDD", "VSS"):
        layers = design["special"].get(net)
        if not layers:
            problems.append(f"{net} has no straps")
            continue
        extra = layers - targets["supply_layers"]
        if extra:
            problems.append(f"{net} on {' '.join(sorted(extra))}")
        if not targets["supply_straps"] <= layers:
            problems.append(f"{net} lacks straps on {' '.join(sorted(targets['supply_straps'] - layers))}")
    report.check("layers", not problems,
                 f"signals to {top}, supply on {' '.join(sorted(targets['supply_layers']))}" if not problems
                 else "; ".join(problems))


def rule_chains(report, config, design, chains, targets, outputs):
    problems = []
    scan = config["scan"]
    listed = chains["chains"]
    if len(listed) != targets["chains"] or scan["chains"] != targets["chains"]:
        problems.append(f"{len(listed)} chains, wanted {targets['chains']}")

    # Each net traced back through repair buffers to the net that feeds them
    masters = {plain(n): c["master"] for n, c in design["components"].items()}
    driver_of = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            inst = plain(inst)
            net_of[(inst, pin)] = net
            if inst != "PIN" and pin in outputs.get(masters.get(inst), ()):
                driver_of[net] = inst

    # Repair may put buffers or inverter pairs into a chain net
    def source(net):
        inverted = False
        for _ in range(64):
            inst = driver_of.get(net)
            if inst is None or not re.match(r"(BUF|HB|INV)", masters[inst]):
                break
            inverted ^= masters[inst].startswith("INV")
            net = net_of.get((inst, "A"))
        return net, inverted

    port_net = {plain(name): pin["net"] for name, pin in design["pins"].items()}

    # Clock of a register as the stitch names it: the first clock gate
    # behind its clock pin, and the root, a port or the cell that forms
    # the branch, such as a clock mux
    port_nets = {net for net, connections in design["nets"].items()
                 if any(inst == "PIN" for inst, pin in connections)}

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        gate = None
        for _ in range(64):
            driver = driver_of.get(net)
            if net is None or net in port_nets or driver is None:
                return gate, net
            master = masters[driver]
            if re.match(r"(BUF|HB|INV|CKINV)", master):
                net = net_of.get((driver, "A"))
            elif master.startswith("ICG"):
                gate = gate or driver
                net = net_of.get((driver, "CLK"))
            else:
                return gate, driver
        return gate, None

    flops = {plain(n) for n, c in design["components"].items() if c["master"].startswith("SDFH")}
    seen = set()
    for index, chain in enumerate(listed):
        elements = chain["elements"]
        count = sum(1 for e in elements if e["kind"] == "flop")
        if count > targets["max_chain"]:
            problems.append(f"chain {index} holds {count} flops")
        if chain["scan_in"] != scan["scan_in"] % index or chain["scan_out"] != scan["scan_out"] % index:
            problems.append(f"chain {index} on {chain['scan_in']} and {chain['scan_out']}")
        previous_net = port_net.get(chain["scan_in"])
        for element in elements:
            name = element["name"]
            if any(matches(name, pattern) for pattern in scan["synchronizers"]):
                problems.append(f"chain {index} holds synchronizer {name}")
            if name not in masters:
                problems.append(f"chain {index} lists {name}, which is not placed")
                continue

            # Branch and group as laid out. Offset taps are the tree's
            # choice, so only the root of an offset group can be checked.
            gate, root = clock_of(name)
            group = element.get("group", "")
            offset = group.endswith(":offset")
            if group != root + (":offset" if offset else ""):
                problems.append(f"{name} listed in group {group or 'none'}, clocked from {root}")
            if element["kind"] == "flop":
                branch = group if offset else gate or root
                if element.get("branch") != branch or element.get("gated") != (branch == gate):
                    problems.append(f"{name} listed on branch {element.get('branch')}, laid out on {branch}")
                if name in seen:
                    problems.append(f"{name} in two chains")
                seen.add(name)
                if source(net_of.get((name, "SI"))) != source(previous_net):
                    problems.append(f"chain {index} is broken at {name}")
                previous_net = net_of.get((name, "QN"))
            else:
                if source(net_of.get((name, "D"))) != source(previous_net):
                    problems.append(f"chain {index} is broken at {name}")
                previous_net = net_of.get((name, "Q"))
        if source(port_net.get(chain["scan_out"])) != source(previous_net):
            problems.append(f"chain {index} does not reach {chain['scan_out']}")
    left_out = flops - seen
    if left_out:
        problems.append(f"{len(left_out)} scan flops in no chain, such as {sorted(left_out)[0]}")
    report.check("chains", not problems,
                 f"{len(listed)} chains of up to {max(c['length'] for c in listed)} flops, "
                 f"each on its laid-out clock branch" if not problems
                 else "; ".join(problems[:10]))


# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

ORDER_RULES = ["scan_lockups", "scan_latch_cap", "scan_gates", "scan_groups", "scan_gate_links", "scan_lengths"]


def read_order(config, chains):
    """Each chain's registers in order, with the lockups before each, or the
    faults that keep the list from being read."""
    problems = []
    scan = config["scan"]
    for key in ("tail", "max_latches", "chains"):
        if key not in scan:
            problems.append(f"the floorplan settings give no [scan] {key}")
    if not isinstance(chains, dict) or not isinstance(chains.get("chains"), list) or "tail" not in chains:
        return None, problems + ["the list lacks its chains or its tail"]
    if chains["tail"] != scan.get("tail"):
        problems.append(f"tail {chains['tail']!r} differs from the floorplan's {scan.get('tail')!r}")
    if len(chains["chains"]) != scan.get("chains"):
        problems.append(f"{len(chains['chains'])} chains, wanted {scan.get('chains')}")

    order = []
    kinds = {}
    seen = set()
    for index, chain in enumerate(chains["chains"]):
        flops = []
        lockups = [[]]
        elements = chain.get("elements") or []
        for number, element in enumerate(elements):
            where = f"chain {index} element {number}"
            fields = ("name", "kind", "branch", "group") + (("gated",) if element.get("kind") == "flop" else ())
            missing = [key for key in fields if key not in element]
            if missing:
                problems.append(f"{where} has no {' '.join(missing)}")
                continue
            name = element["name"]
            if element["kind"] == "lockup":
                # A lockup is clocked from the register that launches into it
                if flops and (element["group"], element["branch"]) != (flops[-1]["group"], flops[-1]["branch"]):
                    problems.append(f"lockup {name} listed on {element['branch']}, after a register of "
                                    f"{flops[-1]['branch']}")
                lockups[-1].append(name)
                continue
            if element["kind"] != "flop" or not isinstance(element["gated"], bool):
                problems.append(f"{where} ({name}) is of kind {element['kind']}, gated {element['gated']}")
                continue
            if name in seen:
                problems.append(f"{name} in two places")
            seen.add(name)

            # A branch belongs to one group. A free tree or offset tap is its
            # own group, and a clock gate sits on the free tree of its clock.
            kind = (element["group"], element["gated"])
            if kinds.setdefault(element["branch"], kind) != kind:
                problems.append(f"{name} on branch {element['branch']} in group {element['group']}, "
                                f"gated {element['gated']}, unlike the branch's other registers")
            if element["gated"] == (element["branch"] == element["group"]) \
                    or element["gated"] and element["group"].endswith(":offset"):
                problems.append(f"{name} on branch {element['branch']} in group {element['group']}, "
                                f"gated {element['gated']}")
            flops.append(element)
            lockups.append([])
        if not flops:
            problems.append(f"chain {index} holds no registers")
        registers = sum(1 for element in elements if element.get("kind") == "flop")
        if chain.get("length") != registers:
            problems.append(f"chain {index} gives length {chain.get('length')} for {registers} registers")
        order.append({"flops": flops, "lockups": lockups})
    return (None if problems else order), problems


def listed(faults):
    return "; ".join(faults[:5]) + (f"; and {len(faults) - 5} more" if len(faults) > 5 else "")


def runs(keys, ring):
    """Runs of equal keys, as (key, length). On a ring the last run and the
    first are one."""
    found = []
    for key in keys:
        if found and found[-1][0] == key:
            found[-1][1] += 1
        else:
            found.append([key, 1])
    if ring and len(found) > 1 and found[0][0] == found[-1][0]:
        found[0][1] += found.pop()[1]
    return [tuple(run) for run in found]


def rule_order(report, config, chains, rules):
    order, problems = read_order(config, chains)
    if order is None:
        for rule in rules:
            report.check(rule, False, "chain list: " + "; ".join(problems[:10]))
        return
    scan = config["scan"]
    tail = scan["tail"]
    count = len(order)
    registers = [f for chain in order for f in chain["flops"]]
    target = -(-len(registers) // count)

    # With a tail group each chain begins and ends on it, so its runs are
    # read around the ring
    ring = bool(tail)

    # Lockups, one at each change of group
    if "scan_lockups" in rules:
        wrong = []
        changes = 0
        for index, chain in enumerate(order):
            flops, lockups = chain["flops"], chain["lockups"]
            for name in lockups[0] + lockups[-1]:
                wrong.append(f"chain {index}: lockup {name} next to a scan port")
            for before, after, between in zip(flops, flops[1:], lockups[1:-1]):
                if before["group"] != after["group"]:
                    changes += 1
                    if len(between) != 1:
                        found = f"{len(between)} lockups" if between else "no lockup"
                        wrong.append(f"chain {index}: {found} between {before['name']} ({before['group']}) "
                                     f"and {after['name']} ({after['group']})")
                elif between:
                    wrong.append(f"chain {index}: lockup {' '.join(between)} between {before['name']} and "
                                 f"{after['name']}, both of {before['group']}")
        report.check("scan_lockups", not wrong, f"a lockup at each of {changes} changes of group, none elsewhere"
                     if not wrong else listed(wrong))

    # Lockup count
    if "scan_latch_cap" in rules:
        latches = sum(len(names) for chain in order for names in chain["lockups"])
        cap = scan["max_latches"]
        report.check("scan_latch_cap", latches <= cap,
                     f"{latches} lockups (cap {cap})" if latches <= cap
                     else f"{latches} lockups, over the cap of {cap}")

    # Gates whole on one chain, or one run a chain where too large for one
    branches = {}
    for index, chain in enumerate(order):
        for branch, length in runs([f["branch"] for f in chain["flops"]], ring):
            branches.setdefault(branch, []).append((index, length))
    gates = {f["branch"] for f in registers if f["gated"]}
    sizes = {gate: sum(length for index, length in branches[gate]) for gate in gates}
    by_size = sorted(gates, key=lambda g: (-sizes[g], g))
    split = [gate for gate in by_size if sizes[gate] > target]
    if "scan_gates" in rules:
        spread = []
        repeated = []
        for gate in by_size:
            placed = [index for index, length in branches[gate]]
            held = sorted(set(placed))
            if sizes[gate] <= target and len(held) > 1:
                spread.append(f"gate {gate} ({sizes[gate]} registers) on chains {' '.join(map(str, held))}")
            for index in held:
                if placed.count(index) > 1:
                    repeated.append(f"gate {gate} ({sizes[gate]} registers) in {placed.count(index)} runs "
                                    f"of chain {index}")
        above = ", ".join(f"{gate} {sizes[gate]} on {len({i for i, n in branches[gate]})} chains"
                          for gate in split)
        summary = (f"{len(gates)} gates, {len(split)} above the target of {target} registers"
                   + (f": {above}" if split else ""))
        wrong = spread + repeated
        report.check("scan_gates", not wrong, summary if not wrong else
                     f"split gates {len(spread)}, repeated runs {len(repeated)}: {listed(wrong)} ({summary})")

    # One run of each group a chain, the tail at both ends
    if "scan_groups" in rules:
        wrong = []
        spans = []
        for index, chain in enumerate(order):
            flops = chain["flops"]
            found = runs([f["group"] for f in flops], ring)
            spans.append(len(found))
            for group in sorted({group for group, length in found}):
                number = sum(1 for g, length in found if g == group)
                if number > 1:
                    wrong.append(f"chain {index} holds {number} runs of {group}")
            if tail and flops[0]["group"] != tail:
                wrong.append(f"chain {index} begins on {flops[0]['group']}, not on the tail group {tail}")
            if tail and flops[-1]["group"] != tail:
                wrong.append(f"chain {index} ends on {flops[-1]['group']}, not on the tail group {tail}")
        summary = f"{min(spans)}" + (f" to {max(spans)}" if max(spans) > min(spans) else "") \
            + " group runs a chain, none repeated"
        if tail:
            summary += f", every chain begins and ends on {tail}"
        report.check("scan_groups", not wrong, summary if not wrong else listed(wrong))

    # Scan links between two gates, and between any two branches
    if "scan_gate_links" in rules:
        gate_links = 0
        branch_links = 0
        for chain in order:
            for before, after in zip(chain["flops"], chain["flops"][1:]):
                if before["branch"] != after["branch"]:
                    branch_links += 1
                    gate_links += before["gated"] and after["gated"]
        bound = len(gates) + count
        figures = f"bound {bound}: {len(gates)} gates and {count} chains"
        report.check("scan_gate_links", gate_links <= bound,
                     f"{gate_links} gate links ({figures}), {branch_links} links between branches"
                     if gate_links <= bound
                     else f"{gate_links} gate links, over the {figures} ({branch_links} links between branches)")

    # Lengths within the largest whole gate, else within one register
    if "scan_lengths" in rules:
        lengths = [len(chain["flops"]) for chain in order]
        whole = [gate for gate in by_size if sizes[gate] <= target]
        largest = whole[0] if whole else None
        bound = sizes[largest] if largest else 1
        spread = max(lengths) - min(lengths)
        figures = (f"{count} chains of {min(lengths)} to {max(lengths)} registers, spread {spread} "
                   f"(bound {bound}" + (f", gate {largest})" if largest else ")"))
        report.check("scan_lengths", spread <= bound,
                     figures if spread <= bound else f"spread over the bound: {figures}")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

RULES = ["die", "utilization", "keepouts", "regions", "pins", "macros", "layers", "chains"] + ORDER_RULES
TRACK_PITCH = 0.048


def read_pending(path):
    """Keys of the project's own listed misses, such as floorplan_nabeul_fem_regions."""
    keys = set()
    if path:
        for line in open(path):
            words = line.split()
            if words and not line.startswith("#") and ":" not in words[0]:
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets")
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", help="placed layout, which every rule but the chain order needs")
    parser.add_argument("--plan")
    parser.add_argument("--chains")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--only", nargs="*", choices=RULES + ["chain_order"], default=RULES,
                        help="rules to run; chain_order stands for the rules that read the chain list alone")
    parser.add_argument("--routed", action="store_true",
                        help="the DEF is the routed layout, on which utilization is a target")
    parser.add_argument("--pending", help="list of open items; a listed miss is reported as open")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if some rule fails, for a known bad input")
    args = parser.parse_args()
    rules = []
    for rule in args.only:
        rules += ORDER_RULES if rule == "chain_order" else [rule]

    with open(args.config, "rb") as file:
        config = tomllib.load(file)
    targets = TARGETS[config["kind"]]
    design = read_def(args.def_file) if args.def_file else None
    plan = json.load(open(args.plan)) if args.plan else None
    chains = json.load(open(args.chains)) if args.chains else None
    sizes, classes, outputs = read_lef_sizes(args.lef)

    report = Report()
    ordered = [rule for rule in rules if rule in ORDER_RULES]
    if ordered and chains is None:
        for rule in ordered:
            report.check(rule, False, "no chain list given")
    elif ordered:
        rule_order(report, config, chains, ordered)
    for rule in rules:
        needs_plan = rule in ("die", "utilization", "keepouts", "regions", "macros")
        if rule in ORDER_RULES:
            continue
        elif design is None:
            report.check(rule, False, "no DEF given")
        elif design["die"] is None:
            report.check(rule, False, "the DEF has no die area")
        elif needs_plan and plan is None:
            report.check(rule, False, "no plan given")
        elif rule == "chains" and chains is None:
            report.check(rule, False, "no chain list given")
        elif rule == "pins":
            rule_pins(report, config, design, targets, plan)
        elif rule == "die":
            rule_die(report, config, design, plan, targets)
        elif rule == "utilization":
            rule_utilization(report, config, design, plan, targets, sizes, classes, args.routed)
        elif rule == "regions":
            rule_regions(report, design, plan)
        elif rule == "keepouts":
            rule_keepouts(report, design, plan, sizes, classes)
        elif rule == "macros":
            rule_macros(report, config, design, plan, targets)
        elif rule == "layers":
            rule_layers(report, config, design, targets)
        elif rule == "chains":
            rule_chains(report, config, design, chains, targets, outputs)

    # A miss listed in the pending file stays printed, as open; a listed
    # rule that passes must have its row removed
    pending = read_pending(args.pending)
    listed = {f"floorplan_{config['top']}_{rule}" for rule in rules} & pending
    failures = []
    opened = 0
    for line in report.failures:
        key = f"floorplan_{config['top']}_{line.split(':')[0]}"
        print(("OPEN  " if key in listed else "FAIL  ") + line)
        if key in listed:
            opened += 1
        else:
            failures.append(line)
        listed.discard(key)
    for line in report.passes:
        print("pass  " + line)
    for key in sorted(listed):
        print(f"FAIL  {key} is listed as open but passes: remove its row")
        failures.append(key)
    failed = bool(failures)
    if args.expect_fail:
        print(f"{args.def_file or args.chains}: " + ("rejected as expected" if failed else "NOT rejected"))
        return 0 if failed else 1
    print(f"{config['top']}: {len(report.passes)} passed, {opened} open, {len(failures)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
