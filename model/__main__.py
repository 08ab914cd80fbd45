# ----------------------------------------------------------------------
# __main__.py
# Report of one generated window
# ----------------------------------------------------------------------

import argparse
import sys

from .nabeul_model import decode_report, window_report
from .signals import calibration_records, imbalance_records


def main(argv=None):
    """Print the report of a generated window."""
    parser = argparse.ArgumentParser(prog="python3 -m model",
                                     description="Report of one generated window.")
    parser.add_argument("--signal", choices=("imbalance", "calibration"), default="imbalance")
    parser.add_argument("--records", type=int, default=30)
    parser.add_argument("--shift", type=int, default=0)
    parser.add_argument("--threshold", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args(argv)

    if arguments.signal == "calibration":
        records, truth = calibration_records(arguments.records, seed=arguments.seed)
    else:
        records, truth = imbalance_records(arguments.records, seed=arguments.seed)
    packet = window_report(records, arguments.records, arguments.shift, arguments.threshold,
                           arguments.signal == "calibration", 1)

    for word in packet:
        print(f"{word:08x}")
    for name, value in decode_report(packet[1:]).items():
        print(f"{name:16s} {value}")
    print(f"{'truth':16s} {truth}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
