#!/usr/bin/env python3
"""Four-state reset simulation of vrf_top in Icarus Verilog.

    scripts/four_state.py [NETLIST ...] [--rtl] [--cycles N] [--timeout S] [--out DIR]
"""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tb/four_state/vrf_four_state_tb.sv"
SRAM_MODEL = "rtl/models/fakeram7_64x256.sv"
OUTPUTS = {"op_ready": 1, "texture_ready": 1, "operand_valid": 1, "operand_group": 4,
           "operand_destination": 5, "ring_out": 1, "scan_out": 16}
RVT_SUFFIX = re.compile(r"_ASAP7_75t_R\b")


def fail(message, code=2):
    print(f"FOUR STATE ERROR: {message}")
    sys.exit(code)


# Cell models for every threshold
# The kit ships RVT models only. The LVT and SLVT cells have the same function, so run-time copies
# are made with the suffix renamed. Their UDPs are guarded by `ifdef, so the copies share one set.
def cell_models(out):
    cell_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    kit = sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*_RVT_*.v")))
    empty = os.path.join(cell_dir, "empty.v")
    if not kit or not os.path.isfile(empty):
        fail(f"no ASAP7 cell models under {cell_dir}")
    kit.append(empty)
    os.makedirs(os.path.join(out, "cells"), exist_ok=True)
    models = list(kit)
    for threshold in ("L", "SL"):
        for path in kit:
            with open(path) as file:
                text = RVT_SUFFIX.sub(f"_ASAP7_75t_{threshold}", file.read())
            copy = os.path.join(out, "cells", os.path.basename(path).replace("RVT", f"{threshold}VT").replace(
                "empty", f"empty_{threshold}"))
            with open(copy, "w") as file:
                file.write(text)
            models.append(copy)
    return models


def rtl_files():
    with open(os.path.join(ROOT, "designs", "vrf_top.json")) as file:
        return [os.path.join(ROOT, path) for path in json.load(file)["files"]]


def main():
    parser = argparse.ArgumentParser(description="All-X start, reset, and no unknown control output of vrf_top")
    parser.add_argument("netlists", nargs="*", help="gate-level netlists (default $TOP_NETLIST and $QUADRANT_NETLIST, "
                        "else build/vrf_top/final.v and build/vrf_quadrant/final.v)")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL of designs/vrf_top.json instead")
    parser.add_argument("--cycles", type=int, default=48, help="core cycles checked after the release")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for compilation and for the run")
    parser.add_argument("--out", default="build/four_state/run", help="work folder")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} is not on PATH")
    out = os.path.join(ROOT, args.out) if not os.path.isabs(args.out) else args.out
    os.makedirs(out, exist_ok=True)

    if args.rtl:
        design = rtl_files()
        print("simulating the RTL of designs/vrf_top.json")
    else:
        design = args.netlists or [os.environ.get("TOP_NETLIST", "build/vrf_top/final.v"),
                                   os.environ.get("QUADRANT_NETLIST", "build/vrf_quadrant/final.v")]
        design = [os.path.join(ROOT, path) if not os.path.isabs(path) else path for path in design]
        print("simulating the netlists " + ", ".join(design))
    missing = [path for path in design if not os.path.isfile(path)]
    if missing:
        fail(f"missing {', '.join(missing)}")

    # Compile
    sources = [os.path.join(ROOT, BENCH)] + design + [os.path.join(ROOT, SRAM_MODEL)] + cell_models(out)
    binary = os.path.join(out, "four_state.vvp")
    # Icarus ignores the concurrent assertions of the RTL, which the bench does not need
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "vrf_four_state_tb", "-o", binary] + sources
    with open(os.path.join(out, "compile.cmd"), "w") as file:
        file.write(" ".join(command) + "\n")
    started = time.monotonic()
    try:
        compiled = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"iverilog took more than {args.timeout} s")
    with open(os.path.join(out, "compile.log"), "w") as file:
        file.write(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0 or not os.path.isfile(binary):
        lines = (compiled.stdout + compiled.stderr).splitlines()
        errors = [line for line in lines if "error" in line.lower()] or lines[-5:]
        fail(f"iverilog exited with {compiled.returncode}: " + " | ".join(errors[:5]))
    # A port of the wrong width would be padded or cut in silence
    ports = [line for line in (compiled.stdout + compiled.stderr).splitlines()
             if "warning" in line.lower() and re.search(r"\bport\b|implicit", line, re.I)]
    if ports:
        fail("iverilog warns about ports: " + " | ".join(ports[:5]))
    print(f"compiled {len(sources)} files into {binary} in {time.monotonic() - started:.0f} s")

    # Run
    started = time.monotonic()
    try:
        ran = subprocess.run(["vvp", "-n", binary, f"+cycles={args.cycles}"], cwd=ROOT, capture_output=True,
                             text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"vvp took more than {args.timeout} s")
    log = ran.stdout + ran.stderr
    with open(os.path.join(out, "run.log"), "w") as file:
        file.write(log)
    if ran.returncode != 0:
        fail(f"vvp exited with {ran.returncode}: " + " | ".join(log.splitlines()[-5:]))
    print(f"simulated in {time.monotonic() - started:.0f} s, log {out}/run.log")

    # Judgement
    values = {}
    for line in log.splitlines():
        if line.startswith(("RESET ", "CHECKED ")):
            print(line)
        match = re.match(r"^OUTPUT (\w+) (\S+)$", line)
        if match:
            values[match.group(1)] = match.group(2)
    unknown_lines = [line for line in log.splitlines() if line.startswith("UNKNOWN ")]
    if "CHECKED " not in log:
        fail("the testbench did not finish its check")
    bad = 0
    for name, width in OUTPUTS.items():
        value = values.get(name)
        if value is None or len(value) != width:
            fail(f"no {width}-bit value of {name} in {out}/run.log")
        known = re.fullmatch(r"[01]+", value) is not None
        bad += not known
        print(f"  {'ok  ' if known else 'X/Z '} {name} = {value}")
    for line in unknown_lines:
        print(f"  {line}")
    if bad or unknown_lines:
        print(f"FOUR STATE FAIL: {max(bad, len(unknown_lines))} outputs were X or Z after the release")
        sys.exit(1)
    print("FOUR STATE PASS: every control output is 0 or 1 after reset")


main()
