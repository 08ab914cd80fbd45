#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_order.py
# Scan chain order by clock gate and clock group
# ----------------------------------------------------------------------

import argparse
import math
import sys

ROW_BAND = 2.7


# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------

def read_flops(path):
    flops = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"scan_order: {path}:{number}: expected 6 fields, found {len(fields)}")
            name, branch, group, gated, x, y = fields
            if gated not in ("0", "1"):
                sys.exit(f"scan_order: {path}:{number}: gated must be 0 or 1")
            flops.append({"name": name, "branch": branch, "group": group, "gated": gated == "1",
                          "x": float(x), "y": float(y)})
    if not flops:
        sys.exit(f"scan_order: {path} lists no scan flops")
    return flops


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------

def serpentine(flops):
    """Rows of ROW_BAND, left to right and back, bottom to top."""
    def key(flop):
        row = int(flop["y"] // ROW_BAND)
        return (row, -flop["x"] if row % 2 else flop["x"], flop["name"])
    return sorted(flops, key=key)


def centroid(flops):
    return (sum(f["x"] for f in flops) / len(flops), sum(f["y"] for f in flops) / len(flops))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def tour(branches, start):
    """Nearest-neighbour tour over the branches' centroids."""
    left = sorted(branches, key=lambda b: b[0])
    ordered = []
    point = start
    while left:
        best = min(left, key=lambda b: (distance(point, centroid(b[1])), b[0]))
        left.remove(best)
        ordered.append(best)
        point = centroid(best[1])
    return ordered


def take_nearest(pool, point, count):
    """COUNT registers of POOL, each the nearest to the one before."""
    taken = []
    for _ in range(count):
        best = min(pool, key=lambda f: (distance(point, (f["x"], f["y"])), f["name"]))
        pool.remove(best)
        taken.append(best)
        point = (best["x"], best["y"])
    return taken


# ----------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------

def group_order(groups, tail):
    """Tail group first, then each clock's offset group ahead of its own."""
    clocks = sorted({g.split(":")[0] for g in groups})
    order = []
    if tail:
        if tail not in groups:
            sys.exit(f"scan_order: no registers of the tail group {tail}")
        order = [tail] + ([f"{tail}:offset"] if f"{tail}:offset" in groups else [])
        clocks.remove(tail)
    for clock in clocks:
        for group in (f"{clock}:offset", clock):
            if group in groups:
                order.append(group)
    return order


def order_chains(flops, chain_count, tail):
    groups = {}
    for flop in flops:
        groups.setdefault(flop["group"], {}).setdefault(flop["branch"], []).append(flop)
    order = group_order(groups, tail)
    total = len(flops)
    if total < chain_count * 3:
        sys.exit(f"scan_order: {total} scan flops for {chain_count} chains")

    # Registers of the tail clock's free tree begin and end every chain
    reserve = []
    if tail:
        free = groups[tail].get(tail, [])
        if len(free) < 2 * chain_count:
            sys.exit(f"scan_order: {len(free)} free {tail} registers for {chain_count} chains' ends")
    ends = 2 if tail else 0

    # A gate larger than an even chain cannot be kept whole
    whole_limit = math.ceil(total / chain_count) - ends

    chains = [[]]
    placed = 0

    def target():
        left = chain_count - len(chains) + 1
        if left == 1:
            return total
        return round((total - placed) / left) - ends

    limit = target()

    def close():
        nonlocal limit, placed
        placed += len(chains[-1]) + ends
        chains.append([])
        limit = target()

    def last_point(default):
        for chain in reversed(chains):
            if chain:
                return (chain[-1]["x"], chain[-1]["y"])
        return default

    def append(regs):
        chains[-1].extend(regs)

    for group in order:
        branches = groups[group]
        pool = serpentine(branches.get(group, []))
        gates = [(name, regs) for name, regs in branches.items() if name != group]
        spare = len(pool)
        if tail and group == tail:
            # Two of the tail clock's free registers a chain are kept for
            # its ends; the others fill like any other group's.
            spare -= 2 * chain_count
        start = last_point(centroid(sum((regs for _, regs in gates), []) or pool))
        pool_source = pool
        spare_filler = spare

        for name, regs in tour(gates, start):
            regs = serpentine(regs)
            while regs:
                room = limit - len(chains[-1])
                if len(chains) == chain_count:
                    append(regs)
                    regs = []
                elif room <= 0:
                    close()
                elif len(regs) <= room:
                    append(regs)
                    regs = []
                elif len(regs) > whole_limit:
                    append(regs[:room])
                    regs = regs[room:]
                    close()
                else:
                    fill = min(room, spare_filler)
                    if fill:
                        append(take_nearest(pool_source, last_point(start), fill))
                        spare_filler -= fill
                        room -= fill
                    if room == 0:
                        close()
                    elif room * 2 >= len(regs):
                        append(regs)
                        regs = []
                        close()
                    else:
                        close()

        # The group's free registers that are left close its run
        rest = serpentine(take_nearest(pool_source, last_point(start), spare_filler)) if spare_filler else []
        if tail and group == tail:
            reserve = pool_source
        while rest:
            room = limit - len(chains[-1])
            if len(chains) == chain_count:
                append(rest)
                rest = []
            elif room <= 0:
                close()
            else:
                append(rest[:room])
                rest = rest[room:]
                if rest:
                    close()

    while len(chains) < chain_count:
        chains.append([])
    if any(not chain for chain in chains):
        sys.exit("scan_order: a chain was left empty")

    # Each chain begins and ends on the tail clock's free registers nearest
    # its first and last members
    if tail:
        if len(reserve) != 2 * chain_count:
            sys.exit(f"scan_order: {len(reserve)} tail registers left for {2 * chain_count} chain ends")
        for chain in chains:
            if chain:
                first = (chain[0]["x"], chain[0]["y"])
                last = (chain[-1]["x"], chain[-1]["y"])
            else:
                first = last = centroid(reserve)
            head = take_nearest(reserve, first, 1)
            end = take_nearest(reserve, last, 1)
            chain[:0] = head
            chain.extend(end)
    return chains


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Order scan flops into chains by clock gate and group")
    parser.add_argument("--flops", required=True, help="name, branch, group, gated, x, y (um), tab-separated")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--tail", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flops = read_flops(args.flops)
    chains = order_chains(flops, args.chains, args.tail)
    if sum(len(c) for c in chains) != len(flops) or len({f["name"] for c in chains for f in c}) != len(flops):
        sys.exit("scan_order: the chains do not hold every scan flop once")
    with open(args.out, "w") as out:
        for index, chain in enumerate(chains):
            for flop in chain:
                out.write(f"{index}\t{flop['name']}\n")
    lengths = [len(c) for c in chains]
    print(f"scan_order: {len(flops)} flops in {len(chains)} chains of {min(lengths)} to {max(lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
