#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_chain_faults.py
# Bad scan chain lists drawn from a good one
# ----------------------------------------------------------------------

import argparse
import copy
import json
import sys
import tomllib
from pathlib import Path


def fail(text):
    print(f"scan_chain_faults: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------
# Lists
# ----------------------------------------------------------------------

def read_list(path):
    listing = json.load(open(path))
    chains = []
    for chain in listing["chains"]:
        flops = [element for element in chain["elements"] if element["kind"] == "flop"]
        chains.append({"scan_in": chain["scan_in"], "scan_out": chain["scan_out"], "flops": flops})
    return listing["tail"], chains


def elements_of(flops, index):
    """Registers in order, with a lockup at each change of group."""
    elements = []
    for flop in flops:
        if elements and flop["group"] != elements[-1]["group"]:
            before = elements[-1]
            elements.append({"name": f"scan_lockup_{index}_{len(elements)}", "kind": "lockup",
                             "branch": before["branch"], "group": before["group"]})
        elements.append(flop)
    return elements


def write_list(path, tail, chains, edit=None):
    built = []
    for index, chain in enumerate(chains):
        elements = elements_of(chain["flops"], index)
        if edit:
            elements = edit(index, elements)
        built.append({"scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
                      "length": sum(e["kind"] == "flop" for e in elements), "elements": elements})
    lines = ["{", f'  "tail": {json.dumps(tail)},', '  "chains": [']
    for index, chain in enumerate(built):
        lines.append(f'    {{"scan_in": {json.dumps(chain["scan_in"])}, "scan_out": {json.dumps(chain["scan_out"])},'
                     f' "length": {chain["length"]},')
        lines.append('     "elements": [')
        lines.append(",\n".join("      " + json.dumps(e) for e in chain["elements"]))
        lines.append("     ]}" + ("," if index < len(built) - 1 else ""))
    lines += ["  ]", "}"]
    Path(path).write_text("\n".join(lines) + "\n")


def free(flop):
    return not flop["gated"]


def gate_runs(flops):
    """(branch, first, last) of each run of a gate."""
    found = []
    for position, flop in enumerate(flops):
        if found and found[-1][0] == flop["branch"] and found[-1][2] == position - 1:
            found[-1][2] = position
        elif flop["gated"]:
            found.append([flop["branch"], position, position])
    return found


def interleave(left, right):
    mixed = []
    for a, b in zip(left, right):
        mixed += [a, b]
    return mixed


# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------

def split_gate(chains, target):
    """The last register of a gate that fits one chain changes place with a
    free-tree register of its group on another chain."""
    sizes = {}
    for chain in chains:
        for flop in chain["flops"]:
            sizes[flop["branch"]] = sizes.get(flop["branch"], 0) + 1
    for index, chain in enumerate(chains):
        for gate, first, last in gate_runs(chain["flops"]):
            if not 2 <= sizes[gate] <= target:
                continue
            group = chain["flops"][last]["group"]
            for other, far in enumerate(chains):
                spots = [p for p, f in enumerate(far["flops"]) if other != index and free(f) and f["group"] == group]
                if spots:
                    spot = spots[len(spots) // 2]
                    chain["flops"][last], far["flops"][spot] = far["flops"][spot], chain["flops"][last]
                    held = " ".join(map(str, sorted((index, other))))
                    return "scan_gates", f"gate {gate} ({sizes[gate]} registers) on chains {held}"
    fail("no gate that fits one chain has a free-tree register of its group on another chain")


def second_run(chains, tail):
    """A free-tree register leaves the middle of its group's run for a
    change between two other groups, which gives the group a second run."""
    groups = sorted({f["group"] for c in chains for f in c["flops"]},
                    key=lambda g: (g != tail, -sum(f["group"] == g for c in chains for f in c["flops"]), g))
    for group in groups:
        for index, chain in enumerate(chains):
            flops = chain["flops"]
            inner = [p for p in range(1, len(flops) - 1)
                     if free(flops[p]) and flops[p - 1]["group"] == group == flops[p + 1]["group"]]
            changes = [p for p in range(1, len(flops))
                       if group not in (flops[p - 1]["group"], flops[p]["group"])
                       and flops[p - 1]["group"] != flops[p]["group"]]
            if inner and changes:
                moved = flops.pop(inner[0])
                change = changes[0] - (1 if inner[0] < changes[0] else 0)
                flops.insert(change, moved)
                return "scan_groups", f"chain {index} holds 2 runs of {group}"
    fail("no chain has a free-tree register inside a run and a change between two other groups")


def missing_lockup(chains):
    """The first lockup of the list is left out."""
    found = {}

    def edit(index, elements):
        if found:
            return elements
        for position, element in enumerate(elements):
            if element["kind"] == "lockup":
                before, after = elements[position - 1], elements[position + 1]
                found["text"] = (f"no lockup between {before['name']} ({before['group']}) "
                                 f"and {after['name']} ({after['group']})")
                return elements[:position] + elements[position + 1:]
        return elements
    return edit, found


def extra_lockup(chains):
    """A lockup stands between two gates of one group, or else between two
    registers of one group."""
    pairs = [(index, before, after) for index, chain in enumerate(chains)
             for before, after in zip(chain["flops"], chain["flops"][1:]) if before["group"] == after["group"]]
    gates = [(index, before, after) for index, before, after in pairs
             if before["gated"] and after["gated"] and before["branch"] != after["branch"]]
    found = {}
    if not pairs:
        return (lambda index, elements: elements), found
    chosen, before, after = (gates or pairs)[0]
    name = f"scan_lockup_{chosen}_extra"
    found["text"] = f"lockup {name} between {before['name']} and {after['name']}, both of {before['group']}"

    def edit(index, elements):
        if index != chosen:
            return elements
        position = elements.index(after)
        lockup = {"name": name, "kind": "lockup", "branch": before["branch"], "group": before["group"]}
        return elements[:position] + [lockup] + elements[position:]
    return edit, found


def over_cap(chains, cap):
    """The registers on both sides of a change of group alternate, each
    change with its lockup, until the lockups pass the cap."""
    latches = sum(1 for c in chains for a, b in zip(c["flops"], c["flops"][1:]) if a["group"] != b["group"])
    needed = cap + 1 - latches
    pairs = needed // 2 + 2
    for index, chain in enumerate(chains):
        flops = chain["flops"]
        for change in range(1, len(flops)):
            if flops[change - 1]["group"] == flops[change]["group"]:
                continue
            start = change - 1
            while start > 0 and flops[start - 1]["group"] == flops[change - 1]["group"]:
                start -= 1
            end = change
            while end + 1 < len(flops) and flops[end + 1]["group"] == flops[change]["group"]:
                end += 1
            if change - start >= pairs and end + 1 - change >= pairs:
                mixed = interleave(flops[change - pairs:change], flops[change:change + pairs])
                flops[change - pairs:change + pairs] = mixed
                total = latches + 2 * pairs - 2
                return "scan_latch_cap", f"{total} lockups, over the cap of {cap}"
    fail(f"no change of group has {pairs} registers on either side")


def gate_links(chains, bound):
    """The registers of two neighbouring gates alternate, until the links
    between gates pass the bound."""
    links = sum(1 for c in chains for a, b in zip(c["flops"], c["flops"][1:])
                if a["gated"] and b["gated"] and a["branch"] != b["branch"])
    pairs = (bound - links) // 2 + 2
    for chain in chains:
        flops = chain["flops"]
        runs = gate_runs(flops)
        for (left, first, last), (right, start, end) in zip(runs, runs[1:]):
            if start == last + 1 and last - first + 1 >= pairs and end - start + 1 >= pairs \
                    and flops[last]["group"] == flops[start]["group"]:
                left_part, right_part = flops[last + 1 - pairs:start], flops[start:start + pairs]
                flops[last + 1 - pairs:start + pairs] = interleave(left_part, right_part)
                total = links + 2 * pairs - 2
                return "scan_gate_links", f"{total} gate links, over the bound {bound}"
    fail(f"no two neighbouring gates hold {pairs} registers each")


def gate_two_runs(chains, target):
    """The last register of a gate run and the free-tree register after it
    change places, or the first one and the free-tree register before it.
    A gate too large for one chain is taken first, since it may span
    chains but not hold two runs in one."""
    sizes = {}
    for chain in chains:
        for flop in chain["flops"]:
            sizes[flop["branch"]] = sizes.get(flop["branch"], 0) + 1
    candidates = []
    for index, chain in enumerate(chains):
        flops = chain["flops"]
        for gate, first, last in gate_runs(flops):
            if last - first < 2:
                continue
            if last + 1 < len(flops) and free(flops[last + 1]) \
                    and flops[last + 1]["group"] == flops[last]["group"]:
                candidates.append((sizes[gate] <= target, index, gate, last, last + 1))
            if first > 0 and free(flops[first - 1]) and flops[first - 1]["group"] == flops[first]["group"]:
                candidates.append((sizes[gate] <= target, index, gate, first, first - 1))
    if not candidates:
        fail("no gate run borders a free-tree register of its group")
    small, index, gate, inner, outer = min(candidates)
    flops = chains[index]["flops"]
    flops[inner], flops[outer] = flops[outer], flops[inner]
    return "scan_gates", f"gate {gate} ({sizes[gate]} registers) in 2 runs of chain {index}"


def tail_end(chains, tail):
    """The registers after a chain's last change of group move to its
    start, so the chain ends on another group."""
    for index, chain in enumerate(chains):
        flops = chain["flops"]
        changes = [p for p in range(1, len(flops)) if flops[p - 1]["group"] != flops[p]["group"]]
        if changes:
            last = changes[-1]
            ending = flops[last - 1]["group"]
            chain["flops"] = flops[last:] + flops[:last]
            return "scan_groups", f"chain {index} ends on {ending}, not on the tail group {tail}"
    fail("no chain changes group")


def long_chain(chains, bound):
    """A gate moves whole to another chain, into the run of its group, so
    the spread of lengths passes the bound."""
    lengths = [len(c["flops"]) for c in chains]
    runs = [(last - first + 1, index, gate, first, last)
            for index, chain in enumerate(chains) for gate, first, last in gate_runs(chain["flops"])]
    for size, index, gate, first, last in sorted(runs, key=lambda r: (-r[0], r[1], r[2])):
        if sum(f["branch"] == gate for c in chains for f in c["flops"]) != size:
            continue
        group = chains[index]["flops"][first]["group"]
        for other in sorted(range(len(chains)), key=lambda i: (lengths[i], i)):
            into = chains[other]["flops"]
            inside = [p for p in range(1, len(into)) if into[p - 1]["group"] == group == into[p]["group"]]
            changed = lengths[:]
            changed[index] -= size
            changed[other] += size
            if other == index or not inside or max(changed) - min(changed) <= bound:
                continue
            borders = [p for p in inside if into[p - 1]["branch"] != into[p]["branch"]]
            spot = (borders or inside)[0]
            moved = chains[index]["flops"][first:last + 1]
            del chains[index]["flops"][first:last + 1]
            into[spot:spot] = moved
            return "scan_lengths", f"spread over the bound: {len(chains)} chains of {min(changed)} to {max(changed)}"
    fail("no gate moves whole into another chain's run of its group to pass the bound")


def missing_field(chains):
    """One register loses its gated flag."""
    del chains[0]["flops"][0]["gated"]
    return "scan_gates", "chain 0 element 0 has no gated"


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write bad scan chain lists drawn from a good one")
    parser.add_argument("--config", required=True, help="the level's floorplan settings")
    parser.add_argument("--chains", required=True, help="the level's good chain list")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.config, "rb") as file:
        scan = tomllib.load(file)["scan"]
    tail, chains = read_list(args.chains)
    if tail != scan["tail"]:
        fail(f"the list's tail {tail!r} is not the floorplan's {scan['tail']!r}")
    registers = sum(len(c["flops"]) for c in chains)
    target = -(-registers // len(chains))
    gates = {f["branch"] for c in chains for f in c["flops"] if f["gated"]}
    sizes = {gate: sum(f["branch"] == gate for c in chains for f in c["flops"]) for gate in gates}
    whole = max([sizes[g] for g in gates if sizes[g] <= target], default=1)

    faults = {
        "split_gate":    lambda c: split_gate(c, target),
        "second_run":    lambda c: second_run(c, tail),
        "over_cap":      lambda c: over_cap(c, scan["max_latches"]),
        "gate_links":    lambda c: gate_links(c, len(gates) + len(c)),
        "gate_two_runs": lambda c: gate_two_runs(c, target),
        "long_chain":    lambda c: long_chain(c, whole),
        "missing_field": missing_field,
    }
    if tail:
        faults["tail_end"] = lambda c: tail_end(c, tail)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    table = []
    for name, plant in faults.items():
        edited = copy.deepcopy(chains)
        rule, text = plant(edited)
        write_list(out / f"{name}.json", tail, edited)
        table.append((name, rule, text))

    # Faults in the lockups, planted once the lockups are in place
    for name, plant in (("missing_lockup", missing_lockup), ("extra_lockup", extra_lockup)):
        edit, found = plant(chains)
        write_list(out / f"{name}.json", tail, chains, edit)
        if not found:
            fail(f"{name}: no place for the fault")
        table.append((name, "scan_lockups", found["text"]))

    with open(out / "faults.txt", "w") as file:
        for row in table:
            file.write("\t".join(row) + "\n")
    print(f"scan_chain_faults: {len(table)} bad lists in {out}")


if __name__ == "__main__":
    main()
