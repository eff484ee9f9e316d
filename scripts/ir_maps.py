#!/usr/bin/env python3
"""Maps of the static IR drop from a signoff run, and the worst drop per rail against the level's limit.

    scripts/ir_maps.py LEVEL [WORKLOAD] [--run DIR] [--out DIR]
"""

import argparse
import csv
import json
import math
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RAILS = ("VDD", "VSS")
BUDGET_SCALE = 1.25
SUPPLY = re.compile(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$", re.M)
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", re.M)
MAP_WIDTH = 480
BINS = 120


class Unreadable(Exception):
    pass


# Inputs

def level_limit(level):
    path = os.path.join(ROOT, "signoff", f"{level}.limits.toml")
    try:
        with open(path, "rb") as file:
            limit = tomllib.load(file)["limits"]["ir_drop_pct"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"no ir_drop_pct in {path} ({error})")
    return float(limit), path


def supply_volts(log_path):
    try:
        with open(log_path) as file:
            found = SUPPLY.findall(file.read())
    except OSError:
        raise Unreadable(f"no solver log {log_path}")
    try:
        values = {float(value) for value in found}
    except ValueError:
        raise Unreadable(f"{log_path} gives a supply voltage that is not a number: {found}")
    if len(values) != 1:
        raise Unreadable(f"{log_path} gives {len(values)} supply voltages: {sorted(values)}")
    return values.pop()


def read_voltages(path):
    x, y, volts, names = [], [], [], []
    try:
        with open(path, newline="") as file:
            reader = csv.DictReader(file)
            missing = {"Instance", "X location", "Y location", "Voltage"} - set(reader.fieldnames or [])
            if missing:
                raise Unreadable(f"{path} has no column {', '.join(sorted(missing))}")
            for row in reader:
                try:
                    values = [float(row[key]) for key in ("X location", "Y location", "Voltage")]
                except (TypeError, ValueError):
                    values = [math.nan]
                if not all(math.isfinite(value) for value in values):
                    raise Unreadable(f"{path} line {reader.line_num} is not a number: {row}")
                x.append(values[0])
                y.append(values[1])
                volts.append(values[2])
                names.append(row["Instance"].replace("\\", ""))
    except OSError:
        raise Unreadable(f"no voltage file {path}")
    if not volts:
        raise Unreadable(f"{path} has no rows")
    return numpy.array(x), numpy.array(y), numpy.array(volts), names


def read_currents(path):
    count = 0
    worst = 0.0
    extent = [float("inf"), float("inf"), float("-inf"), float("-inf")]
    try:
        with open(path, newline="") as file:
            reader = csv.reader(file)
            header = next(reader, None)
            if not header or header[-1].strip() != "Current" or len(header) != 7:
                raise Unreadable(f"{path} does not start with the solver's segment header")
            for row in reader:
                try:
                    x0, y0, x1, y1, amps = (float(row[i]) for i in (1, 2, 4, 5, 6))
                except (IndexError, ValueError):
                    raise Unreadable(f"{path} line {reader.line_num} is not a segment: {row}")
                count += 1
                worst = max(worst, abs(amps))
                extent = [min(extent[0], x0, x1), min(extent[1], y0, y1), max(extent[2], x0, x1), max(extent[3], y0, y1)]
    except OSError:
        raise Unreadable(f"no current file {path}")
    if count == 0:
        raise Unreadable(f"{path} has no segments")
    return count, worst, extent


def die_area(run):
    path = os.path.join(run, "layout", "final.def")
    try:
        with open(path) as file:
            text = file.read(1 << 20)
    except OSError:
        return None, path
    box, units = DIE.search(text), UNITS.search(text)
    if not box or not units:
        return None, path
    scale = float(units.group(1))
    return [int(value) / scale for value in box.groups()], path


# Picture

def colour(fraction):
    stops = numpy.array([[48, 18, 59], [40, 120, 240], [40, 200, 120], [240, 200, 40], [200, 30, 20]], float)
    position = numpy.clip(fraction, 0, 1) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    return ((1 - weight) * stops[low] + weight * stops[low + 1]).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def draw(path, die, x, y, drop, scale_top):
    # Each bin shows the worst pin drop inside it. Bins without pins (macros, channels) stay grey.
    width_um, height_um = die[2] - die[0], die[3] - die[1]
    bin_um = max(width_um, height_um) / BINS
    columns, rows = max(1, int(numpy.ceil(width_um / bin_um))), max(1, int(numpy.ceil(height_um / bin_um)))
    column = numpy.clip(((x - die[0]) / bin_um).astype(int), 0, columns - 1)
    row = numpy.clip(((y - die[1]) / bin_um).astype(int), 0, rows - 1)
    worst = numpy.full((rows, columns), -1.0)
    numpy.maximum.at(worst, (row, column), drop)

    image = colour(worst / scale_top if scale_top > 0 else numpy.zeros_like(worst))
    image[worst < 0] = (90, 90, 90)
    image = image[::-1]
    zoom = max(1, MAP_WIDTH // columns)
    image = image.repeat(zoom, axis=0).repeat(zoom, axis=1)

    # Colour bar from zero to the worst drop, under the map
    bar = colour(numpy.linspace(0, 1, image.shape[1]))[None, :, :].repeat(max(6, zoom * 2), axis=0)
    gap = numpy.full((2, image.shape[1], 3), 255, numpy.uint8)
    write_png(path, numpy.concatenate([image, gap, bar]))


# Judgement

def main():
    parser = argparse.ArgumentParser(description="IR drop maps and worst drop per rail from a signoff run")
    parser.add_argument("level", choices=["vrf_quadrant", "vrf_top"])
    parser.add_argument("workload", nargs="?", default="func", help="the run's variant (default func)")
    parser.add_argument("--run", help="signoff output folder (default build/signoff/LEVEL-WORKLOAD)")
    parser.add_argument("--out", default="build/ir_maps/maps", help="folder for the PNG maps")
    args = parser.parse_args()

    name = f"{args.level}-{args.workload}"
    run = args.run or os.path.join("build", "signoff", name)
    run = run if os.path.isabs(run) else os.path.join(ROOT, run)
    out = args.out if os.path.isabs(args.out) else os.path.join(ROOT, args.out)
    print(f"reading {name} from {run}")

    try:
        limit, limit_path = level_limit(args.level)
        print(f"limit {limit}% of the supply at the simulated power ({limit_path}), "
              f"{BUDGET_SCALE * limit:.2f}% at {BUDGET_SCALE}x power")

        rails = {}
        for rail in RAILS:
            stem = os.path.join(run, "ir", rail)
            volts = supply_volts(stem + ".log")
            x, y, voltage, names = read_voltages(stem + ".voltage.csv")
            segments, worst_current, extent = read_currents(stem + ".current.csv")
            rails[rail] = {"supply": volts, "x": x, "y": y, "voltage": voltage, "names": names,
                           "segments": segments, "current": worst_current, "extent": extent}
            print(f"  {rail}: {len(voltage)} pins from {stem}.voltage.csv, {segments} segments from "
                  f"{stem}.current.csv (largest {1e3 * worst_current:.3g} mA), solver net voltage {volts:g} V "
                  f"from {stem}.log")

        supply = rails["VDD"]["supply"]
        if not 0 < supply < 2 or rails["VSS"]["supply"] != 0:
            raise Unreadable(f"the solver logs give VDD {supply} V and VSS {rails['VSS']['supply']} V")
        print(f"supply {supply:g} V, the voltage that signoff gave the solver for VDD (ir/VDD.log)")

        die, die_path = die_area(run)
        if die:
            print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um from {die_path}")
        else:
            extent = [min(rails[r]["extent"][i] for r in RAILS) if i < 2 else max(rails[r]["extent"][i] for r in RAILS)
                      for i in range(4)]
            die = extent
            print(f"no DIEAREA read from {die_path}: the map spans the grid, {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    except Unreadable as error:
        print(f"IR MAPS ERROR: {error}")
        sys.exit(2)

    # Worst drop per rail
    os.makedirs(out, exist_ok=True)
    drops = {"VDD": supply - rails["VDD"]["voltage"], "VSS": rails["VSS"]["voltage"]}
    misses = []
    for rail in RAILS:
        data, drop = rails[rail], drops[rail]
        worst = int(numpy.argmax(drop))
        share = 100 * drop[worst] / supply
        ok = share <= limit
        if not ok:
            misses.append(rail)
        png = os.path.join(out, f"{name}.{rail}.png")
        draw(png, die, data["x"], data["y"], drop, drop[worst])
        print(f"  {'ok  ' if ok else 'MISS'} {rail} worst drop {1e3 * drop[worst]:.3f} mV = {share:.3f}% of {supply:g} V "
              f"(limit {limit}%), {BUDGET_SCALE * share:.3f}% at {BUDGET_SCALE}x power "
              f"(budget {BUDGET_SCALE * limit:.2f}%), at {data['names'][worst]} "
              f"({data['x'][worst]:.2f}, {data['y'][worst]:.2f}); map {png}, colour bar 0 to {1e3 * drop[worst]:.3f} mV")

    report = os.path.join(run, "report.json")
    try:
        with open(report) as file:
            figures = json.load(file)["checks"]["ir"]["figures"]
        print(f"signoff's own ir figures in {report}: {figures or 'none'}")
    except (OSError, KeyError, TypeError, ValueError):
        print(f"no ir figures in {report}")

    if misses:
        print(f"IR MAPS FAIL: {' and '.join(misses)} over {limit}% in {name}")
        sys.exit(1)
    print(f"IR MAPS PASS: both rails within {limit}% in {name}")


main()
