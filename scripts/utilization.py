#!/usr/bin/env python3
# ----------------------------------------------------------------------
# utilization.py
# Utilization and SLVT share of each level and in total
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
REPORTS = BUILD / "reports"

TOP = "nabeul_fem"
PARTITION = "tributary"
COPIES = {PARTITION: 4, TOP: 1}
UTILIZATION_TARGET = 0.58
# The floorplan aims at the target on the routed layout, within this tolerance
UTILIZATION_TOLERANCE = 0.01
SLVT_TARGET = 0.32

# Fill and decaps are left out of both figures, taps only out of the cell count
SPACER = "SPACER"
TAP = "WELLTAP"
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------

def read_lefs(paths):
    """Size and class of every macro, and the size of every site."""
    masters = {}
    sites = {}
    for path in paths:
        if not Path(path).is_file():
            raise CannotRun(f"missing LEF {path}")
        name = None
        site = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif words[0] == "SITE" and name is None and len(words) == 2:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:])
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] in (name, site):
                name = None
                site = None
    return masters, sites


def read_def(path):
    text = Path(path).read_text()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    units = float(found.group(1)) if found else 1000.0
    found = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = [int(value) / units for value in found.groups()] if found else None
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise CannotRun(f"{path} has no COMPONENTS")
    components = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        at = (int(place.group(1)) / units, int(place.group(2)) / units) if place else None
        components.append({"name": words[1], "master": words[2], "at": at})
    return {"die": die, "rows": rows, "units": units, "components": components}


def core_box(design, sites):
    """The rows' extent, which is the core."""
    if not design["rows"]:
        raise CannotRun("the DEF has no rows")
    units = design["units"]
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            raise CannotRun(f"no LEF for the site {site}")
        x, y = int(x) / units, int(y) / units
        width, height = sites[site]
        boxes.append((x, y, x + int(count_x) * max(int(step_x) / units, width),
                      y + (int(count_y) - 1) * int(step_y) / units + height))
    return [min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes)]


# ----------------------------------------------------------------------
# Latest layout of a level
# ----------------------------------------------------------------------

def latest_def(level, results, stage=None):
    """The furthest DEF of the level, or the one of the stage asked for, with its stage."""
    found = []
    for name, path in [("place", BUILD / level / "place.def"),
                       ("final", BUILD / level / "final.def"),
                       ("signoff", results.get(level, BUILD / "signoff" / level) / "layout" / "final.def")]:
        if path.is_file() and stage in (None, name):
            found.append((name, path.stat().st_mtime, path))
    chosen = None
    for candidate in found:
        if chosen is None or candidate[1] >= chosen[1]:
            chosen = candidate
    if chosen is None:
        raise CannotRun(f"no {stage or ''} DEF of {level} under {BUILD / level}".replace("  ", " "))
    return chosen[0], chosen[2]


# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

def inside(point, box):
    return point is not None and box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


def measure(design, masters, boxes=None):
    """Standard-cell area in the boxes, and counts of logic and SLVT cells."""
    area = 0.0
    cells = 0
    slvt = 0
    unknown = set()
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            unknown.add(component["master"])
            continue
        kind = master["class"]
        if not kind.startswith("CORE") or SPACER in kind:
            continue
        if boxes is not None and not any(inside(component["at"], box) for box in boxes):
            continue
        width, height = master["size"]
        area += width * height
        if TAP in kind:
            continue
        cells += 1
        flavour = FLAVOUR.search(component["master"])
        if flavour and flavour.group(1) == "SL":
            slvt += 1
    if unknown:
        raise CannotRun(f"no LEF for {', '.join(sorted(unknown)[:5])}")
    return area, cells, slvt


def block_area(design, masters):
    """Area of the blocks (partitions, banks) placed in the level."""
    total = 0.0
    for component in design["components"]:
        master = masters.get(component["master"])
        if master and master["size"] and master["class"].startswith("BLOCK"):
            total += master["size"][0] * master["size"][1]
    return total


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def table(headers, rows):
    widths = [max(len(str(h)), *(len(str(row[i])) for row in rows)) for i, h in enumerate(headers)]
    lines = []
    for values in [headers] + rows:
        cells = [str(v).ljust(w) if i in (0, len(headers) - 1) else str(v).rjust(w)
                 for i, (v, w) in enumerate(zip(values, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="Utilization and SLVT share of both levels, "
                                     "on their latest layouts")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--levels", nargs="+", default=[PARTITION, TOP])
    parser.add_argument("--def", dest="defs", action="append", metavar="LEVEL=FILE",
                        help="layout of a level in place of its latest")
    parser.add_argument("--plan", default=str(BUILD / TOP / "plan.json"),
                        help="the top's floorplan, which gives its logic regions")
    parser.add_argument("--results", action="append", metavar="LEVEL=DIR",
                        help="a sign-off run's output folder for a level (layout/final.def)")
    parser.add_argument("--stage", action="append", metavar="LEVEL=STAGE",
                        help="take this stage of a level (place, final, signoff) even where another is newer")
    parser.add_argument("--report", default="utilization.txt")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if some target is missed, for a known bad input")
    args = parser.parse_args()

    def pairs(values):
        return {key: Path(value) for key, value in (item.split("=", 1) for item in values or [])}

    masters, sites = read_lefs(args.lef)
    given = pairs(args.defs)
    results = pairs(args.results)
    stages = {level: str(stage) for level, stage in pairs(args.stage).items()}

    lines = ["Utilization and SLVT share", ""]
    space_rows = []
    share_rows = []
    misses = []
    totals = {"area": 0.0, "space": 0.0, "cells": 0, "slvt": 0}

    def judge(name, value, target, what, tolerance=None):
        if tolerance is not None:
            if abs(value - target) > tolerance:
                misses.append(f"{name}: {what} {100 * value:.1f}% off {100 * target:.0f}% by more than "
                              f"{100 * tolerance:.0f} points")
                return "FAIL"
            return "pass"
        if value > target:
            misses.append(f"{name}: {what} {100 * value:.1f}% above {100 * target:.0f}%")
            return "FAIL"
        return "pass"

    for level in args.levels:
        if level in given:
            stage, path = "given", given[level]
            if not path.is_file():
                raise CannotRun(f"missing {path}")
        else:
            stage, path = latest_def(level, results, stages.get(level))
        design = read_def(path)
        core = core_box(design, sites)
        shown = path.relative_to(ROOT) if path.is_relative_to(ROOT) else path
        describe = {"place": "placed layout", "final": "final layout", "signoff": "sign-off layout",
                    "given": "layout"}[stage]
        note = ", not routed: before tree and repair growth" if stage == "place" else ""
        lines.append(f"{level:<11} {describe} {shown}{note}")
        copies = COPIES.get(level, 1)

        area, cells, slvt = measure(design, masters)
        space = box_area(core) - block_area(design, masters)
        if level == TOP:
            plan_path = Path(args.plan)
            if not plan_path.is_file():
                raise CannotRun(f"missing floorplan {plan_path}")
            plan = json.loads(plan_path.read_text())
            if design["die"] is None or any(abs(a - b) > 0.002 for a, b in zip(design["die"], plan["die"])):
                raise CannotRun(f"the die of {shown} is not the one of {plan_path}, so its regions do not apply")
            if "east_strip" not in plan:
                raise CannotRun(f"{plan_path} names no east strip")
            regions = [plan["east_strip"]]
            space_rows.append([f"{level}, whole core", copies, f"{area:.0f}", f"{space:.0f}",
                               f"{100 * area / space:.1f}", "-", "info"])
            area = measure(design, masters, regions)[0]
            space = plan["placement_area"]
            name = f"{level}, east strip"
        else:
            name = level

        utilization = area / space
        share = slvt / max(cells, 1)
        space_rows.append([name, copies, f"{area:.0f}", f"{space:.0f}", f"{100 * utilization:.1f}",
                           f"{100 * UTILIZATION_TARGET:.0f}",
                           judge(level, utilization, UTILIZATION_TARGET, "utilization", UTILIZATION_TOLERANCE)])
        share_rows.append([level, copies, cells, slvt, f"{100 * share:.1f}", f"{100 * SLVT_TARGET:.0f}",
                           judge(level, share, SLVT_TARGET, "SLVT share")])
        totals["area"] += copies * area
        totals["space"] += copies * space
        totals["cells"] += copies * cells
        totals["slvt"] += copies * slvt

    if set(args.levels) == {PARTITION, TOP}:
        utilization = totals["area"] / totals["space"]
        share = totals["slvt"] / max(totals["cells"], 1)
        space_rows.append(["total", "-", f"{totals['area']:.0f}", f"{totals['space']:.0f}",
                           f"{100 * utilization:.1f}", f"{100 * UTILIZATION_TARGET:.0f}",
                           judge("total", utilization, UTILIZATION_TARGET, "utilization", UTILIZATION_TOLERANCE)])
        share_rows.append(["total", "-", totals["cells"], totals["slvt"], f"{100 * share:.1f}",
                           f"{100 * SLVT_TARGET:.0f}", judge("total", share, SLVT_TARGET, "SLVT share")])

    lines += ["",
              "Utilization is the standard-cell area, taps, tree and repair buffers included and fill",
              "and decaps left out, over the core area less the blocks. At the top it counts the cells",
              "placed in the east strip over the strip less the banks, as the floorplan gives it. The",
              "whole core is shown for reference. The total counts each",
              "partition four times.",
              ""]
    lines += table(["level", "copies", "cell_um2", "area_um2", "util_%", "target_%", "result"], space_rows)
    lines += ["", "The SLVT share counts logic cells, taps and fill left out.", ""]
    lines += table(["level", "copies", "cells", "slvt_cells", "slvt_%", "target_%", "result"], share_rows)
    lines += [""]
    lines += [f"FAIL  {item}" for item in misses]
    lines += [f"utilization: {'FAIL' if misses else 'PASS'}, {len(misses)} targets missed"]

    (REPORTS / args.report).parent.mkdir(parents=True, exist_ok=True)
    (REPORTS / args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"written to {(REPORTS / args.report).relative_to(ROOT)}")

    if args.expect_fail:
        print("utilization: " + ("rejected as expected" if misses else "NOT rejected"))
        return 0 if misses else 1
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as problem:
        print(f"utilization.py: cannot run: {problem}", file=sys.stderr)
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        sys.exit(2)
