#!/usr/bin/env python3
"""Holds a floorplanned or placed DEF of Skiathos-SSA and the flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

TARGET_UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.03
TOP_SIGNAL_LAYER = 7
SRAM_ORIENTS = {"N", "FN"}
SRAM_HALO_UM = 2.0
SCAN_CHAINS = 8


class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)

    def overlap(self, other):
        width = min(self.x1, other.x1) - max(self.x0, other.x0)
        height = min(self.y1, other.y1) - max(self.y0, other.y0)
        return width * height if width > 0 and height > 0 else 0

    def contains(self, other):
        return self.x0 <= other.x0 and self.y0 <= other.y0 and self.x1 >= other.x1 and self.y1 >= other.y1

    def grown(self, margin):
        return Box(self.x0 - margin, self.y0 - margin, self.x1 + margin, self.y1 + margin)

    def area(self):
        return (self.x1 - self.x0) * (self.y1 - self.y0)


def read_lef(paths):
    """Masters (class, size, pin directions), site heights and layer types, in microns."""
    masters = {}
    sites = {}
    layers = {}
    macro = site = layer = pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif words[0] == "SITE" and macro is None:
                    site = words[1]
                elif words[0] == "LAYER" and macro is None and site is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "TYPE" and layer:
                    layers[layer] = words[1]
                elif words[0] == "SIZE" and site:
                    sites[site] = float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] in (site, layer):
                    site = layer = None
                elif macro and words[0] == "CLASS":
                    masters[macro]["class"] = " ".join(words[1:])
                elif macro and words[0] == "SIZE":
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and words[0] == "DIRECTION":
                    masters[macro]["pins"][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return masters, sites, layers


def statements(path):
    """Yields each DEF statement as a list of words, with its section."""
    section = None
    words = []
    with open(path) as def_file:
        for line in def_file:
            if section is None or not words:
                head = line.split()
                if head and head[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS") and head[-1] == ";":
                    section = head[0]
                    continue
                if head and head[0] == "END" and len(head) > 1 and head[1] == section:
                    section = None
                    continue
            words.extend(line.split())
            if words and words[-1] == ";":
                yield section, words
                words = []


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "special": [], "nets": {}}
    for section, words in statements(path):
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = Box(min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                design["rows"].append((words[2], float(words[3]), float(words[4]), int(words[7]), float(words[11])))
        elif section == "COMPONENTS" and words[0] == "-":
            component = {"master": words[2], "placed": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM"):
                    component["placed"] = (float(words[index + 2]), float(words[index + 3]))
                    component["orient"] = words[index + 5]
            design["components"][words[1].replace("\\", "")] = component
        elif section == "PINS" and words[0] == "-":
            pin = {"net": words[1], "layers": [], "boxes": [], "use": "SIGNAL"}
            for index, word in enumerate(words):
                if word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    pin["layers"].append(words[index + 1])
                    numbers = [float(words[index + offset]) for offset in (3, 4, 7, 8)]
                    pin["boxes"].append(numbers)
                elif word in ("PLACED", "FIXED", "FIRM"):
                    x, y = float(words[index + 2]), float(words[index + 3])
                    pin["boxes"] = [Box(x + b[0], y + b[1], x + b[2], y + b[3]) for b in pin["boxes"]]
            design["pins"][words[1]] = pin
        elif section == "BLOCKAGES" and words[0] == "-":
            numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
            kind = words[2] if words[1] == "LAYER" else "PLACEMENT"
            design["blockages"].append((kind, Box(*numbers[:4])))
        elif section == "SPECIALNETS" and words[0] == "-":
            for piece in re.split(r"\+ ROUTED | NEW ", " ".join(words))[1:]:
                points = []
                for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", piece):
                    last = points[-1] if points else (0.0, 0.0)
                    points.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
                for start, end in zip(points, points[1:] or points):
                    design["special"].append(Box(start[0], start[1], end[0], end[1]))
        elif section == "NETS" and words[0] == "-":
            text = " ".join(words)
            design["nets"][words[1]] = {
                "pins": re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0]),
                "layers": set(re.findall(r"(?:ROUTED|NEW) (M\d+)", text)),
            }
    return design


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, label, detail):
        print(("PASS " if condition else "FAIL ") + label + ": " + detail)
        if not condition:
            self.failures += 1


def component_box(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["placed"]
    return Box(x, y, x + width * dbu, y + height * dbu)


def trace_chains(design, masters, depth=16):
    """Follows each scan_in port from scan input to scan input to a scan_out port.

    Between two stages the path may pass a few combinational cells (hold buffers, inverters, the
    test_mode gate at scan_out). Returns (port, scan_out reached or None, scan flops passed) for each chain."""
    loads = {}
    driven = {}
    for name, net in design["nets"].items():
        for instance, pin in net["pins"]:
            if instance == "PIN":
                continue
            instance = instance.replace("\\", "")
            direction = masters[design["components"][instance]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driven[instance] = name
            else:
                loads.setdefault(name, []).append((instance, pin))

    def ports(net):
        return [pin for instance, pin in design["nets"].get(net, {}).get("pins", []) if instance == "PIN"]

    def next_stage(start, seen):
        frontier = [start]
        for _ in range(depth):
            following = []
            for net in frontier:
                for instance, pin in loads.get(net, []):
                    if pin == "SI" and instance not in seen:
                        return instance, None
                for port in ports(net):
                    if port.startswith("scan_out"):
                        return None, port
                for instance, pin in loads.get(net, []):
                    master = masters[design["components"][instance]["master"]]
                    if "CLK" not in master["pins"] and instance in driven:
                        following.append(driven[instance])
            frontier = following
        return None, None

    chains = []
    for port in sorted(name for name in design["pins"] if name.startswith("scan_in")):
        net = design["pins"][port]["net"]
        seen = set()
        end = None
        while net:
            flop, end = next_stage(net, seen)
            if not flop:
                break
            seen.add(flop)
            net = driven.get(flop)
        chains.append((port, end, len(seen)))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="floorplanned or placed DEF")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the ASAP7 platform's)")
    parser.add_argument("--flow", default="flow", help="folder of the flow's Tcl stages")
    parser.add_argument("--before-stitch", action="store_true",
                        help="the DEF is from before the scan stitch, so its chains are not judged")
    parser.add_argument("--routed", action="store_true",
                        help="the DEF is routed and filled: fill is left out and utilization is reported, not judged")
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um fixed at RTL freeze, which the die must equal")
    arguments = parser.parse_args()

    lefs = arguments.lef
    if not lefs:
        lef_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
        lefs = [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")]
        lefs += sorted(glob.glob(os.path.join(lef_folder, "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs += [os.path.join(lef_folder, "fakeregfile_128x64.lef")]
    masters, sites, layers = read_lef(lefs)
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    die = design["die"]
    check = Check()

    # Outline
    width, height = die.x1 - die.x0, die.y1 - die.y0
    check.expect(abs(width / height - 1.5) < 0.015, "outline", f"die {width / dbu:.3f} x {height / dbu:.3f} um")
    if arguments.outline:
        frozen = [round(size * dbu) for size in arguments.outline]
        check.expect([width, height] == frozen, "outline frozen",
                     f"die {width / dbu:.3f} x {height / dbu:.3f} um against "
                     f"{arguments.outline[0]:.3f} x {arguments.outline[1]:.3f} um at RTL freeze")
    notch = [box for kind, box in design["blockages"]
             if kind == "PLACEMENT" and box.x1 == die.x1 and box.y1 == die.y1]
    notch = notch[0] if notch else None
    check.expect(notch is not None and abs((notch.x1 - notch.x0) / width - 1 / 3) < 0.01
                 and abs((notch.y1 - notch.y0) / height - 1 / 2) < 0.01,
                 "notch", "placement blockage of a third of the width and half the height in the northeast corner"
                 if notch else "no placement blockage in the northeast corner")
    if notch is None:
        return 1

    # Keep-outs
    routing = [name for name, kind in layers.items() if kind == "ROUTING"]
    blocked = {kind for kind, box in design["blockages"] if kind != "PLACEMENT" and box.contains(notch)}
    missing = [name for name in routing if name not in blocked]
    check.expect(not missing, "notch wires", "every routing layer blocked" if not missing else f"open on {' '.join(missing)}")
    rows = [Box(x, y, x + count * step, y + sites[site] * dbu) for site, x, y, count, step in design["rows"]]
    rows_in_notch = sum(row.overlap(notch) > 0 for row in rows)
    check.expect(rows_in_notch == 0, "notch rows", f"{rows_in_notch} rows reach into the notch")
    grid_in_notch = sum(box.x0 < notch.x1 and box.x1 > notch.x0 and box.y0 < notch.y1 and box.y1 > notch.y0
                        for box in design["special"])
    check.expect(grid_in_notch == 0, "notch grid", f"{grid_in_notch} supply shapes inside the notch")
    inside = [name for name, c in design["components"].items()
              if c["placed"] and component_box(c, masters, dbu).overlap(notch) > 0]
    check.expect(not inside, "notch cells", f"{len(inside)} cells in the notch" + (f", first {inside[0]}" if inside else ""))

    # Register files
    srams = {name: c for name, c in design["components"].items() if masters[c["master"]]["class"].startswith("BLOCK")}
    placement_blockages = [box for kind, box in design["blockages"] if kind == "PLACEMENT"]
    for name, component in sorted(srams.items()):
        if not component["placed"]:
            check.expect(False, "macro " + name, "not placed")
            continue
        box = component_box(component, masters, dbu)
        halo = any(blockage.contains(box.grown(SRAM_HALO_UM * dbu)) for blockage in placement_blockages)
        clear = die.contains(box) and box.overlap(notch) == 0
        check.expect(component["orient"] in SRAM_ORIENTS and halo and clear, "macro " + name,
                     f"orientation {component['orient']}, halo {'present' if halo else 'missing'}, "
                     f"{'inside the L' if clear else 'outside the L'}")

    # Utilization on the L, register files and halos excluded
    rows_area = sum(row.area() - sum(row.overlap(blockage) for blockage in placement_blockages) for row in rows)
    cells_area = 0.0
    taps_area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            continue
        area = master["size"][0] * master["size"][1] * dbu * dbu
        if "WELLTAP" in master["class"] or "ENDCAP" in master["class"]:
            taps_area += area
        elif "SPACER" not in master["class"]:
            cells_area += area
    utilization = cells_area / (rows_area - taps_area)
    # The target holds for the starting placement. The clock tree and repair add cells after it, so a
    # routed layout only reports its figure.
    if arguments.routed:
        print(f"INFO utilization: {100 * utilization:.1f}% of the L's free rows after routing, fill left out")
    else:
        check.expect(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
                     f"{100 * utilization:.1f}% of the L's free rows (target {100 * TARGET_UTILIZATION:.0f}%)")

    # Pin sides
    def on_edge(pin, edge):
        boxes = pin["boxes"]
        if not boxes:
            return False
        if edge == "west":
            return all(box.x0 == die.x0 for box in boxes)
        if edge == "notch":
            return all(box.x1 == notch.x0 and box.y0 >= notch.y0 for box in boxes)
        return all(box.y0 == die.y0 for box in boxes)

    sides = [
        ("shot input", "s_axis_shot_", "west", {"M4", "M6"}),
        ("tile output", "m_axis_tile_", "notch", {"M4", "M6"}),
        ("APB", "apb_", "south", {"M5", "M7"}),
        ("test and scan", ("test_mode", "scan_"), "south", {"M5", "M7"}),
        ("clock and reset", ("clk", "rst_n"), "south", {"M5", "M7"}),
    ]
    for label, prefix, edge, allowed in sides:
        pins = {name: pin for name, pin in design["pins"].items() if name.startswith(prefix) and pin["use"] == "SIGNAL"}
        wrong = [name for name, pin in pins.items() if not on_edge(pin, edge) or not set(pin["layers"]) <= allowed]
        check.expect(pins and not wrong, "pins " + label,
                     f"{len(pins)} on the {edge} edge on {'/'.join(sorted(allowed))}" if not wrong
                     else f"{len(wrong)} of {len(pins)} off the {edge} edge or its layers, first {wrong[0] if wrong else ''}")
    shot = [pin["boxes"][0] for name, pin in design["pins"].items() if name.startswith("s_axis_shot_") and pin["boxes"]]
    if shot:
        middle = (min(box.y0 for box in shot) + max(box.y1 for box in shot)) / 2
        check.expect(abs(middle - (die.y0 + die.y1) / 2) < height / 6, "pins shot input middle",
                     f"centred at {middle / dbu:.1f} um of {height / dbu:.1f}")

    # Routing layers
    def level(name):
        found = re.match(r"M(\d+)$", name)
        return int(found.group(1)) if found else 0

    high_pins = [name for name, pin in design["pins"].items()
                 if pin["use"] == "SIGNAL" and any(level(layer) > TOP_SIGNAL_LAYER for layer in pin["layers"])]
    high_nets = [name for name, net in design["nets"].items() if any(level(layer) > TOP_SIGNAL_LAYER for layer in net["layers"])]
    check.expect(not high_pins and not high_nets, "signal layers",
                 f"{len(high_pins)} pins and {len(high_nets)} nets above M{TOP_SIGNAL_LAYER}")
    settings = " ".join(open(path).read() for path in glob.glob(os.path.join(arguments.flow, "*.tcl")))
    ranges = re.findall(r"set_routing_layers\s+-(signal|clock)\s+M(\d+)-M(\d+)", settings)
    check.expect(bool(ranges) and all(int(top) == TOP_SIGNAL_LAYER for kind, bottom, top in ranges), "flow layers",
                 ", ".join(f"{kind} M{bottom}-M{top}" for kind, bottom, top in ranges) or "no set_routing_layers in the flow")

    # Scan chains
    scan_flops = [name for name, c in design["components"].items() if c["master"].startswith("SDF")]
    if not scan_flops:
        print("SKIP scan chains: no scan flops yet")
    elif arguments.before_stitch:
        print(f"SKIP scan chains: {len(scan_flops)} scan flops, not stitched before the scan stitch stage")
    else:
        chains = trace_chains(design, masters)
        complete = [chain for chain in chains if chain[1]]
        stitched = sum(flops for port, end, flops in complete)
        check.expect(len(complete) == SCAN_CHAINS and stitched == len(scan_flops), "scan chains",
                     f"{len(complete)} of {SCAN_CHAINS} chains reach scan_out, {stitched} of {len(scan_flops)} scan flops on them")

    print(f"{check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
