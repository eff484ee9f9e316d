#!/usr/bin/env python3
"""Holds placed databases and the flow's settings to the floorplan and scan targets.

    scripts/check_floorplan.py vrf_quadrant [vrf_top] [--db LEVEL=PATH ...]
"""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
BIT = re.compile(r"^(.*?)\\?\[(\d+)\\?\]$")


def settings(level):
    """The stage settings, read by sourcing the flow's own common.tcl."""
    import tkinter

    os.environ["LEVEL"] = level
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    tcl = tkinter.Tcl()
    tcl.eval(f"cd {{{ROOT}}}")
    tcl.eval("source flow/scripts/common.tcl")
    # A test may source a file of its own after the flow's settings, to see a check fail on a bad setting.
    if os.environ.get("FLOORPLAN_SETTINGS_EXTRA"):
        tcl.eval(f"source {{{os.environ['FLOORPLAN_SETTINGS_EXTRA']}}}")
    names = ["utilization_target", "utilization_window", "rtl_frozen", "macro_halo", "signal_layers",
             "top_signal_layer", "supply_pin_layer", "chains_per_quadrant", "chain_count", "chain_spread",
             "synchronizer_pattern", "bank_pattern", "bank_orient", "pin_order_file", "sram_master",
             "top_channel"]
    return {name: tcl.eval(f"set {name}") for name in names}


# Measurement, run inside openroad's Python

def measure(db_path, level):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    def box(b):
        return [b.xMin() / dbu, b.yMin() / dbu, b.xMax() / dbu, b.yMax() / dbu]

    result = {"level": level, "die": box(die), "core": box(core), "cells": [], "macros": [], "pins": []}
    layer = tech.findRoutingLayer(block.getMaxRoutingLayer()) if block.getMaxRoutingLayer() > 0 else None
    result["max_routing_layer"] = layer.getName() if layer else None
    std_area = 0.0
    macro_area = 0.0
    scan_flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
            halo = inst.getHalo()
            result["macros"].append({
                "name": inst.getName(), "master": master.getName(), "orient": inst.getOrient(),
                "box": box(inst.getBBox()), "status": inst.getPlacementStatus(),
                "halo": box(halo) if halo else None})
        else:
            std_area += area
            result["cells"].append(box(inst.getBBox()))
            if master.getName().startswith("SDFH"):
                scan_flops += 1
    result["std_area"] = std_area
    result["macro_area"] = macro_area
    result["scan_flops"] = scan_flops

    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                result["pins"].append({"name": bterm.getName(), "sig": bterm.getSigType(),
                                       "layer": shape.getTechLayer().getName(), "box": box(shape)})

    # Chains from each scan input port, through buffers and inverters, to a scan output port
    def next_hops(net, inverted, seen):
        hops = []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDFH") and pin == "SI":
                hops.append(("flop", inst.getName(), inverted))
            elif (BUFFER.match(master) or INVERTER.match(master)) and inst.getName() not in seen:
                seen.add(inst.getName())
                output = [i for i in inst.getITerms() if i.isOutputSignal()][0]
                if output.getNet():
                    hops += next_hops(output.getNet(), inverted ^ bool(INVERTER.match(master)), seen)
            elif inst.getMaster().isBlock() and pin.startswith("scan_in"):
                hops.append(("block", f"{inst.getName()}/{pin}", inverted))
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                hops.append(("port", bterm.getName(), inverted))
        return hops

    chains = []
    for bterm in sorted(block.getBTerms(), key=lambda b: b.getName()):
        match = BIT.match(bterm.getName())
        if bterm.getIoType() != "INPUT" or not match or match.group(1) != "scan_in":
            continue
        chain = {"scan_in": bterm.getName(), "segments": [], "inversions": 0, "error": None}
        segment = {"level": level, "flops": 0, "last": None}
        net = bterm.getNet()
        steps = 0
        while True:
            hops = next_hops(net, False, set()) if net else []
            if len(hops) != 1:
                chain["error"] = f"{len(hops)} successors after {segment['last'] or chain['scan_in']}"
                break
            kind, name, inverted = hops[0]
            chain["inversions"] += int(inverted)
            if kind == "port":
                chain["scan_out"] = name
                break
            if kind == "block":
                instance, pin = name.split("/", 1)
                if segment["flops"]:
                    chain["segments"].append(segment)
                chain["segments"].append({"level": "block", "instance": instance, "pin": pin})
                segment = {"level": level, "flops": 0, "last": None}
                out_pin = pin.replace("scan_in", "scan_out")
                iterm = block.findInst(instance).findITerm(out_pin)
                net = iterm.getNet() if iterm else None
                continue
            inst = block.findInst(name)
            segment["flops"] += 1
            segment["last"] = name
            chain["inversions"] += 1
            net = inst.findITerm("QN").getNet()
            steps += 1
            if steps > 100000:
                chain["error"] = "loop"
                break
        if segment["flops"]:
            chain["segments"].append(segment)
        chains.append(chain)
    result["chains"] = chains
    return result


def run_measure(level, db_path):
    """Measure a database in a fresh openroad session."""
    out = subprocess.run(
        ["openroad", "-python", "-exit", "-no_init", os.path.abspath(__file__), "--measure", level, db_path],
        cwd=ROOT, capture_output=True, text=True)
    for line in out.stdout.splitlines():
        if line.startswith("MEASURED "):
            return json.loads(line[len("MEASURED "):])
    sys.exit(f"could not measure {db_path}:\n{out.stdout[-2000:]}\n{out.stderr[-2000:]}")


# Judgement

class Report:
    def __init__(self, level):
        self.level = level
        self.misses = 0

    def item(self, ok, what, measured):
        mark = "ok  " if ok else "MISS"
        print(f"  {mark} {what}: {measured}")
        if not ok:
            self.misses += 1


def pin_plan(path):
    """Edge and layer of every port pattern in a pin-order file."""
    plan = []
    with open(os.path.join(ROOT, path)) as file:
        for line in file:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            edge, layer, _position, *ports = line.split()
            plan += [(port, edge, layer) for port in ports]
    return plan


def edge_of(box, die):
    if abs(box[1] - die[1]) < 1e-3:
        return "south"
    if abs(box[3] - die[3]) < 1e-3:
        return "north"
    if abs(box[0] - die[0]) < 1e-3:
        return "west"
    if abs(box[2] - die[2]) < 1e-3:
        return "east"
    return "inside"


def check_level(data, config, quadrant_chains, report):
    level = data["level"]
    die, core = data["die"], data["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"{level}: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")

    # Utilization
    utilization = (data["std_area"] + data["macro_area"]) / core_area
    text = (f"{100 * utilization:.1f}% ({data['std_area']:.0f} um2 of cells and taps, "
            f"{data['macro_area']:.0f} um2 of macros, {core_area:.0f} um2 of core)")
    if level == "vrf_quadrant":
        target = float(config["utilization_target"])
        if config["rtl_frozen"] == "1":
            report.item(abs(utilization - target) <= 0.01, f"utilization, target {100 * target:.0f}% at RTL freeze", text)
        else:
            low, high = (float(v) for v in config["utilization_window"].split())
            report.item(low <= utilization <= high,
                        f"utilization, {100 * low:.0f} to {100 * high:.0f}% in the pre-freeze window "
                        f"(target {100 * target:.0f}% at RTL freeze)", text)
    else:
        print(f"  info utilization: {text}")

    # Channels between partitions: the requirement's 12 um at most, in the flow's setting and, at the
    # top, between the placed partitions
    channel_limit = 12.0
    report.item(float(config["top_channel"]) <= channel_limit + 1e-6,
                f"channels between partitions at most {channel_limit:.0f} um (flow setting top_channel)",
                f"{float(config['top_channel']):.3f} um")
    if level == "vrf_top":
        partitions = sorted((m["box"] for m in data["macros"] if re.search(r"u_quadrant\d", m["name"])),
                            key=lambda b: b[0])
        gaps = [right[0] - left[2] for left, right in zip(partitions, partitions[1:])]
        report.item(len(partitions) == 4 and all(g <= channel_limit + 1e-6 for g in gaps),
                    f"channels between placed partitions at most {channel_limit:.0f} um",
                    ", ".join(f"{g:.3f} um" for g in gaps) or f"{len(partitions)} partitions found")

    # Macros: inside the core, no overlap, keep-outs free of cells
    halo = float(config["macro_halo"])
    macros = data["macros"]
    for macro in macros:
        b = macro["box"]
        inside = b[0] >= core[0] - 1e-6 and b[1] >= core[1] - 1e-6 and b[2] <= core[2] + 1e-6 and b[3] <= core[3] + 1e-6
        overlaps = [m["name"] for m in macros if m is not macro and
                    b[0] < m["box"][2] and m["box"][0] < b[2] and b[1] < m["box"][3] and m["box"][1] < b[3]]
        keep_out = [b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo]
        intruders = sum(1 for c in data["cells"] if c[0] < keep_out[2] - 1e-6 and keep_out[0] < c[2] - 1e-6
                        and c[1] < keep_out[3] - 1e-6 and keep_out[1] < c[3] - 1e-6)
        halo_set = macro["halo"] is not None and min(macro["halo"]) >= halo - 1e-6
        report.item(inside and not overlaps and macro["status"] in ("FIRM", "LOCKED", "COVER"),
                    f"macro {macro['name']} placed", f"{macro['orient']} at ({b[0]:.3f}, {b[1]:.3f}), "
                    f"{macro['status']}, {'inside' if inside else 'outside'} the core, overlaps {overlaps or 'nothing'}")
        report.item(halo_set and intruders == 0, f"keep-out of {halo} um around {macro['name']}",
                    f"halo {macro['halo']}, {intruders} cells inside")

    # Macro orientation
    if level == "vrf_quadrant":
        orient = dict(zip(*[iter(config["bank_orient"].split())] * 2))
        srams = [m for m in macros if m["master"] == config["sram_master"]]
        report.item(len(srams) == 8, "SRAM count", len(srams))
        by_bank = {}
        for macro in srams:
            match = re.search(config["bank_pattern"], macro["name"])
            if not match:
                report.item(False, "bank of SRAM", macro["name"])
                continue
            bank, half = match.group(1), int(match.group(2))
            by_bank.setdefault(bank, {})[half] = macro
            report.item(macro["orient"] == orient[bank], f"bank {bank} half {half} orientation (planned {orient[bank]})",
                        macro["orient"])
        for bank, halves in sorted(by_bank.items()):
            if 0 in halves and 1 in halves:
                report.item(halves[0]["box"][1] < halves[1]["box"][1], f"bank {bank} low rows to the south",
                            f"y {halves[0]['box'][1]:.2f} and {halves[1]['box'][1]:.2f}")
    else:
        quadrants = sorted((m for m in macros if m["master"] == "vrf_quadrant"), key=lambda m: m["box"][0])
        names = [m["name"] for m in quadrants]
        report.item(names == [f"u_quadrant{q}" for q in range(4)], "quadrants west to east", names)
        report.item(all(m["orient"] == "R0" for m in quadrants) and len({round(m["box"][1], 3) for m in quadrants}) == 1,
                    "quadrants in one row, R0", [(m["orient"], m["box"][1]) for m in quadrants])
        for macro in (m for m in macros if m["master"] == config["sram_master"]):
            centre = (macro["box"][0] + macro["box"][2]) / 2
            below = [q["name"] for q in quadrants if q["box"][0] <= centre <= q["box"][2] and q["box"][3] <= macro["box"][1]]
            digits = re.findall(r"(\d)\D*$", macro["name"])
            report.item(bool(below) and bool(digits) and below[0].endswith(digits[0]),
                        f"texture SRAM {macro['name']} above its quadrant", below)

    # Pin sides and layers
    plan = pin_plan(config["pin_order_file"])
    wrong = []
    placed = 0
    for pin in data["pins"]:
        if pin["sig"] in ("POWER", "GROUND"):
            continue
        placed += 1
        match = BIT.match(pin["name"])
        base = match.group(1) if match else pin["name"]
        expected = [(edge, layer) for port, edge, layer in plan if fnmatch.fnmatchcase(base, port)]
        actual = (edge_of(pin["box"], die), pin["layer"])
        if not expected or actual not in expected:
            wrong.append(f"{pin['name']} on the {actual[0]} edge in {actual[1]}, planned {expected or 'nowhere'}")
    report.item(not wrong and placed > 0, f"pin sides and layers as in {config['pin_order_file']}",
                f"{placed} pins, {len(wrong)} misplaced" + (f", e.g. {wrong[:3]}" if wrong else ""))

    # Routing layers
    order = [f"M{n}" for n in range(1, 10)]
    top = config["top_signal_layer"]
    signal_high = [p["name"] for p in data["pins"] if p["sig"] not in ("POWER", "GROUND")
                   and order.index(p["layer"]) > order.index(top)]
    supply_layers = sorted({p["layer"] for p in data["pins"] if p["sig"] in ("POWER", "GROUND")})
    report.item(config["signal_layers"].split("-")[1] == top and data["max_routing_layer"] == top,
                f"signal routing up to {top}", f"settings {config['signal_layers']}, database {data['max_routing_layer']}")
    report.item(not signal_high, f"no signal pin above {top}", signal_high[:3] or "none")
    report.item(supply_layers == [config["supply_pin_layer"]], f"supply pins on {config['supply_pin_layer']}", supply_layers)

    # Chains
    chains = data["chains"]
    broken = [f"{c['scan_in']}: {c['error']}" for c in chains if c["error"]]
    report.item(not broken, "chains traced from scan_in to scan_out", broken or f"{len(chains)} chains")
    if broken:
        return
    if level == "vrf_quadrant":
        lengths = [c["segments"][0]["flops"] if c["segments"] else 0 for c in chains]
        report.item(len(chains) == int(config["chains_per_quadrant"]), "quadrant chain count", len(chains))
        report.item(max(lengths) - min(lengths) <= 1, "four equal segments", lengths)
        report.item(sum(lengths) == data["scan_flops"], "every scan flop on a chain",
                    f"{sum(lengths)} of {data['scan_flops']}")
        return
    lengths, parities, orders, ends = [], [], [], []
    for chain in chains:
        segments = chain["segments"]
        length = 0
        inversions = chain["inversions"]
        for segment in segments:
            if segment["level"] == "block":
                k = int(BIT.match(segment["pin"]).group(2))
                length += quadrant_chains[k][0]
                inversions += quadrant_chains[k][1]
            else:
                length += segment["flops"]
        lengths.append(length)
        parities.append(inversions % 2)
        orders.append("".join("Q" if s["level"] == "block" else "T" for s in segments))
        last = segments[-1].get("last") if segments else None
        if last and re.search(config["synchronizer_pattern"], last, re.I):
            ends.append(f"{chain['scan_in']} ends on {last}")
    spread = (max(lengths) - min(lengths)) / max(lengths)
    report.item(len(chains) == int(config["chain_count"]), "chain count", len(chains))
    report.item(spread <= float(config["chain_spread"]), f"length spread at most {100 * float(config['chain_spread']):.0f}%",
                f"{min(lengths)} to {max(lengths)} flops, {100 * spread:.2f}%")
    report.item(all(o == "QT" for o in orders), "each chain through one quadrant, then the top", sorted(set(orders)))
    report.item(not ends, "no chain ends on a synchronizer", ends or "none")
    print(f"  info chain lengths {lengths}, inversion parity {parities}")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--measure":
        print("MEASURED " + json.dumps(measure(sys.argv[3], sys.argv[2])))
        return
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of the placed design")
    parser.add_argument("levels", nargs="+", choices=["vrf_quadrant", "vrf_top"])
    parser.add_argument("--db", action="append", default=[], help="LEVEL=PATH instead of build/LEVEL/place.odb")
    args = parser.parse_args()
    paths = {level: os.path.join(ROOT, "build", level, "place.odb") for level in ("vrf_quadrant", "vrf_top")}
    for entry in args.db:
        level, path = entry.split("=", 1)
        paths[level] = os.path.abspath(path)

    misses = 0
    quadrant = run_measure("vrf_quadrant", paths["vrf_quadrant"])
    quadrant_chains = [(c["segments"][0]["flops"] if c["segments"] else 0, c["inversions"]) for c in quadrant["chains"]]
    for level in args.levels:
        data = quadrant if level == "vrf_quadrant" else run_measure(level, paths[level])
        report = Report(level)
        check_level(data, settings(level), quadrant_chains, report)
        misses += report.misses
    print(f"{misses} misses" if misses else "floorplan and scan targets met")
    sys.exit(1 if misses else 0)


main()
