#!/usr/bin/env python3
"""Own check of the hand-off views of Skiathos-SSA."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
THREADS = 2
TIMEOUT_S = 1200

# Each Liberty arc must lie within this of flat timing. On run route-3 the setup and hold arcs agreed
# to 0.001 ps, since they come out of the same search. The clock-to-output arcs were up to 1 ps low,
# because the model leaves out the wire of the port's own net. A load left in the model's constraints
# made them 8 ps high, and a driving cell or a second corner in the session does more.
TOLERANCE_PS = 5.0

CORNERS = {"slow": "ss", "fast": "ff"}
MODES = ("func", "scan_shift")
INPUTS = (("s_axis_shot_tdata[0]", "clk"), ("apb_pwdata[0]", "apb_pclk"))
OUTPUTS = (("m_axis_tile_tdata[0]", "clk"), ("apb_prdata[0]", "apb_pclk"))

METALS = tuple(f"M{index}" for index in range(1, 10))
SIGNAL_LAYERS = ("M4", "M5", "M6", "M7")
SUPPLY_LAYER = "M9"
SIDES = (
    ("notch", re.compile(r"m_axis_tile_")),
    ("west", re.compile(r"s_axis_shot_")),
    ("south", re.compile(r"apb_|scan_|test_mode$|clk$|rst_n$")),
)
PIN_CLEARANCE = 0.1
EPSILON = 0.0005


class Unusable(Exception):
    pass


def lap(start):
    return f"{time.monotonic() - start:.0f} s"


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]


def tokens(text, origin):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unusable(f"{origin}: unreadable Liberty at character {position}")
        word = match.group()
        position = match.end()
        if word.isspace() or word.startswith("/*") or word == "\\\n":
            continue
        found.append(word[1:-1] if word.startswith('"') else word)
    return found


def parse_liberty(path):
    words = tokens(Path(path).read_text(), path)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(words):
            raise Unusable(f"{path}: Liberty ends early")
        word = words[index]
        if expected is not None and word != expected:
            raise Unusable(f"{path}: expected '{expected}', found '{word}' (token {index})")
        index += 1
        return word

    def body(group):
        nonlocal index
        while words[index] != "}":
            name = take()
            if words[index] == ":":
                take(":")
                group.attributes[name] = take()
                if index < len(words) and words[index] == ";":
                    take(";")
                continue
            take("(")
            args = []
            while words[index] != ")":
                word = take()
                if word != ",":
                    args.append(word)
            take(")")
            if words[index] == "{":
                take("{")
                child = Group(name, args)
                body(child)
                take("}")
                group.groups.append(child)
            else:
                group.attributes[name] = args
                if words[index] == ";":
                    take(";")

    kind = take()
    take("(")
    name = take()
    take(")")
    take("{")
    library = Group(kind, [name])
    body(library)
    take("}")
    if kind != "library":
        raise Unusable(f"{path}: no library group")
    return library


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(item) for item in value.replace(" ", "").split(",") if item]


def unit_scale(text, unit, path):
    match = re.fullmatch(r"1\s*(\w?)" + unit, text.strip())
    prefixes = {"f": 1e-3, "p": 1.0, "n": 1e3} if unit == "s" else {"f": 1.0, "p": 1e3}
    if not match or match.group(1) not in prefixes:
        raise Unusable(f"{path}: unsupported unit '{text}'")
    return prefixes[match.group(1)]


class LibertyView:
    def __init__(self, path):
        self.path = path
        library = parse_liberty(path)
        self.time_ps = unit_scale(library.attributes.get("time_unit", ""), "s", path)
        load = library.attributes.get("capacitive_load_unit")
        if not isinstance(load, list) or len(load) != 2:
            raise Unusable(f"{path}: no capacitive_load_unit")
        self.load_ff = float(load[0]) * unit_scale("1" + load[1], "F", path)
        cells = library.find("cell", "skiathos_ssa")
        if len(cells) != 1:
            raise Unusable(f"{path}: no cell skiathos_ssa")
        self.pins = {}
        self.supplies = {group.args[0]: group.attributes.get("pg_type") for group in cells[0].find("pg_pin")}
        for group in cells[0].groups:
            members = group.find("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
            for pin in members:
                self.pins[pin.args[0]] = pin

    def timing(self, port, related, timing_type):
        if port not in self.pins:
            raise Unusable(f"{self.path}: no pin {port}")
        found = [group for group in self.pins[port].find("timing")
                 if group.attributes.get("related_pin") == related and group.attributes.get("timing_type") == timing_type]
        if len(found) != 1:
            raise Unusable(f"{self.path}: {port} has {len(found)} {timing_type} arcs to {related}")
        return found[0]

    def check(self, port, related, kind, edge):
        group = self.timing(port, related, f"{kind}_rising")
        tables = group.find(f"{edge}_constraint")
        if len(tables) != 1:
            raise Unusable(f"{self.path}: {port} {kind} has no {edge}_constraint")
        values = numbers(tables[0].attributes.get("values", []))
        if len(values) != 1:
            raise Unusable(f"{self.path}: {port} {kind} {edge}_constraint is not a scalar")
        return values[0] * self.time_ps

    def load_axis(self, port, related):
        group = self.timing(port, related, "rising_edge")
        tables = group.find("cell_rise")
        if len(tables) != 1 or "index_1" not in tables[0].attributes:
            raise Unusable(f"{self.path}: {port} has no cell_rise table over load")
        return [value * self.load_ff for value in numbers(tables[0].attributes["index_1"])]

    def clock_to_output(self, port, related, edge, load):
        group = self.timing(port, related, "rising_edge")
        tables = group.find(f"cell_{edge}")
        if len(tables) != 1:
            raise Unusable(f"{self.path}: {port} has no cell_{edge}")
        axis = [value * self.load_ff for value in numbers(tables[0].attributes["index_1"])]
        values = numbers(tables[0].attributes["values"])
        if len(axis) != len(values):
            raise Unusable(f"{self.path}: {port} cell_{edge} has {len(values)} values for {len(axis)} loads")
        for point, value in zip(axis, values):
            if abs(point - load) < 1e-6:
                return value * self.time_ps
        raise Unusable(f"{self.path}: {port} cell_{edge} has no load point {load} fF")


# Functional load of an output, from the mode's constraints

def functional_load(sdc, port):
    loads = []
    for match in re.finditer(r"^\s*set_load\s+(\S+)\s+\[get_ports\s+\{?([^}\]]*)\}?\]", Path(sdc).read_text(), re.M):
        for pattern in match.group(2).split():
            expression = "".join(".*" if char == "*" else re.escape(char) for char in pattern)
            if re.fullmatch(expression, port):
                loads.append(float(match.group(1)))
    if len(loads) != 1:
        raise Unusable(f"{sdc}: {len(loads)} set_load lines match {port}")
    return loads[0]


# Flat timing at one corner

def openroad(script, environment, log):
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", script]
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=ROOT, env={**os.environ, **environment}, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise Unusable(f"{script} timed out after {TIMEOUT_S} s, see {log}")
    text = Path(log).read_text()
    if result.returncode != 0 or re.search(r"^\[?ERROR|^Error", text, re.M):
        tail = "\n".join(text.strip().splitlines()[-5:])
        raise Unusable(f"{script} failed (exit {result.returncode}), see {log}:\n{tail}")
    return text


def measure(corner, loads, arguments):
    log = Path(arguments.work) / f"flat_{corner}.log"
    outputs = " ".join(f"{port} {related} {loads[port]}" for port, related in OUTPUTS)
    text = openroad("flow/views_check.tcl", {
        "VIEWS_CORNER": corner,
        "VIEWS_NETLIST": str(Path(arguments.views) / "skiathos_ssa.v"),
        "VIEWS_SPEF": arguments.spef,
        "VIEWS_MODEL_SDC": arguments.model_sdc,
        "VIEWS_INPUTS": " ".join(f"{port} {related}" for port, related in INPUTS),
        "VIEWS_OUTPUTS": outputs,
    }, log)
    arcs = []
    for line in text.splitlines():
        if line.startswith("ARC "):
            kind, port, related, edge, value, load, path_pin = line.split()[1:]
            arcs.append({"kind": kind, "port": port, "related": related, "edge": edge, "value_ps": float(value),
                         "load_ff": None if load == "-" else float(load), "path_pin": path_pin})
    expected = len(INPUTS) * 4 + len(OUTPUTS) * 2
    if len(arcs) != expected:
        raise Unusable(f"{log}: {len(arcs)} arcs measured, {expected} expected")
    return {"generator": "scripts/check_views.py, flat timing by flow/views_check.tcl", "corner": corner, "arcs": arcs}


def check_liberty(arguments, failures):
    for corner in arguments.corners:
        start = time.monotonic()
        process = CORNERS[corner]
        liberty = arguments.liberty.get(corner, str(Path(arguments.views) / f"skiathos_ssa_{process}.lib"))
        view = LibertyView(liberty)
        if view.supplies != {"VDD": "primary_power", "VSS": "primary_ground"}:
            failures.append(f"{liberty}: supplies are {view.supplies}, not VDD and VSS as pg_pins")
        text = openroad("flow/views_check_liberty.tcl", {"VIEWS_LIBERTY": liberty},
                        Path(arguments.work) / f"liberty_{corner}.log")
        if not re.search(r"^CELL \S+ \d+$", text, re.M):
            failures.append(f"{liberty}: OpenSTA found no cell in it")

        # The load point of each clock-to-output arc is the axis value nearest the functional load.
        loads = {}
        for port, related in OUTPUTS:
            target = functional_load(arguments.load_sdc, port)
            loads[port] = min(view.load_axis(port, related), key=lambda point: (abs(point - target), point))

        if corner in arguments.reference:
            reference = json.loads(Path(arguments.reference[corner]).read_text())
            source = arguments.reference[corner]
        else:
            reference = measure(corner, loads, arguments)
            source = Path(arguments.work) / f"flat_{corner}.json"
            source.write_text(json.dumps(reference, indent=1) + "\n")

        wanted = {(kind, port, edge) for port, _ in INPUTS for kind in ("setup", "hold") for edge in ("rise", "fall")}
        wanted |= {("clock_to_output", port, edge) for port, _ in OUTPUTS for edge in ("rise", "fall")}
        found = {(arc["kind"], arc["port"], arc["edge"]) for arc in reference["arcs"]}
        if found != wanted:
            raise Unusable(f"{source}: flat timing misses {sorted(wanted - found)}, or has more")

        print(f"\nLiberty {liberty} against flat timing ({source}), {corner} corner")
        print(f"{'port':24} {'arc':16} {'edge':4} {'load fF':>7} {'view ps':>9} {'flat ps':>9} {'gap ps':>7}")
        for arc in reference["arcs"]:
            port, related, kind, edge = arc["port"], arc["related"], arc["kind"], arc["edge"]
            if kind == "clock_to_output":
                if abs(arc["load_ff"] - loads[port]) > 1e-6:
                    raise Unusable(f"{source}: {port} was timed at {arc['load_ff']} fF, the view's point is {loads[port]}")
                value = view.clock_to_output(port, related, edge, arc["load_ff"])
                load = f"{arc['load_ff']:.2f}"
            else:
                value = view.check(port, related, kind, edge)
                load = "-"
            gap = value - arc["value_ps"]
            verdict = "" if abs(gap) <= arguments.tolerance_ps else "  GAP"
            print(f"{port:24} {kind:16} {edge:4} {load:>7} {value:9.3f} {arc['value_ps']:9.3f} {gap:7.3f}{verdict}")
            if verdict:
                failures.append(f"{liberty}: {port} {kind} {edge} is {value:.3f} ps, flat timing {arc['value_ps']:.3f} ps, "
                                f"a gap of {gap:.3f} ps beyond {arguments.tolerance_ps} ps")
        print(f"({lap(start)})")


# Abstract

def parse_lef(path):
    macro = None
    pins = {}
    obstructions = {}
    section = None
    layer = None
    pin = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = {"name": words[1]}
        elif macro is None:
            continue
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
            section = "pin"
        elif keyword == "DIRECTION" and section == "pin":
            pins[pin]["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            rect = tuple(float(value) for value in words[-4:])
            if section == "pin":
                pins[pin]["shapes"].append((layer, rect))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(rect)
            else:
                raise Unusable(f"{path}:{number}: RECT outside a pin or OBS")
        elif keyword == "END" and len(words) > 1 and words[1] == pin:
            section = None
        elif keyword in ("POLYGON", "VIA"):
            raise Unusable(f"{path}:{number}: {keyword} is not read by this check")
    if macro is None or "size" not in macro:
        raise Unusable(f"{path}: no MACRO with a SIZE")
    return macro, pins, obstructions


def overlap(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > EPSILON and \
        min(first[3], second[3]) - max(first[1], second[1]) > EPSILON


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def pin_side(rect, outline, notch):
    width, height = outline
    notch_x, notch_y = notch[:2]
    if abs(rect[0]) < EPSILON:
        return "west"
    if abs(rect[1]) < EPSILON:
        return "south"
    if abs(rect[2] - notch_x) < EPSILON and rect[1] >= notch_y - EPSILON:
        return "notch"
    if abs(rect[2] - width) < EPSILON and rect[3] <= notch_y + EPSILON:
        return "east"
    if abs(rect[3] - height) < EPSILON and rect[2] <= notch_x + EPSILON:
        return "north"
    return "inside"


def check_lef(arguments, failures):
    path = arguments.lef or str(Path(arguments.views) / "skiathos_ssa.lef")
    macro, pins, obstructions = parse_lef(path)
    outline = tuple(arguments.outline)
    notch_x, notch_y = arguments.notch
    notch = (notch_x, notch_y, outline[0], outline[1])
    body = ((0.0, 0.0, outline[0], notch_y), (0.0, notch_y, notch_x, outline[1]))
    problems = []

    if any(abs(a - b) > EPSILON for a, b in zip(macro["size"], outline)):
        problems.append(f"size {macro['size']} is not the outline {outline}")

    # Pins
    sides = {}
    for name, pin in sorted(pins.items()):
        if not pin["shapes"]:
            problems.append(f"pin {name} has no shape")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            layers = {layer for layer, rect in pin["shapes"]}
            if layers != {SUPPLY_LAYER}:
                problems.append(f"supply pin {name} is on {sorted(layers)}, not {SUPPLY_LAYER}")
            sides.setdefault("supply", []).append(name)
            continue
        expected = next((side for side, pattern in SIDES if pattern.match(name)), None)
        if expected is None:
            problems.append(f"pin {name} belongs to no side")
            continue
        for layer, rect in pin["shapes"]:
            side = pin_side(rect, outline, notch)
            if layer not in SIGNAL_LAYERS:
                problems.append(f"pin {name} is on {layer}")
            if side != expected:
                problems.append(f"pin {name} is on the {side} side, not the {expected} side")
            if overlap(rect, notch):
                problems.append(f"pin {name} reaches into the notch")
            sides.setdefault(side, []).append(name)
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in pins.values()):
            problems.append(f"no {use.lower()} pin")

    # Obstructions: the L on every metal layer, less the pins, and nothing in the notch
    print(f"\nAbstract {path}: {len(pins)} pins, size {macro['size'][0]} x {macro['size'][1]} um")
    print(f"{'layer':6} {'rects':>6} {'OBS um2':>10} {'pins um2':>9} {'L um2':>10} {'in notch':>8}")
    body_area = sum(area(rect) for rect in body)
    for layer in METALS:
        rects = obstructions.get(layer, [])
        pin_rects = [rect for pin in pins.values() for shape_layer, rect in pin["shapes"] if shape_layer == layer]
        in_notch = sum(1 for rect in rects if overlap(rect, notch))
        outside = [rect for rect in rects if rect[0] < -EPSILON or rect[1] < -EPSILON
                   or rect[2] > outline[0] + EPSILON or rect[3] > outline[1] + EPSILON]
        crossed = sum(1 for rect in rects for pin_rect in pin_rects if overlap(rect, pin_rect))
        overlapping = sum(1 for i, rect in enumerate(rects) for other in rects[i + 1:] if overlap(rect, other))
        covered = sum(area(rect) for rect in rects)
        pin_area = sum(area(rect) for rect in pin_rects)
        print(f"{layer:6} {len(rects):6} {covered:10.3f} {pin_area:9.3f} {body_area:10.3f} {in_notch:8}")
        if in_notch:
            problems.append(f"{layer}: {in_notch} obstructions inside the notch")
        if outside:
            problems.append(f"{layer}: {len(outside)} obstructions outside the outline")
        if crossed:
            problems.append(f"{layer}: {crossed} obstructions over pins")
        if overlapping:
            problems.append(f"{layer}: {overlapping} pairs of obstructions overlap")

        # Only the pins and their spacing may be left open.
        if covered < body_area - sum(area(grow(rect, PIN_CLEARANCE)) for rect in pin_rects) - EPSILON:
            problems.append(f"{layer}: obstructions cover {covered:.3f} of the L's {body_area:.3f} um2")
    counts = ", ".join(f"{side} {len(names)}" for side, names in sorted(sides.items()))
    print(f"pins by side: {counts}")
    failures.extend(f"{path}: {problem}" for problem in problems)


# Constraints

def check_sdc(arguments, failures):
    for mode in arguments.modes:
        start = time.monotonic()
        path = arguments.sdc.get(mode, str(Path(arguments.views) / f"skiathos_ssa.{mode}.sdc"))
        text = Path(path).read_text()
        for number, line in enumerate(text.splitlines(), 1):
            if re.match(r"\s*source\b", line):
                failures.append(f"{path}:{number}: sources another file")
        log = Path(arguments.work) / f"sdc_{mode}.log"
        try:
            session = openroad("flow/views_check_sdc.tcl", {
                "VIEWS_NETLIST": str(Path(arguments.netlist or Path(arguments.views) / "skiathos_ssa.v")),
                "VIEWS_SDC": path,
            }, log)
        except Unusable as error:
            failures.append(f"{path}: does not read on its own: {error}")
            continue
        clocks = re.findall(r"^CLOCK (\S+) (\S+) (\d)$", session, re.M)
        print(f"\nSDC {path}: clocks " + ", ".join(f"{name} {period} ps" for name, period, _ in clocks) + f" ({lap(start)})")
        if not clocks:
            failures.append(f"{path}: defines no clock")
        for name, period, propagated in clocks:
            if propagated != "1":
                failures.append(f"{path}: clock {name} is not propagated")


# Ports of every view

def netlist_ports(path):
    ports = set()
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;\s]+)\s*;", line)
            if match:
                name = match.group(4)
                if match.group(2) is None:
                    ports.add(name)
                else:
                    first, last = sorted((int(match.group(2)), int(match.group(3))))
                    ports.update(f"{name}[{bit}]" for bit in range(first, last + 1))
            elif re.match(r"\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()", line) and ports:
                break
    return ports


def check_ports(arguments, failures):
    views = Path(arguments.views)
    lef = Path(arguments.lef) if arguments.lef else views / "skiathos_ssa.lef"
    libraries = {corner: views / f"skiathos_ssa_{process}.lib" for corner, process in CORNERS.items()}
    sets = {"LEF": set(parse_lef(lef)[1]), "netlist": netlist_ports(views / "skiathos_ssa.v") | {"VDD", "VSS"}}
    for corner, path in libraries.items():
        view = LibertyView(path)
        sets[f"Liberty {corner}"] = set(view.pins) | set(view.supplies)
    print("\nPorts: " + ", ".join(f"{name} {len(ports)}" for name, ports in sets.items()))
    for name, ports in sets.items():
        if ports != sets["LEF"]:
            missing = sorted(sets["LEF"] - ports)[:5]
            extra = sorted(ports - sets["LEF"])[:5]
            failures.append(f"{name} ports differ from the LEF's: missing {missing}, extra {extra}")

    # Every view names its generator on its first line.
    texts = [lef, *libraries.values(), views / "skiathos_ssa.v", views / "skiathos_ssa.physical.v",
             *(views / f"skiathos_ssa.{mode}.sdc" for mode in MODES)]
    for path in texts:
        with open(path) as stream:
            if "Generated by" not in stream.readline():
                failures.append(f"{path}: the first line names no generator")


def pairs(values, name):
    found = {}
    for value in values or []:
        key, separator, path = value.partition("=")
        if not separator:
            raise SystemExit(f"--{name} takes KEY=PATH, not {value}")
        found[key] = path
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--spef", help="parasitics for flat timing")
    parser.add_argument("--model-sdc", help="constraints the Liberty views were written from")
    parser.add_argument("--load-sdc", default="constraints/func.sdc", help="constraints that give the output loads")
    parser.add_argument("--work", required=True, help="folder for logs and the flat timing")
    parser.add_argument("--only", nargs="+", choices=("liberty", "lef", "sdc", "ports"),
                        default=["liberty", "lef", "sdc", "ports"])
    parser.add_argument("--corners", nargs="+", choices=sorted(CORNERS), default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--liberty", action="append", help="CORNER=FILE in place of the view")
    parser.add_argument("--reference", action="append", help="CORNER=JSON of flat timing in place of a session")
    parser.add_argument("--lef", help="abstract in place of the view")
    parser.add_argument("--sdc", action="append", help="MODE=FILE in place of the view")
    parser.add_argument("--netlist", help="netlist for reading the SDC, in place of the view")
    parser.add_argument("--outline", nargs=2, type=float, default=[192.456, 128.520])
    parser.add_argument("--notch", nargs=2, type=float, default=[128.304, 64.260], help="the notch's southwest corner")
    parser.add_argument("--tolerance-ps", type=float, default=TOLERANCE_PS)
    arguments = parser.parse_args()
    arguments.liberty = pairs(arguments.liberty, "liberty")
    arguments.reference = pairs(arguments.reference, "reference")
    arguments.sdc = pairs(arguments.sdc, "sdc")
    Path(arguments.work).mkdir(parents=True, exist_ok=True)

    failures = []
    try:
        if "liberty" in arguments.only:
            if any(corner not in arguments.reference for corner in arguments.corners) \
                    and not (arguments.spef and arguments.model_sdc):
                raise Unusable("flat timing needs --spef and --model-sdc")
            check_liberty(arguments, failures)
        if "lef" in arguments.only:
            check_lef(arguments, failures)
        if "sdc" in arguments.only:
            check_sdc(arguments, failures)
        if "ports" in arguments.only:
            check_ports(arguments, failures)
    except (Unusable, OSError, ValueError) as error:
        print(f"\nviews check could not run: {error}", file=sys.stderr)
        return 2

    if failures:
        print("\nviews check FAILED:")
        for failure in failures:
            print(f"  {failure}")
        return 1
    print("\nviews check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
