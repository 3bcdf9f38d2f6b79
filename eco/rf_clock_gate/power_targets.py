#!/usr/bin/env python3
"""Workload power and TT leakage held to the clock gate ECO's targets."""

import argparse
import json
import re
import sys

# Release 1.2 targets: the register files' Liberty power on the workload at half of release 1.1's
# 49.58 mW, the standard cells at release 1.1's 20.118 mW plus the gates, and the standard cells' TT
# leakage by OpenSTA in the Vt report no higher than release 1.0.1's.
TARGETS = {
    "register_file_mw": 24.8,
    "standard_cell_mw": 20.6,
    "standard_cell_leakage_uw": 34.9,
}

COUNTED = re.compile(r"^counted\s+\d+\s+[\d.]+%\s+([\d.]+) uW\s")


def leakage(path):
    with open(path) as stream:
        for line in stream:
            match = COUNTED.match(line)
            if match:
                return float(match[1])
    raise ValueError(f"no counted cells' leakage line in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("split", help="split.json of make power-split")
    parser.add_argument("vt_report", help="report of scripts/vt_report.py on the same database")
    args = parser.parse_args()
    try:
        with open(args.split) as stream:
            split = json.load(stream)
        figures = {
            "register_file_mw": split["groups"]["register_file"]["total"],
            "standard_cell_mw": split["standard_cell_mw"],
            "standard_cell_leakage_uw": leakage(args.vt_report),
        }
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"power targets: {error}", file=sys.stderr)
        return 2
    failed = 0
    for key, bar in TARGETS.items():
        verdict = "pass" if figures[key] <= bar else "FAIL"
        failed += verdict == "FAIL"
        print(f"{key} {figures[key]:.3f} max {bar} {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
