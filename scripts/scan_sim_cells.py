#!/usr/bin/env python3
"""Writes run-time copies of the kit's standard-cell models for the gate-level scan simulation.

    scripts/scan_sim_cells.py OUT_DIR [--kit DIR] [--clock-to-q NS] [--flop-models FILE]

With --flop-models, the kit's models of the cells that FILE defines (under their RVT names) are left
out and FILE is copied for every flavour instead.
"""

import argparse
import glob
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?")
FLOP = re.compile(r"^(DFF|SDF)")
FLOP_OUTPUT = re.compile(r"^(\s*)buf\s*\((QN?)\s*,")
TIMING_START = re.compile(r"^\s*// Timing")
TIMING_END = re.compile(r"^\s*endspecify")
WIRES = re.compile(r"^(\s*)wire\s+([^;]*);")
DELAYED = re.compile(r"\bdelayed_(\w+)")


def patch(text, flavour, clock_to_q, counts, replaced=()):
    lines = []
    module = None
    pins = set()
    timing = False
    skip = False
    for line in text.splitlines(keepends=True):
        match = MODULE.match(line)
        if match:
            module = match.group(1)
            pins = {pin.strip() for pin in (match.group(2) or "").split(",")}
            skip = module in replaced
            counts["replaced" if skip else "modules"] += 1
        if skip:
            skip = not line.strip().startswith("endmodule")
            continue

        # Icarus skips the specify blocks, yet evaluates the gates that only feed their timing
        # checks, and those made the scan run take twice as long. They are dropped, and the
        # function reads the pins instead of the checks' delayed copies.
        if TIMING_START.match(line):
            timing = True
            counts["timing"] += 1
        if timing:
            timing = not TIMING_END.match(line)
            continue
        wires = WIRES.match(line)
        if wires and "delayed_" in line:
            names = [DELAYED.sub(r"\1", name.strip()) for name in wires.group(2).split(",")]
            names = [name for name in names if name not in pins]
            if not names:
                continue
            line = f"{wires.group(1)}wire {', '.join(names)};\n"
        line = DELAYED.sub(r"\1", line)

        # Flop outputs get a clock-to-output delay. With zero delay a flop behind a deeper
        # clock-tree branch can sample its neighbour's new value, and a scan bit is lost.
        output = FLOP_OUTPUT.match(line)
        if output and module and FLOP.match(module):
            line = FLOP_OUTPUT.sub(rf"\1buf #({clock_to_q}) (\2,", line)
            counts["flops"] += 1
        lines.append(line)
    return re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", "".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out_dir")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--clock-to-q", type=float, default=0.01, help="flop output delay in ns")
    parser.add_argument("--flop-models", help="models that replace the kit's for the cells they define")
    args = parser.parse_args()

    # The logic views, and empty.v for the taps, fillers and decaps of a placed netlist
    sources = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_*.v")))
    physical = os.path.join(args.kit, "empty.v")
    if not sources or not os.path.isfile(physical):
        print(f"ERROR: no RVT cell models or no empty.v in {args.kit}")
        return 1
    sources.append(physical)
    if args.clock_to_q <= 0:
        print("ERROR: the flop output delay must be positive")
        return 1
    os.makedirs(args.out_dir, exist_ok=True)

    replaced = set()
    if args.flop_models:
        try:
            with open(args.flop_models) as handle:
                models = handle.read()
        except OSError as error:
            print(f"ERROR: cannot read {args.flop_models}: {error.strerror}")
            return 1
        replaced = set(re.findall(r"^\s*module\s+(\w+_ASAP7_75t_R)\b", models, re.M))
        if not replaced:
            print(f"ERROR: no RVT cell in {args.flop_models}")
            return 1

    written = []
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        for flavour in FLAVOURS:
            counts = {"modules": 0, "timing": 0, "flops": 0, "replaced": 0}
            name = os.path.basename(source)
            name = name.replace("_RVT_", f"_{flavour}VT_") if "_RVT_" in name else name.replace(".v", f"_{flavour}.v")
            path = os.path.join(args.out_dir, name)
            with open(path, "w") as handle:
                handle.write(f"// Run-time copy of {source} written by scripts/scan_sim_cells.py\n")
                handle.write(patch(text, flavour, args.clock_to_q, counts, replaced))
            written.append(path)
            print(f"{name}: {counts['modules']} cells, {counts['flops']} flop outputs delayed "
                  f"{args.clock_to_q} ns, {counts['timing']} timing sections dropped"
                  + (f", {counts['replaced']} left to {args.flop_models}" if counts["replaced"] else ""))

    for flavour in FLAVOURS if replaced else ():
        name = os.path.basename(args.flop_models).replace(".v", f"_{flavour}.v")
        path = os.path.join(args.out_dir, name)
        with open(path, "w") as handle:
            handle.write(f"// Run-time copy of {args.flop_models} written by scripts/scan_sim_cells.py\n")
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", models))
        written.append(path)
        cells = sorted(cell.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") for cell in replaced)
        print(f"{name}: {len(cells)} cells ({', '.join(cells)})")

    with open(os.path.join(args.out_dir, "files.f"), "w") as handle:
        handle.write("".join(path + "\n" for path in written))
    print(f"{len(written)} model files in {args.out_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
