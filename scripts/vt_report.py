#!/usr/bin/env python3
"""Vt mix and TT leakage of a Skiathos-SSA database or DEF, held to the Vt recovery target with --check."""

import argparse
import gzip
import math
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SLVT_LIMIT = 28
RVT_FLOOR = 35
THREADS = 4
TIMEOUT_S = 600

MIX_BROKEN = 1
UNUSABLE = 2

VT_CLASSES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL = {"tap": "TAPCELL", "fill": "FILLER", "decap": "DECAP"}
SRAM_MASTER = "fakeregfile_128x64"
FAMILIES = (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
            ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz"))

NOMINAL = re.compile(r"^\s*(nom_process|nom_voltage|nom_temperature)\s*:\s*([-+0-9.eE]+)\s*;")
POWER_UNIT = re.compile(r'^\s*leakage_power_unit\s*:\s*"?\s*([0-9.]+)\s*([pnum]?)W\s*"?\s*;')
CELL = re.compile(r'^\s*cell\s*\(\s*"?([^"\s)]+)"?\s*\)')
VALUE = re.compile(r"^\s*(value|cell_leakage_power)\s*:\s*([-+0-9.eE]+)\s*;")
WHEN = re.compile(r'^\s*when\s*:\s*"([^"]*)"\s*;')
PREFIXES = {"p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


class Unusable(Exception):
    pass


def platform_folder():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    if not folder.is_dir():
        raise Unusable(f"missing ASAP7 platform folder {folder}")
    return folder


def require_files(paths):
    for path in paths:
        if not Path(path).is_file():
            raise Unusable(f"missing file {path}")


def liberty_files(platform):
    folder = platform / "lib" / "NLDM"
    paths = [folder / f"asap7sc7p5t_{family}_{vt}VT_TT_nldm_{release}"
             for vt in VT_CLASSES for family, release in FAMILIES]
    paths.append(folder / f"{SRAM_MASTER}.lib")
    require_files(paths)
    return paths


def lef_files(platform, extra):
    folder = platform / "lef"
    paths = [folder / "asap7_tech_1x_201209.lef"]
    paths += [folder / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in VT_CLASSES]
    paths.append(folder / f"{SRAM_MASTER}.lef")
    paths += [Path(path) for path in extra]
    require_files(paths)
    return paths


def read_liberty(paths):
    """Nominal conditions that all files share, and each cell's leakage in W as the mean over its listed states."""
    conditions = set()
    means = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        nominal = {}
        scale = None
        cell = None
        group = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                if "leakage" in line or "cell" in line or "when" in line or "value" in line or "nom_" in line:
                    words = line.split()
                    if cell is None and (match := NOMINAL.match(line)):
                        nominal[match[1]] = float(match[2])
                    elif match := POWER_UNIT.match(line):
                        scale = float(match[1]) * PREFIXES[match[2]]
                    elif match := CELL.match(line):
                        if cell:
                            means[cell[0]] = state_mean(*cell[1:])
                        cell = (match[1], {}, [], [])
                        group = None
                    elif cell and words[0] == "leakage_power":
                        group = [None, None]
                    elif cell and (match := WHEN.match(line)) and group:
                        group[1] = match[1]
                    elif cell and (match := VALUE.match(line)):
                        if scale is None:
                            raise Unusable(f"{path.name} gives leakage before its leakage_power_unit")
                        if match[1] == "cell_leakage_power":
                            cell[3].append(float(match[2]) * scale)
                        elif group:
                            group[0] = float(match[2]) * scale
                if cell and group and group[0] is not None and group[1] is not None:
                    cell[1][group[1]] = cell[1].get(group[1], 0.0) + group[0]
                    group = None
                elif cell and group and group[0] is not None and line.strip() == "}":
                    cell[2].append(group[0])
                    group = None
        if cell:
            means[cell[0]] = state_mean(*cell[1:])
        if len(nominal) != 3:
            raise Unusable(f"{path.name} states no complete nominal conditions (found {sorted(nominal)})")
        conditions.add((nominal["nom_process"], nominal["nom_voltage"], nominal["nom_temperature"]))
    if len(conditions) != 1:
        raise Unusable("the TT Liberty files disagree on their nominal conditions: " + ", ".join(map(str, sorted(conditions))))
    return conditions.pop(), means


def state_mean(states, unconditional, cell_values):
    # Each condition of the kit is one state of the cell, listed once for each supply pin.
    if states:
        return sum(states.values()) / len(states)
    if unconditional:
        return sum(unconditional)
    if cell_values:
        return cell_values[0]
    return None


def start_openroad(design, dump, log_path, lefs, liberty, platform):
    tool = shutil.which("openroad")
    if tool is None:
        raise Unusable("openroad not found on PATH")
    command = [tool, "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", str(ROOT / "scripts" / "vt_report.tcl")]
    environment = dict(os.environ, TMPDIR="/tmp", FLOW_HOME=str(platform.parent.parent), VT_DESIGN=str(design),
                       VT_DUMP=str(dump), VT_LEFS=" ".join(map(str, lefs)), VT_LIBERTY=" ".join(map(str, liberty)))
    log = open(log_path, "w")
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                               env=environment, start_new_session=True)
    log.close()
    return process


def finish_openroad(process, log_path, deadline):
    try:
        status = process.wait(timeout=max(1.0, deadline - time.monotonic()))
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        raise Unusable(f"openroad timed out after {TIMEOUT_S} s (log {log_path})")
    if status != 0:
        lines = Path(log_path).read_text(errors="replace").splitlines()
        errors = [line for line in lines if re.search(r"\berror\b", line, re.IGNORECASE)] or lines[-8:]
        raise Unusable(f"openroad could not read the design (exit {status}, log {log_path}):\n  " + "\n  ".join(errors[:8]))


def read_dump(path):
    """Instances as (name, master, master type, Liberty cell or None, leakage in W or None)."""
    if not path.is_file():
        raise Unusable(f"openroad wrote no instance list {path}")
    instances = []
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if ended:
            raise Unusable(f"{path}:{number}: line after the end of the list")
        if fields[0] == "end" and len(fields) == 2 and fields[1].isdigit():
            if int(fields[1]) != len(instances):
                raise Unusable(f"{path}: {len(instances)} instances listed, {fields[1]} announced")
            ended = True
            continue
        if len(fields) != 5:
            raise Unusable(f"{path}:{number}: cannot parse instance line: {line}")
        name, master, kind, liberty, leakage = fields
        if (liberty == "-") != (leakage == "-"):
            raise Unusable(f"{path}:{number}: leakage and Liberty cell disagree: {line}")
        if leakage == "-":
            instances.append((name, master, kind, None, None))
            continue
        try:
            watts = float(leakage)
        except ValueError:
            raise Unusable(f"{path}:{number}: cannot parse leakage figure {leakage!r} of {name}")
        if not math.isfinite(watts) or watts < 0:
            raise Unusable(f"{path}:{number}: leakage figure {leakage} of {name} is not a power")
        instances.append((name, master, kind, liberty, watts))
    if not ended:
        raise Unusable(f"{path}: instance list ends early")
    return instances


def classify(master, kind):
    if kind.startswith("BLOCK"):
        return "macro " + master
    for group, prefix in PHYSICAL.items():
        if master.startswith(prefix):
            return group
    match = VT_SUFFIX.search(master)
    return VT_CLASSES[match[1]] if match else None


def tally(instances, means):
    """Cells, OpenSTA leakage and Liberty state-mean leakage of each group."""
    groups = {}
    unknown = {}
    missing_views = {}
    for name, master, kind, liberty, watts in instances:
        group = classify(master, kind)
        if group is None:
            unknown.setdefault(master, name)
            continue
        if group not in PHYSICAL and (watts is None or means.get(liberty) is None):
            missing_views.setdefault(master, name)
            continue
        count, sta, mean = groups.get(group, (0, 0.0, 0.0))
        groups[group] = (count + 1, sta + (watts or 0.0), mean + (means.get(liberty) or 0.0))
    if unknown:
        listed = ", ".join(f"{master} (e.g. {name})" for master, name in sorted(unknown.items())[:5])
        raise Unusable(f"unclassified masters, with no Vt suffix and neither tap, fill, decap nor macro: {listed}")
    if missing_views:
        listed = ", ".join(f"{master} (e.g. {name})" for master, name in sorted(missing_views.items())[:5])
        raise Unusable(f"masters with no TT Liberty leakage: {listed}")
    if not any(vt in groups for vt in VT_CLASSES.values()):
        raise Unusable("the design has no logic cells to count")
    return groups


def power(watts):
    for scale, unit in ((1e-3, "mW"), (1e-6, "uW")):
        if watts >= scale:
            return f"{watts / scale:.3f} {unit}"
    return f"{watts / 1e-9:.3f} nW"


def total_line(label, total, sram, count):
    share = 100.0 * sram / total if total else 0.0
    return f"{label:<22}{power(total):>12}, of which the SRAMs ({count} x {SRAM_MASTER}) {power(sram)} ({share:.1f}%)"


def report_text(design, conditions, groups, liberty_count):
    process, voltage, temperature = conditions
    empty = (0, 0.0, 0.0)
    counted = [groups.get(vt, empty) for vt in VT_CLASSES.values()]
    cells = sum(group[0] for group in counted)
    lines = [
        "Vt mix and TT leakage",
        f"Design      {design}",
        f"Corner      TT Liberty, {voltage:g} V, {temperature:g} C, nominal process {process:g}, as all {liberty_count} Liberty files state",
        "Leakage     OpenSTA with every pin at 50% duty, beside the mean of the states each Liberty cell lists",
        "",
        f"{'Vt class':<24}{'cells':>8}{'share':>9}{'OpenSTA':>16}{'state mean':>16}",
    ]
    for vt, (count, sta, mean) in zip(VT_CLASSES.values(), counted):
        lines.append(f"{vt:<24}{count:>8}{100.0 * count / cells:>8.1f}%{power(sta):>16}{power(mean):>16}")
    sta = sum(group[1] for group in counted)
    mean = sum(group[2] for group in counted)
    lines.append(f"{'counted':<24}{cells:>8}{100.0:>8.1f}%{power(sta):>16}{power(mean):>16}")

    lines += ["", f"{'Excluded':<24}{'cells':>8}{'':>9}{'OpenSTA':>16}{'state mean':>16}"]
    for group in PHYSICAL:
        count, sta, mean = groups.get(group, empty)
        lines.append(f"{group:<24}{count:>8}{'':>9}" + (f"{'no Liberty view':>32}" if count else f"{'-':>16}{'-':>16}"))
    macros = sorted(group for group in groups if group.startswith("macro "))
    for group in macros:
        count, sta, mean = groups[group]
        lines.append(f"{group:<24}{count:>8}{'':>9}{power(sta):>16}{power(mean):>16}")
    if not macros:
        lines.append(f"{'macro':<24}{0:>8}{'':>9}{'-':>16}{'-':>16}")

    sram_count, sram_sta, sram_mean = groups.get("macro " + SRAM_MASTER, empty)
    lines += [
        "",
        total_line("Total TT by OpenSTA", sum(group[1] for group in groups.values()), sram_sta, sram_count),
        total_line("Total TT, state mean", sum(group[2] for group in groups.values()), sram_mean, sram_count),
        "OpenSTA weighs a leakage condition that names the cell's output as if the output were independent of",
        "the inputs, so combinational cells get half their state mean. The scan flops and the SRAMs agree.",
    ]
    return lines


def mix_verdict(groups):
    counts = {vt: groups.get(vt, (0,))[0] for vt in VT_CLASSES.values()}
    cells = sum(counts.values())
    slvt_holds = 100 * counts["SLVT"] <= SLVT_LIMIT * cells
    rvt_holds = 100 * counts["RVT"] >= RVT_FLOOR * cells
    lines = [
        "",
        f"Target      SLVT on at most {SLVT_LIMIT}% and RVT on at least {RVT_FLOOR}% of the counted cells",
        f"SLVT        {100.0 * counts['SLVT'] / cells:.1f}%, {'at or below' if slvt_holds else 'above'} the limit",
        f"RVT         {100.0 * counts['RVT'] / cells:.1f}%, {'at or above' if rvt_holds else 'below'} the floor",
    ]
    return lines, slvt_holds and rvt_holds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="OpenROAD database (.odb) or DEF (.def)")
    parser.add_argument("--report", required=True, help="text report to write")
    parser.add_argument("--check", action="store_true", help="exit 1 when the mix breaks the Vt recovery target")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF read before a DEF, after the kit's")
    parser.add_argument("--build", default=str(ROOT / "build" / "vt"), help="folder for the instance list and log")
    arguments = parser.parse_args()

    start = time.monotonic()
    report = Path(arguments.report)
    if report.exists():
        report.unlink()
    process = None
    try:
        design = Path(arguments.design)
        require_files([design])
        if design.suffix not in (".odb", ".def"):
            raise Unusable(f"{design} is neither a database (.odb) nor a DEF (.def)")
        if arguments.lef and design.suffix != ".def":
            raise Unusable("extra LEFs go with a DEF only, a database holds its own")
        platform = platform_folder()
        liberty = liberty_files(platform)
        lefs = lef_files(platform, arguments.lef)

        # OpenROAD runs while the Liberty files are read here.
        build = Path(arguments.build)
        build.mkdir(parents=True, exist_ok=True)
        dump = build / f"{design.stem}.instances.tsv"
        log_path = build / f"{design.stem}.log"
        if dump.exists():
            dump.unlink()
        process = start_openroad(design.resolve(), dump, log_path, lefs, liberty, platform)
        conditions, means = read_liberty(liberty)
        finish_openroad(process, log_path, start + TIMEOUT_S)
        groups = tally(read_dump(dump), means)
    except Unusable as problem:
        if process and process.poll() is None:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
        print(f"ERROR vt_report: cannot report on {arguments.design}: {problem}", file=sys.stderr)
        return UNUSABLE

    lines = report_text(arguments.design, conditions, groups, len(liberty))
    verdict, holds = mix_verdict(groups)
    lines += verdict
    if arguments.check:
        lines.append(f"Mix         {'meets' if holds else 'breaks'} the target")
    else:
        lines.append("Mix         not judged (run without --check)")
    lines.append(f"Run time    {time.monotonic() - start:.0f} s")
    text = "\n".join(lines) + "\n"
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(text)
    print(text, end="")
    if arguments.check and not holds:
        print(f"FAIL vt_report: the Vt mix of {arguments.design} breaks the target", file=sys.stderr)
        return MIX_BROKEN
    return 0


if __name__ == "__main__":
    sys.exit(main())
