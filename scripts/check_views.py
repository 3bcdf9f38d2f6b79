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

# Each Liberty arc must lie within this of flat timing. On release 1.0 the setup and hold arcs agree
# to 0.001 ps, since they come out of the same search. The clock-to-output arcs are up to 1.4 ps low,
# because the model leaves out the wire of the port's own net. A load left in the model's constraints
# made them 8 ps high on run route-3, and a driving cell or a second corner in the session does more.
TOLERANCE_PS = 5.0

CORNERS = {"slow": "ss", "fast": "ff"}
MODES = ("func", "scan_shift")
CHECK_SIDES = {"setup": "max", "recovery": "max", "hold": "min", "removal": "min"}
CLOCK_EDGES = {"rising": "rise", "falling": "fall"}
CLOCK_TREE = ("max_clock_tree_path", "min_clock_tree_path")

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
        self.bus_timing = [group.args[0] for group in cells[0].find("bus") if group.find("timing")]
        for group in cells[0].groups:
            members = group.find("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
            for pin in members:
                self.pins[pin.args[0]] = pin

    def arcs(self, port, load, failures):
        """Arcs of one pin, keyed (side, clock port, clock edge, data edge), in ps."""
        found = {}
        pin = self.pins[port]
        direction = pin.attributes.get("direction")
        for group in pin.find("timing"):
            timing_type = group.attributes.get("timing_type", "combinational")
            related = group.attributes.get("related_pin", "-")
            kind, _, clock_edge = timing_type.rpartition("_")
            if direction == "input" and kind in CHECK_SIDES and clock_edge in CLOCK_EDGES:
                side = CHECK_SIDES[kind]
                tables = {edge: group.find(f"{edge}_constraint") for edge in ("rise", "fall")}
            elif direction == "output" and kind in ("rising", "falling") and clock_edge == "edge":
                side, kind, clock_edge = "output", "clock_to_output", kind
                tables = {edge: group.find(f"cell_{edge}") for edge in ("rise", "fall")}
            else:
                failures.append(f"{self.path}: {port} has a {timing_type} arc to {related}, "
                                "which this check does not compare")
                continue
            if not any(tables.values()):
                failures.append(f"{self.path}: {port} has a {timing_type} arc to {related} without tables")
            for edge, table in tables.items():
                if not table:
                    continue
                if len(table) != 1:
                    raise Unusable(f"{self.path}: {port} {timing_type} has {len(table)} {table[0].kind} tables")
                if side == "output":
                    value = self.table_at(port, table[0], load)
                else:
                    values = numbers(table[0].attributes.get("values", []))
                    if len(values) != 1:
                        raise Unusable(f"{self.path}: {port} {kind} {edge}_constraint is not a scalar")
                    value = values[0] * self.time_ps
                key = (side, related, CLOCK_EDGES[clock_edge], edge)
                if key in found:
                    failures.append(f"{self.path}: {port} has two {kind} {edge} arcs to {related}")
                found[key] = {"kind": kind, "value_ps": value}
        return found

    def load_axis(self, port):
        axes = []
        for group in self.pins[port].find("timing"):
            for table in group.find("cell_rise") + group.find("cell_fall"):
                if "index_1" not in table.attributes:
                    raise Unusable(f"{self.path}: {port} has a {table.kind} table without a load axis")
                axes.append([value * self.load_ff for value in numbers(table.attributes["index_1"])])
        return axes[0] if axes else None

    def table_at(self, port, table, load):
        axis = [value * self.load_ff for value in numbers(table.attributes.get("index_1", []))]
        values = numbers(table.attributes.get("values", []))
        if not axis or len(axis) != len(values):
            raise Unusable(f"{self.path}: {port} {table.kind} has {len(values)} values for {len(axis)} loads")
        for point, value in zip(axis, values):
            if abs(point - load) < 1e-6:
                return value * self.time_ps
        raise Unusable(f"{self.path}: {port} {table.kind} has no load point {load} fF")


# Functional load of an output, from the mode's constraints

def functional_load(sdc, port):
    loads = []
    for match in re.finditer(r"^\s*set_load\s+(\S+)\s+\[get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))\]", Path(sdc).read_text(),
                             re.M):
        for pattern in (match.group(2) or match.group(3)).split():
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


def measure(corner, ports, arguments):
    log = Path(arguments.work) / f"flat_{corner}.log"
    inputs = [f"{name} {port['related']}" for name, port in ports.items() if port["direction"] == "input"]
    outputs = [f"{name} {port['related']} {port['load_ff']}" for name, port in ports.items()
               if port["direction"] == "output"]
    text = openroad("flow/views_check.tcl", {
        "VIEWS_CORNER": corner,
        "VIEWS_NETLIST": str(Path(arguments.views) / "skiathos_ssa.v"),
        "VIEWS_SPEF": arguments.spef,
        "VIEWS_MODEL_SDC": arguments.model_sdc,
        "VIEWS_INPUTS": " ".join(inputs),
        "VIEWS_OUTPUTS": " ".join(outputs),
    }, log)
    reference = {"generator": "scripts/check_views.py, flat timing by flow/views_check.tcl", "corner": corner,
                 "clocks": {}, "ports": {}, "arcs": []}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0] not in ("CLOCK", "PORT", "ARC"):
            continue
        if words[0] == "CLOCK" and len(words) == 4:
            reference["clocks"][words[1]] = words[2]
        elif words[0] == "PORT" and words[2:] == ["absent"]:
            reference["ports"][words[1]] = {"absent": True}
        elif words[0] == "PORT" and len(words) == 4 and words[3] == "unasked":
            reference["ports"][words[1]] = {"direction": words[2], "unasked": True}
        elif words[0] == "PORT" and len(words) == 6:
            reference["ports"][words[1]] = {"direction": words[2], "value": words[3], "reached": int(words[4]),
                                            "connected": int(words[5])}
        elif words[0] == "ARC" and len(words) == 10:
            kind, port, clock, clock_edge, edge, value, load, role, pin = words[1:]
            reference["arcs"].append({"kind": kind, "port": port, "clock": clock, "clock_edge": clock_edge,
                                      "edge": edge, "value_ps": float(value),
                                      "load_ff": None if load == "-" else float(load), "role": role, "pin": pin})
        else:
            raise Unusable(f"{log}:{number}: unreadable answer '{line}'")
    return reference


def write_reference(path, reference):
    """One port or arc a line, so that a copy reads in a diff."""
    lines = ["{"]
    for key in ("generator", "corner", "clocks"):
        lines.append(f" {json.dumps(key)}: {json.dumps(reference[key])},")
    ports = [f"  {json.dumps(name)}: {json.dumps(port)}" for name, port in reference["ports"].items()]
    arcs = [f"  {json.dumps(arc)}" for arc in reference["arcs"]]
    lines += [' "ports": {', ",\n".join(ports), " },", ' "arcs": [', ",\n".join(arcs), " ]", "}"]
    Path(path).write_text("\n".join(lines) + "\n")


def bus_of(port):
    match = re.fullmatch(r"(.+)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def bus_names(ports):
    bits = {}
    for port in ports:
        base, bit = bus_of(port)
        if bit is not None:
            bits.setdefault(base, []).append(bit)
    return {base: f"{base}[{max(found)}:{min(found)}]" for base, found in bits.items()}


def no_arc_reason(port):
    if port["value"] in ("0", "1"):
        return f"constant {port['value']} in functional mode"
    far_end = "endpoints" if port["direction"] == "input" else "startpoints"
    if port["connected"] == 0:
        return f"no {far_end} in the netlist"
    if port["reached"] == 0:
        return f"its {port['connected']} {far_end} lie behind constants"
    return f"{port['reached']} {far_end}, none with a constrained path"


def compare(corner, liberty, ports, reference, source, arguments, failures, rows, notes, quiet):
    """Every arc of both sides, one row per bus and kind."""
    clock_ports = set(reference["clocks"].values())
    flat = {}
    for arc in reference["arcs"]:
        if arc["clock"] not in reference["clocks"]:
            raise Unusable(f"{source}: {arc['port']} is timed against {arc['clock']}, which is not a clock")
        side = {"setup": "max", "hold": "min", "clock_to_output": "output"}[arc["kind"]]
        key = (arc["port"], side, reference["clocks"][arc["clock"]], arc["clock_edge"], arc["edge"])
        if key in flat:
            raise Unusable(f"{source}: two {arc['kind']} {arc['edge']} arcs of {arc['port']} to {arc['clock']}")
        if side == "output" and arc["port"] in ports and abs(arc["load_ff"] - ports[arc["port"]]["load_ff"]) > 1e-6:
            raise Unusable(f"{source}: {arc['port']} was timed at {arc['load_ff']} fF, "
                           f"the view's point is {ports[arc['port']]['load_ff']}")
        flat[key] = arc

    names = bus_names(set(ports) | set(reference["ports"]))
    with_arcs = set()
    for key in sorted(set(flat) | {(port,) + key for port, item in ports.items() for key in item["arcs"]}):
        port, side, clock, clock_edge, edge = key
        mine = ports[port]["arcs"].get(key[1:]) if port in ports else None
        theirs = flat.get(key)
        with_arcs.add(port)
        if mine:
            kind = mine["kind"]
        elif theirs["role"] in ("recovery", "removal"):
            kind = theirs["role"]
        else:
            kind = theirs["kind"]
        base, bit = bus_of(port)
        row = rows.setdefault((corner, names.get(base, port), kind),
                              {"arcs": 0, "one_side": 0, "gap": None, "at": "", "failed": False})
        towards = "from" if side == "output" else "to"
        what = f"{port} {kind} {edge}" + (f" ({clock_edge} edge of {clock})" if clock_edge != "rise" else "")
        if not theirs:
            row["one_side"] += 1
            row["failed"] = True
            failures.append(f"{liberty}: {what} {towards} {clock} has no path in flat timing ({source})")
            continue
        if not mine:
            row["one_side"] += 1
            row["failed"] = True
            failures.append(f"{liberty}: {what} {towards} {clock} has no arc in the view, flat timing "
                            f"gives {theirs['value_ps']:.3f} ps at {theirs['pin']} ({source})")
            continue
        if kind in ("recovery", "removal") and theirs["role"] != kind:
            failures.append(f"{liberty}: {what} is a {kind} arc, flat timing ends in a {theirs['role']} check")
            row["failed"] = True
        elif theirs["role"] in ("recovery", "removal") and theirs["role"] != kind:
            notes.add(f"{port}: the view's {kind} arcs are {theirs['role']} checks in flat timing ({theirs['pin']})")
        gap = mine["value_ps"] - theirs["value_ps"]
        row["arcs"] += 1
        if row["gap"] is None or abs(gap) > abs(row["gap"]):
            row["gap"] = gap
            row["at"] = (f"[{bit}] " if bit is not None else "") + edge
        if abs(gap) > arguments.tolerance_ps:
            row["failed"] = True
            failures.append(f"{liberty}: {port} {kind} {edge} is {mine['value_ps']:.3f} ps, flat timing "
                            f"{theirs['value_ps']:.3f} ps, a gap of {gap:.3f} ps beyond {arguments.tolerance_ps} ps")

    # Ports without arcs
    for port, item in sorted(reference["ports"].items()):
        if item.get("unasked"):
            failures.append(f"{liberty}: port {port} of the netlist is not in the view")
        elif item.get("absent"):
            failures.append(f"{liberty}: port {port} of the view is not in the netlist")
        elif port not in clock_ports and port not in with_arcs:
            quiet.setdefault(port, {}).setdefault(no_arc_reason(item), set()).add(corner)


def check_liberty(arguments, failures):
    rows = {}
    notes = set()
    quiet = {}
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
        for bus in view.bus_timing:
            failures.append(f"{liberty}: bus {bus} has arcs of its own, which this check does not read")

        # Clock ports are those with clock tree arcs.
        clock_ports = {port for port, pin in view.pins.items()
                       if any(group.attributes.get("timing_type") in CLOCK_TREE for group in pin.find("timing"))}
        notes.add(f"{', '.join(sorted(clock_ports))}: clock ports, their clock tree arcs are not compared")

        # The load point of each clock-to-output arc is the axis value nearest the functional load.
        ports = {}
        for port, pin in view.pins.items():
            if port in clock_ports:
                continue
            direction = pin.attributes.get("direction")
            item = {"direction": direction, "load_ff": None}
            if direction == "output":
                target = functional_load(arguments.load_sdc, port)
                axis = view.load_axis(port)
                item["load_ff"] = min(axis, key=lambda point: (abs(point - target), point)) if axis else target
            elif direction != "input":
                raise Unusable(f"{liberty}: {port} is {direction}, neither input nor output")
            item["arcs"] = view.arcs(port, item["load_ff"], failures)
            related = sorted({key[1] for key in item["arcs"]})
            for clock in related:
                if clock not in clock_ports:
                    failures.append(f"{liberty}: {port} has arcs to {clock}, which is not a clock port of the view")
            item["related"] = ",".join(clock for clock in related if clock in clock_ports) or "-"
            ports[port] = item

        if corner in arguments.reference:
            source = arguments.reference[corner]
            reference = json.loads(Path(source).read_text())
            if reference.get("corner") != corner or not {"clocks", "ports", "arcs"} <= set(reference):
                raise Unusable(f"{source}: not flat timing of the {corner} corner")
        else:
            reference = measure(corner, ports, arguments)
            source = Path(arguments.work) / f"flat_{corner}.json"
            write_reference(source, reference)
        flat_clocks = set(reference["clocks"].values())
        if flat_clocks != clock_ports:
            failures.append(f"{liberty}: clock ports are {sorted(clock_ports)}, flat timing's {sorted(flat_clocks)}")
        missing = sorted(set(ports) - set(reference["ports"]))
        if missing:
            raise Unusable(f"{source}: flat timing has no word on {len(missing)} ports, as {missing[:3]}")
        compare(corner, liberty, ports, reference, source, arguments, failures, rows, notes, quiet)
        print(f"Liberty {liberty} against flat timing ({source}), {corner} corner ({lap(start)})")

    # Report
    lines = [f"Liberty views against flat timing, every port, tolerance {arguments.tolerance_ps} ps "
             "(gap is the view less flat timing)", ""]
    lines.append(f"{'corner':6} {'bus':26} {'arc':16} {'arcs':>5} {'one side':>8} {'worst ps':>9} {'at':10} result")
    for (corner, bus, kind), row in sorted(rows.items(), key=lambda item: (list(CORNERS).index(item[0][0]),
                                                                        item[0][1], item[0][2])):
        gap = f"{row['gap']:9.3f}" if row["gap"] is not None else f"{'-':>9}"
        lines.append(f"{corner:6} {bus:26} {kind:16} {row['arcs']:5} {row['one_side']:8} {gap} {row['at']:10} "
                     f"{'FAIL' if row['failed'] else 'pass'}")
    lines += ["", "Ports with no arc in the view and no path in flat timing"]
    names = bus_names(quiet)
    grouped = {}
    for port, reasons in quiet.items():
        base, bit = bus_of(port)
        for reason, corners in reasons.items():
            grouped.setdefault((base, reason, tuple(sorted(corners))), []).append(bit)
    if not grouped:
        lines.append("none")
    for (base, reason, corners), bits in sorted(grouped.items()):
        label = base if bits == [None] else f"{base}{bit_ranges(bits)}"
        lines.append(f"{label:26} {reason} ({', '.join(corners)})")
    lines += ["", "Notes"] + sorted(notes)
    report = "\n".join(lines) + "\n"
    print("\n" + report, end="")
    (Path(arguments.work) / "liberty_arcs.txt").write_text(report)


def bit_ranges(bits):
    bits = sorted(bits, reverse=True)
    spans = []
    for bit in bits:
        if spans and spans[-1][1] == bit + 1:
            spans[-1][1] = bit
        else:
            spans.append([bit, bit])
    return "[" + ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in spans) + "]"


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
