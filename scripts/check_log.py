#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_log.py
# A script's own log judgement on a saved log
# ----------------------------------------------------------------------

import argparse
import importlib
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser(description="judge a saved tool log with the function that a script "
                                     "judges its own runs with")
    parser.add_argument("function", help="MODULE.FUNCTION in scripts/, given the log's text and the exit code")
    parser.add_argument("log")
    parser.add_argument("--exit", type=int, default=0, help="exit code of the tool run that wrote the log")
    args = parser.parse_args()
    name = f"{args.function} on {args.log}"

    module, _, function = args.function.rpartition(".")
    try:
        judge = getattr(importlib.import_module(module), function)
        faults = judge(open(args.log, errors="replace").read(), args.exit)
    except (ImportError, AttributeError, OSError, ValueError) as error:
        print(f"{name}: FAIL (cannot run: {error})")
        return 2
    if faults:
        print(f"{name}: FAIL ({len(faults)} faults, first: {faults[0]})")
        return 1
    print(f"{name}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
