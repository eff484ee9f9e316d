#!/usr/bin/env python3
"""SLVT share, hold-buffer area and utilization of the routed partition and top.

    scripts/layout_metrics.py [--quadrant DB] [--top DB] [--levels LEVEL ...]
"""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
QUADRANTS = 4
SLVT_LIMIT = 0.35
HOLD_LIMIT = 0.10

# repair_timing -hold in this OpenROAD names each buffer it inserts "hold" and a serial number
# (hold1, hold2 and so on, HB* or BUF* masters). We found that by repairing a small placed design
# with a hold uncertainty, so the pattern must be checked again when OpenROAD is updated. The
# project's own hold cells at failing pins (flow/scripts/hold_at_pins.tcl) are named hold_pin_
# (the ECO), hold_port_ (the top's tree stage) or hold_grt_ (the top's global route) and a
# serial number.
HOLD_BUFFER = re.compile(r"(^|/)(hold\d+|hold_(pin|port|grt)_\d+)$")


# Measurement, run inside openroad's Python

def measure(db_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    result = {
        "design": block.getName(),
        "die": [die.dx() / dbu, die.dy() / dbu],
        "core": [core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu],
        "cells": 0, "threshold": {"R": 0, "L": 0, "SL": 0}, "unknown_threshold": [],
        "cell_area": 0.0, "tap_area": 0.0, "fill_area": 0.0, "macro_area": 0.0,
        "hold_buffers": 0, "hold_area": 0.0, "hold_masters": {}, "macros": {}, "macro_sizes": {}, "other": [],
    }
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        kind = master.getType()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            result["macro_area"] += area
            result["macros"][name] = result["macros"].get(name, 0) + 1
            result["macro_sizes"][name] = [master.getWidth() / dbu, master.getHeight() / dbu]
        elif kind == "CORE_WELLTAP" or name.startswith("TAPCELL"):
            result["tap_area"] += area
        elif kind == "CORE_SPACER" or PHYSICAL_ONLY.match(name):
            result["fill_area"] += area
        elif master.isCore():
            result["cells"] += 1
            result["cell_area"] += area
            match = THRESHOLD.search(name)
            if match:
                result["threshold"][match.group(1)] += 1
            elif len(result["unknown_threshold"]) < 10:
                result["unknown_threshold"].append(f"{inst.getName()} ({name})")
            if HOLD_BUFFER.search(inst.getName()):
                result["hold_buffers"] += 1
                result["hold_area"] += area
                result["hold_masters"][name] = result["hold_masters"].get(name, 0) + 1
        elif len(result["other"]) < 10:
            result["other"].append(f"{inst.getName()} ({name}, {kind})")
    return result


def run_measure(db_path):
    if not os.path.isfile(db_path):
        return None, f"no database at {db_path}"
    out = subprocess.run(["openroad", "-python", "-exit", "-no_init", os.path.abspath(__file__), "--measure", db_path],
                         cwd=ROOT, capture_output=True, text=True)
    for line in out.stdout.splitlines():
        if line.startswith("MEASURED "):
            return json.loads(line[len("MEASURED "):]), None
    lines = (out.stdout + out.stderr).strip().splitlines()
    said = [line for line in lines if re.search(r"error|signal", line, re.I)] or lines[-5:]
    return None, f"openroad could not read {db_path} (exit {out.returncode}): " + " | ".join(said[:5])


# Floorplan window, as the flow sets it

def floorplan_settings():
    path = os.path.join(ROOT, "flow", "scripts", "common.tcl")
    with open(path) as file:
        text = file.read()
    found = {}
    for name in ("utilization_target", "utilization_window", "rtl_frozen"):
        match = re.search(rf"^set {name} \{{?([0-9. ]+)\}}?\s*$", text, re.M)
        if not match:
            raise ValueError(f"{path} sets no {name}")
        found[name] = [float(value) for value in match.group(1).split()]
    return found


# Judgement

class Report:
    def __init__(self):
        self.misses = 0
        self.errors = 0

    def item(self, ok, what, measured):
        print(f"  {'ok  ' if ok else 'MISS'} {what}: {measured}")
        self.misses += not ok

    def error(self, what):
        print(f"  ERROR {what}")
        self.errors += 1

    def info(self, what, measured):
        print(f"  info {what}: {measured}")


def percent(part, whole):
    return 100.0 * part / whole


def check_cells(data, report, label):
    if data["cells"] == 0 or data["cell_area"] <= 0:
        report.error(f"{label}: no standard cells found")
        return False
    if data["unknown_threshold"]:
        report.error(f"{label}: cells of no known threshold, e.g. {data['unknown_threshold']}")
    if data["other"]:
        report.error(f"{label}: instances that are neither cells nor macros, e.g. {data['other']}")
    return not data["unknown_threshold"] and not data["other"]


def shares(report, label, cells, slvt, area, hold_area, hold_count):
    report.item(slvt / cells <= SLVT_LIMIT, f"{label} SLVT share, at most {100 * SLVT_LIMIT:.0f}%",
                f"{percent(slvt, cells):.2f}% ({slvt} of {cells} cells)")
    report.item(hold_area / area < HOLD_LIMIT, f"{label} hold-buffer area, under {100 * HOLD_LIMIT:.0f}% of cell area",
                f"{percent(hold_area, area):.2f}% ({hold_count} buffers, {hold_area:.1f} of {area:.1f} um2)")


def check_level(level, data, report, settings):
    core = data["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"{level}: design {data['design']}, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    report.info("cells", f"{data['cells']} (RVT {data['threshold']['R']}, LVT {data['threshold']['L']}, "
                         f"SLVT {data['threshold']['SL']}), {data['cell_area']:.1f} um2")
    report.info("taps, fill and decap", f"{data['tap_area']:.1f} um2 of taps, {data['fill_area']:.1f} um2 of fill and decap")
    report.info("macros", ", ".join(f"{count} {name}" for name, count in sorted(data["macros"].items())) or "none")
    report.info("hold buffers by master", data["hold_masters"] or "none")
    if not check_cells(data, report, level):
        return
    if core_area <= 0:
        report.error(f"{level}: empty core area")
        return
    shares(report, level, data["cells"], data["threshold"]["SL"], data["cell_area"], data["hold_area"],
           data["hold_buffers"])

    utilization = (data["cell_area"] + data["tap_area"] + data["macro_area"]) / core_area
    text = (f"{100 * utilization:.1f}% ({data['cell_area']:.0f} um2 of cells, {data['tap_area']:.0f} um2 of taps, "
            f"{data['macro_area']:.0f} um2 of macros, {core_area:.0f} um2 of core)")
    if level != "vrf_quadrant":
        report.info("utilization", text)
        return
    target = settings["utilization_target"][0]
    low, high = settings["utilization_window"]
    report.item(low <= utilization <= high, f"utilization, {100 * low:.0f} to {100 * high:.0f}% "
                f"(target {100 * target:.0f}% at RTL freeze)", text)
    # The requirement sets the utilization at which placement starts; check_floorplan.py judges it on the
    # placed database once the RTL is frozen. The routed figure grows with repair cells and is judged
    # against the window alone.
    if settings["rtl_frozen"][0]:
        report.info("utilization at RTL freeze", f"{100 * target:.0f}% when placement starts, judged by "
                    "check_floorplan.py on the placed database; the routed figure is judged against the window")


def main():
    if len(sys.argv) > 2 and sys.argv[1] == "--measure":
        print("MEASURED " + json.dumps(measure(sys.argv[2])))
        return
    parser = argparse.ArgumentParser(description="SLVT share, hold-buffer area and utilization of the routed layout")
    parser.add_argument("--quadrant", default=os.environ.get("QUADRANT_DB", "build/vrf_quadrant/final.odb"),
                        help="partition database (default $QUADRANT_DB, else build/vrf_quadrant/final.odb)")
    parser.add_argument("--top", default=os.environ.get("TOP_DB", "build/vrf_top/final.odb"),
                        help="top database (default $TOP_DB, else build/vrf_top/final.odb)")
    parser.add_argument("--levels", nargs="+", choices=["vrf_quadrant", "vrf_top"], default=["vrf_quadrant", "vrf_top"],
                        help="levels to judge; the whole design needs both")
    args = parser.parse_args()

    report = Report()
    try:
        settings = floorplan_settings()
    except (OSError, ValueError) as error:
        print(f"ERROR floorplan settings: {error}")
        sys.exit(2)
    print(f"floorplan window {settings['utilization_window']}, target {settings['utilization_target'][0]}, "
          f"RTL frozen {int(settings['rtl_frozen'][0])} (flow/scripts/common.tcl)")

    measured = {}
    for level, path in (("vrf_quadrant", args.quadrant), ("vrf_top", args.top)):
        if level not in args.levels:
            continue
        path = os.path.join(ROOT, path) if not os.path.isabs(path) else path
        print(f"reading {level} from {path}")
        data, error = run_measure(path)
        if error:
            report.error(f"{level}: {error}")
            continue
        measured[level] = data
        check_level(level, data, report, settings)

    # Whole design: the top's own cells and four copies of the partition
    partial = len(args.levels) < 2
    if partial:
        print("whole design: not judged, because only " + " ".join(args.levels) + " was read")
    elif len(measured) == 2 and report.errors == 0:
        print("whole design: vrf_top and four vrf_quadrant copies")
        top, quadrant = measured["vrf_top"], measured["vrf_quadrant"]
        copies = top["macros"].get("vrf_quadrant", 0)
        abstract = top["macro_sizes"].get("vrf_quadrant")
        if copies != QUADRANTS:
            report.error(f"the top holds {copies} vrf_quadrant macros, not {QUADRANTS}")
        elif any(abs(a - b) > 1e-3 for a, b in zip(abstract, quadrant["die"])):
            # The copies are counted from the partition database, so it must be the one the top was built with
            report.error(f"the top's vrf_quadrant is {abstract[0]:.3f} x {abstract[1]:.3f} um, "
                         f"the partition database's die {quadrant['die'][0]:.3f} x {quadrant['die'][1]:.3f} um")
        else:
            shares(report, "whole design", top["cells"] + copies * quadrant["cells"],
                   top["threshold"]["SL"] + copies * quadrant["threshold"]["SL"],
                   top["cell_area"] + copies * quadrant["cell_area"],
                   top["hold_area"] + copies * quadrant["hold_area"],
                   top["hold_buffers"] + copies * quadrant["hold_buffers"])
    else:
        report.error("whole design not measured, because a level was not read in full")

    if report.errors:
        print(f"LAYOUT METRICS ERROR: {report.errors} errors, {report.misses} misses")
        sys.exit(2)
    if report.misses:
        print(f"LAYOUT METRICS FAIL: {report.misses} misses")
        sys.exit(1)
    if partial:
        print("LAYOUT METRICS PARTIAL: no miss in " + " ".join(args.levels) + ", the rest not judged")
        sys.exit(3)
    print("LAYOUT METRICS PASS")


main()
