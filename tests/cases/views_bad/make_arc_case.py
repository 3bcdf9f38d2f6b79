#!/usr/bin/env python3
"""Writes the arc bad case of the views check from a slow view and the flat timing of a good run."""

import argparse
import json
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent.parent / "scripts"))
from check_views import write_reference  # noqa: E402

MOVED = ("apb_paddr[5]", "setup_rising", "rise", 50.0)
REMOVED = ("apb_pwdata[3]", "hold_rising", "fall")


def pin_block(text, pin):
    start = text.index(f'    pin("{pin}") {{\n')
    return start, text.index("\n    }\n", start) + len("\n    }\n")


def timing_block(text, pin, timing_type):
    start, end = pin_block(text, pin)
    found = [match for match in re.finditer(r"      timing\(\) \{\n.*?\n      \}\n", text[start:end], re.S)
             if f"timing_type : {timing_type};" in match.group()]
    if len(found) != 1:
        raise SystemExit(f"{pin} has {len(found)} {timing_type} arcs")
    return start + found[0].start(), start + found[0].end()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", default="views/skiathos_ssa_ss.lib", help="slow view")
    parser.add_argument("--flat", required=True, help="flat_slow.json of a run of scripts/check_views.py")
    parser.add_argument("--label", required=True, help="release and run of the view, for the headers")
    arguments = parser.parse_args()
    text = Path(arguments.liberty).read_text()
    reference = json.loads(Path(arguments.flat).read_text())
    if reference.get("corner") != "slow":
        raise SystemExit(f"{arguments.flat} is not flat timing of the slow corner")

    # One arc moved, checked against flat timing first
    pin, timing_type, edge, shift = MOVED
    start, end = timing_block(text, pin, timing_type)
    pattern = re.compile(rf'        {edge}_constraint\(scalar\) \{{\n          values\("([-0-9.]+)"\);')
    match = pattern.search(text, start, end)
    if not match:
        raise SystemExit(f"{pin} {timing_type} has no scalar {edge}_constraint")
    old = float(match.group(1))
    flat = [arc["value_ps"] for arc in reference["arcs"]
            if (arc["port"], arc["kind"], arc["edge"]) == (pin, timing_type.split("_")[0], edge)]
    if len(flat) != 1 or abs(flat[0] - old) > 0.01:
        raise SystemExit(f"{pin} {timing_type} {edge} is {old} ps in the view, flat timing has {flat}")
    new = f"{old + shift:.5f}"
    text = text[:match.start(1)] + new + text[match.end(1):]

    # One arc taken out
    gone, gone_type, gone_edge = REMOVED
    start, end = timing_block(text, gone, gone_type)
    table = re.compile(rf'        {gone_edge}_constraint\(scalar\) \{{\n          values\("[-0-9.]+"\);\n        \}}\n')
    block, count = table.subn("", text[start:end])
    if count != 1:
        raise SystemExit(f"{gone} {gone_type} has {count} {gone_edge}_constraint tables")
    text = text[:start] + block + text[end:]

    first, _, rest = text.partition("\n")
    if not first.startswith("/*"):
        raise SystemExit(f"{arguments.liberty} does not start with its generator line")
    header = [f"Test input for the views check: the slow view of {arguments.label}, with the rising setup",
              f"arc of {pin} moved {shift:g} ps later, from {old:.5f} to {new} ps, and the falling hold arc",
              f"of {gone} taken out. Written by tests/cases/views_bad/{Path(__file__).name}."]
    (HERE / "skiathos_ssa_ss.lib").write_text("".join(f"/* {line} */\n" for line in header) + rest)

    reference["generator"] = (f"scripts/check_views.py, flat timing by flow/views_check.tcl of {arguments.label}, "
                              f"copied by tests/cases/views_bad/{Path(__file__).name}")
    write_reference(HERE / "flat_slow.json", reference)


if __name__ == "__main__":
    main()
