#!/usr/bin/env python3
"""Register file branches before and after the clock gate ECO, from the per-session timing reports."""

import argparse
import sys
from pathlib import Path

SESSIONS = ("func_SS", "func_FF", "scan_shift_SS", "scan_shift_FF")


def read_session(path):
    figures = {"banks": {}, "failing": []}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("worst_max_ps", "worst_min_ps"):
            figures[words[0]] = float(words[1])
            figures[words[2]] = float(words[3])
        elif words[0] == "bank":
            pairs = dict(zip(words[2::2], words[3::2]))
            figures["banks"][int(words[1])] = pairs
        elif words[0] == "file_clock_slew_max_ps":
            figures["slew"] = float(words[1])
        elif words[0] == "failing":
            figures["failing"].append(words[1:])
        elif words[0] == "near":
            figures.setdefault("near", []).append(words[1:])
        elif words[0] != "session":
            raise ValueError(f"{path}: unread line: {line}")
    for key in ("worst_max_ps", "worst_min_ps", "tns_max_ps", "tns_min_ps", "slew"):
        if key not in figures:
            raise ValueError(f"{path}: no {key}")
    if len(figures["banks"]) != 8:
        raise ValueError(f"{path}: {len(figures['banks'])} banks, not 8")
    return figures


def number(pairs, key):
    return float(pairs[key])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="report prefix of release 1.1")
    parser.add_argument("--after", required=True, help="report prefix of the ECO")
    args = parser.parse_args()
    try:
        before = {session: read_session(f"{args.before}.{session}.txt") for session in SESSIONS}
        after = {session: read_session(f"{args.after}.{session}.txt") for session in SESSIONS}
    except (OSError, ValueError) as error:
        print(f"branches: {error}", file=sys.stderr)
        return 2

    print("Sessions (ps): worst setup, setup TNS, worst hold, hold TNS, worst file clock slew; before -> after")
    for session in SESSIONS:
        cells = []
        for key in ("worst_max_ps", "tns_max_ps", "worst_min_ps", "tns_min_ps", "slew"):
            cells.append(f"{before[session][key]:.1f} -> {after[session][key]:.1f}")
        print(f"{session:<14} " + "  ".join(f"{cell:>18}" for cell in cells))

    print()
    print("Files at FF (ps): clock arrival, lead over the launching registers and worst input hold slack, by pin")
    print(f"{'bank':<5}{'rclk arrival':>18}{'wclk arrival':>18}{'rclk lead':>18}{'wclk lead':>18}"
          f"{'rclk hold':>18}{'wclk hold':>18}")
    for bank in range(8):
        old = before["func_FF"]["banks"][bank]
        new = after["func_FF"]["banks"][bank]
        cells = [f"{number(old, key):.1f} -> {number(new, key):.1f}"
                 for key in ("rclk_arrival", "wclk_arrival", "rclk_lead", "wclk_lead", "rclk_hold", "wclk_hold")]
        print(f"{bank:<5}" + "".join(f"{cell:>18}" for cell in cells))

    print()
    print("Files at SS (ps): worst read-path setup, worst input setup; gate enables after the ECO at SS and FF")
    print(f"{'bank':<5}{'read setup':>18}{'input setup':>18}{'gate setup SS':>15}{'gate hold FF':>14}")
    for bank in range(8):
        old = before["func_SS"]["banks"][bank]
        new = after["func_SS"]["banks"][bank]
        fast = after["func_FF"]["banks"][bank]
        cells = [f"{number(old, key):.1f} -> {number(new, key):.1f}" for key in ("read_setup", "input_setup")]
        gate = [f"{number(new, 'gate_setup'):.1f}", f"{number(fast, 'gate_hold'):.1f}"]
        print(f"{bank:<5}" + "".join(f"{cell:>18}" for cell in cells) + f"{gate[0]:>15}{gate[1]:>14}")

    print()
    failing = [(session, *item) for session in SESSIONS for item in after[session]["failing"]]
    print(f"failing endpoints after the ECO: {len(failing)}")
    for item in failing:
        print(" ".join(item))
    short = [(session, *item) for session in SESSIONS for item in after[session].get("near", [])
             if float(item[2]) < 5.0 * 1.105]
    print(f"file inputs under the lead rule's 5.5 ps of hold slack after the ECO: {len(short)}")
    for item in short:
        print(" ".join(item))
    return 0


if __name__ == "__main__":
    sys.exit(main())
