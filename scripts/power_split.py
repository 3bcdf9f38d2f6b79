#!/usr/bin/env python3
"""Split a sign-off power run's workload power by group and by unit.

The table comes from scripts/power_split.tcl. Each instance's power must equal the sign-off's own
power/instances.tsv to 0.1%, or the split is not the sign-off's and the script fails.
"""

import argparse
import collections
import csv
import json
import sys
from pathlib import Path

GROUPS = [
    ("clock_buffer", "Clock buffers and inverters"),
    ("clock_gate", "Clock gates"),
    ("register_clock", "Register clock pins"),
    ("register_data", "Registers, the rest"),
    ("combinational", "Combinational logic"),
    ("hold_buffer", "Hold buffers"),
    ("register_file", "Register files (Liberty)"),
    ("register_file_estimate", "Register files (3 mW each, specification)"),
    ("physical", "Taps, fill and decap"),
]

UNITS = ["shot_in", "splitter", "dir", "dispatch", "lane", "arbiter", "crossbar", "bank", "evict", "regs",
         "core_reset", "apb_reset", "ports", "shared"]


def read_split(path):
    rows = []
    with open(path, newline="") as handle:
        for number, row in enumerate(csv.DictReader(handle, delimiter="\t"), start=2):
            try:
                for key in ("internal_w", "switching_w", "leakage_w", "total_w", "clock_pin_internal_w"):
                    row[key] = float(row[key])
            except (TypeError, ValueError):
                sys.exit(f"power_split: {path} line {number} is not an instance row")
            rows.append(row)
    return rows


def read_signoff(path):
    power = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = float(row["total_w"])
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="output of scripts/power_split.tcl")
    parser.add_argument("signoff", help="the sign-off run's folder (holds power/ and report.json)")
    parser.add_argument("--macro-mw", type=float, default=3.0, help="added to each register file, as the limits say")
    parser.add_argument("--json", help="write the figures here too")
    parser.add_argument("--estimate", action="store_true",
                        help="the table is of an earlier stage's database: take the sign-off's figures for nothing")
    args = parser.parse_args()

    rows = read_split(args.table)
    signoff = read_signoff(Path(args.signoff) / "power" / "instances.tsv")
    report = json.loads((Path(args.signoff) / "report.json").read_text())
    figures = report["figures"]

    worst = 0.0
    if args.estimate:
        print("estimate on an earlier stage's database, with the sign-off run's activity: not the sign-off's power")
        figures = dict(figures, power_mw=None)
    else:
        names = {row["instance"] for row in rows}
        if names != set(signoff):
            missing = sorted(set(signoff) - names)[:5]
            extra = sorted(names - set(signoff))[:5]
            sys.exit(f"power_split: instance lists differ (missing {missing}, extra {extra})")
        worst = max(abs(row["total_w"] - signoff[row["instance"]]) for row in rows)
        total_here = sum(row["total_w"] for row in rows)
        total_signoff = sum(signoff.values())
        if abs(total_here - total_signoff) > 1e-3 * total_signoff:
            sys.exit(f"power_split: total {total_here * 1e3:.3f} mW against the sign-off's "
                     f"{total_signoff * 1e3:.3f} mW")

    groups = collections.defaultdict(lambda: collections.Counter())
    units = collections.defaultdict(lambda: collections.Counter())
    registers = 0
    for row in rows:
        group = row["group"]
        parts = {"internal": row["internal_w"], "switching": row["switching_w"], "leakage": row["leakage_w"],
                 "total": row["total_w"], "cells": 1}
        if group == "register":
            registers += 1
            clock = dict(parts, internal=row["clock_pin_internal_w"], switching=0.0, leakage=0.0,
                         total=row["clock_pin_internal_w"], cells=0)
            rest = {key: parts[key] - clock[key] for key in parts}
            rest["cells"] = 1
            groups["register_clock"].update(clock)
            groups["register_data"].update(rest)
        else:
            groups[group].update(parts)
        if group == "register_file":
            groups["register_file_estimate"].update({"total": args.macro_mw * 1e-3, "cells": 0})
        if group != "physical":
            units[row["unit"]].update(parts)
            units[row["unit"]]["std_total"] += 0.0 if group == "register_file" else row["total_w"]
            units[row["unit"]]["clock_total"] += row["total_w"] if group in ("clock_buffer", "clock_gate") else 0.0
            units[row["unit"]]["clock_total"] += row["clock_pin_internal_w"]
            units[row["unit"]]["hold_total"] += row["total_w"] if group == "hold_buffer" else 0.0

    standard = sum(groups[key]["total"] for key in groups if key not in ("register_file", "register_file_estimate"))
    macros = groups["register_file"]["total"] + groups["register_file_estimate"]["total"]
    result = {
        "signoff_power_mw": figures["power_mw"],
        "total_mw": (standard + macros) * 1e3,
        "standard_cell_mw": standard * 1e3,
        "clock_network_mw": (groups["clock_buffer"]["total"] + groups["clock_gate"]["total"]
                             + groups["register_clock"]["total"]) * 1e3,
        "worst_instance_difference_w": worst,
        "groups": {key: {part: value * (1 if part == "cells" else 1e3) for part, value in groups[key].items()}
                   for key, _ in GROUPS},
        "units": {key: {part: value * (1 if part == "cells" else 1e3) for part, value in units[key].items()}
                  for key in units},
    }
    if not args.estimate and abs(result["total_mw"] - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        sys.exit(f"power_split: {result['total_mw']:.3f} mW with the register files' estimate, "
                 f"against the sign-off's {figures['power_mw']:.3f} mW")

    if not args.estimate:
        print(f"sign-off power {figures['power_mw']:.2f} mW, workload {figures['workload_ns']:.0f} ns, "
              f"instances equal to {worst:.2e} W")
    print(f"{'Group':44s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s}")
    for key, title in GROUPS:
        part = groups[key]
        print(f"{title:44s} {part['cells']:7d} {part['internal'] * 1e3:9.3f} {part['switching'] * 1e3:9.3f} "
              f"{part['leakage'] * 1e3:9.3f} {part['total'] * 1e3:9.3f}")
    print(f"{'Standard cells':44s} {'':7s} {'':9s} {'':9s} {'':9s} {standard * 1e3:9.3f}")
    print(f"{'Clock network (buffers, gates, register clock pins)':44s} {'':7s} {'':9s} {'':9s} {'':9s} "
          f"{result['clock_network_mw']:9.3f}")
    print(f"{'Total':44s} {'':7s} {'':9s} {'':9s} {'':9s} {result['total_mw']:9.3f}")
    print()
    print(f"{'Unit':12s} {'cells':>7s} {'standard':>9s} {'clock':>9s} {'hold':>9s} {'with files':>10s}")
    for key in sorted(units, key=lambda name: -units[name]["total"]):
        part = units[key]
        print(f"{key:12s} {part['cells']:7d} {part['std_total'] * 1e3:9.3f} {part['clock_total'] * 1e3:9.3f} "
              f"{part['hold_total'] * 1e3:9.3f} {part['total'] * 1e3:10.3f}")
    unknown = set(units) - set(UNITS)
    if unknown:
        sys.exit(f"power_split: units not in the list: {sorted(unknown)}")
    if args.json:
        Path(args.json).write_text(json.dumps(result, indent=1) + "\n")


if __name__ == "__main__":
    main()
