#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_mutants.py
# Two mutant draws of one level, mutant by mutant
# ----------------------------------------------------------------------

import argparse
import csv
import sys

DRAWS = ("all", "control")


def read_draw(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise SystemExit(f"compare_mutants: FAIL (cannot read {path}: {error})")
    if not rows or not {"number", "draw", "verdict", "run", "change"} <= set(rows[0]):
        raise SystemExit(f"compare_mutants: FAIL ({path} is not a mutants table)")
    return {int(row["number"]): row for row in rows}


def tally(draw, name):
    rows = [row for row in draw.values() if row["draw"] == name and row["verdict"] in ("caught", "survived")]
    return sum(row["verdict"] == "caught" for row in rows), len(rows)


def main():
    parser = argparse.ArgumentParser(description="compares two mutants.csv files of the sign-off")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--must-catch", type=int, action="append", default=[],
                        help="a mutant that the second draw must catch")
    args = parser.parse_args()

    before = read_draw(args.before)
    after = read_draw(args.after)

    # Every mutant of either draw, with what changed
    print(f"{'mutant':>6}  {'draw':8} {'before':10} {'after':10} {'run after':24} change")
    misses = []
    for number in sorted(set(before) | set(after)):
        old = before.get(number)
        new = after.get(number)
        old_verdict = old["verdict"] if old else "-"
        new_verdict = new["verdict"] if new else "-"
        row = new or old
        if old and new and old["change"] != new["change"]:
            misses.append(f"mutant {number} is another change in the second draw")
        if old_verdict == "caught" and new_verdict != "caught":
            misses.append(f"mutant {number} was caught before and is {new_verdict} now")
        if number in args.must_catch and new_verdict != "caught":
            misses.append(f"mutant {number} must be caught and is {new_verdict}")
        print(f"{number:>6}  {row['draw']:8} {old_verdict:10} {new_verdict:10} {(new or {}).get('run', '') or '-':24} "
              f"{row['change'][:110]}")

    for name in DRAWS:
        old_caught, old_total = tally(before, name)
        new_caught, new_total = tally(after, name)
        print(f"draw {name:8} caught {old_caught} of {old_total} before, {new_caught} of {new_total} after")

    if misses:
        for line in misses:
            print(f"  {line}")
        print(f"compare_mutants: FAIL ({len(misses)} misses, first: {misses[0]})")
        sys.exit(1)
    print("compare_mutants: PASS (every mutant caught before is caught after)")


if __name__ == "__main__":
    main()
