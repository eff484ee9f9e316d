#!/usr/bin/env python3
"""Hand-off abstract of vrf_top against the layout: pins against the DEF and the pin lists, cover against the GDS.

    scripts/handoff_abstract_check.py --lef LEF --pins PINS.csv --pin-order FLOW.pins --def DEF --gds GDS
        --layer-map KLAYOUT.lyt

Exit status 0 when every pin and shape is covered, 1 on a miss, 2 when an input cannot be read.
"""

import argparse
import csv
import fnmatch
import re
import sys
import time

try:
    import klayout.db as kdb
except ImportError as error:
    print(f"HANDOFF ABSTRACT CHECK ERROR: no KLayout Python module ({error})")
    sys.exit(2)

COVER_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLY_NETS = {"VDD": "POWER", "VSS": "GROUND"}
SHOWN = 10
BIT = re.compile(r"^(?P<base>.+?)\[(?P<index>\d+)\]$")


class Unreadable(Exception):
    pass


# LEF

def read_lef(path):
    """The one macro of an abstract: size, pins with direction, use and shapes, obstructions"""
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}}
    with open(path) as handle:
        lines = handle.read().splitlines()
    stack = []
    pin = None
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        where = f"{path}:{number}"
        if not stack:
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if words[0] == "UNITS":
                stack.append("UNITS")
                continue
            if words[0] == "MACRO" and len(words) == 2:
                if macro["name"]:
                    raise Unreadable(f"{where}: a second macro {words[1]}")
                macro["name"] = words[1]
                stack.append("MACRO")
                continue
            if words == ["END", "LIBRARY"]:
                continue
        elif stack[-1] == "UNITS":
            if words == ["END", "UNITS"]:
                stack.pop()
            continue
        elif stack[-1] == "MACRO":
            if words[0] in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                continue
            if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
                continue
            if words[0] == "PIN" and len(words) == 2:
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                stack.append("PIN " + words[1])
                continue
            if words == ["OBS"]:
                stack.append("OBS")
                layer = None
                continue
            if words == ["END", macro["name"]]:
                stack.pop()
                continue
        elif stack[-1].startswith("PIN "):
            if words[0] == "DIRECTION" and len(words) == 2:
                pin["direction"] = words[1]
                continue
            if words[0] == "USE" and len(words) == 2:
                pin["use"] = words[1]
                continue
            if words[0] in ("SHAPE",) or words[0].startswith("ANTENNA"):
                continue
            if words == ["PORT"]:
                stack.append("PORT")
                layer = None
                continue
            if words == ["END", stack[-1][4:]]:
                stack.pop()
                continue
        elif stack[-1] in ("PORT", "OBS"):
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                continue
            if words[0] == "RECT" and len(words) == 5 and layer:
                box = tuple(float(value) for value in words[1:])
                if stack[-1] == "PORT":
                    pin["shapes"].append((layer, box))
                else:
                    macro["obstructions"].setdefault(layer, []).append(box)
                continue
            if words == ["END"]:
                stack.pop()
                continue
        raise Unreadable(f"{where}: unparsed line {raw.strip()!r}")
    if stack or not macro["name"] or not macro["size"]:
        raise Unreadable(f"{path} holds no complete macro")
    return macro


# DEF

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def read_def_pins(path):
    """Die area and every pin's direction, use and shapes in um, from the DEF's PINS section"""
    units = None
    die = None
    pins = {}
    text = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = values
                elif line.startswith("PINS "):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            text.append(line)
        else:
            raise Unreadable(f"{path} has no complete PINS section")
    if not units or not die or len(die) != 4:
        raise Unreadable(f"{path} gives no units or no rectangular DIEAREA")
    for entry in " ".join(text).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"^-\s+(\S+)", entry)
        if not name:
            raise Unreadable(f"{path}: unparsed pin entry {entry[:80]!r}")
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        pin = {"direction": direction.group(1) if direction else None, "use": use.group(1) if use else "SIGNAL",
               "shapes": []}
        for port in re.split(r"\+ PORT", entry)[1:] if "+ PORT" in entry else [entry]:
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            layers = re.findall(r"\+ LAYER (\S+)(?: [^(]*)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not layers:
                continue
            if not placed or placed.group(3) not in ORIENTATIONS:
                raise Unreadable(f"{path}: pin {name.group(1)} has shapes but no placement")
            origin_x, origin_y = int(placed.group(1)), int(placed.group(2))
            turn = ORIENTATIONS[placed.group(3)]
            for layer, *corners in layers:
                x0, y0 = turn(int(corners[0]), int(corners[1]))
                x1, y1 = turn(int(corners[2]), int(corners[3]))
                box = tuple(value / units for value in (origin_x + min(x0, x1), origin_y + min(y0, y1),
                                                        origin_x + max(x0, x1), origin_y + max(y0, y1)))
                pin["shapes"].append((layer, box))
        pins[name.group(1)] = pin
    return [value / units for value in die], pins


# Pin lists

def read_pin_order(path):
    """[(edge, layer, patterns)] from the flow's pin-order file"""
    lines = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if len(words) < 4 or words[0] not in ("north", "south", "east", "west"):
                raise Unreadable(f"{path}:{number}: unparsed line {line!r}")
            lines.append((words[0], words[1], words[3:]))
    return lines


def read_pin_list(path):
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    reader = csv.DictReader(rows)
    wanted = {"side", "order", "pin", "direction", "layer", "position", "x_low", "y_low", "x_high", "y_high"}
    if not reader.fieldnames or set(reader.fieldnames) != wanted:
        raise Unreadable(f"{path} has columns {reader.fieldnames}, not {sorted(wanted)}")
    pins = {}
    for row in reader:
        try:
            box = tuple(float(row[key]) for key in ("x_low", "y_low", "x_high", "y_high"))
        except ValueError:
            raise Unreadable(f"{path}: pin {row['pin']} has a position that is not a number")
        if row["pin"] in pins:
            raise Unreadable(f"{path}: pin {row['pin']} is listed twice")
        pins[row["pin"]] = {"side": row["side"], "layer": row["layer"], "box": box,
                            "direction": row["direction"]}
    if not pins:
        raise Unreadable(f"{path} lists no pins")
    return pins


def base_name(pin):
    bit = BIT.match(pin)
    return bit.group("base") if bit else pin


def side_of(box, die):
    if abs(box[0] - die[0]) < 1e-6:
        return "west"
    if abs(box[2] - die[2]) < 1e-6:
        return "east"
    if abs(box[1] - die[1]) < 1e-6:
        return "south"
    if abs(box[3] - die[3]) < 1e-6:
        return "north"
    return "inside"


def same_box(first, second):
    return all(abs(a - b) < 0.0005 for a, b in zip(first, second))


def box_text(box):
    return "(" + " ".join(f"{value:g}" for value in box) + ")"


# Layout

def read_layer_map(path):
    """{layer name: [(number, datatype)]} from the klayout technology's layer_map"""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name, number, datatype in re.findall(r"'([A-Za-z0-9_]+)(?:\.PIN)? : (\d+)/(\d+)'", text):
        found.setdefault(name, []).append((int(number), int(datatype)))
    missing = [layer for layer in COVER_LAYERS + SUPPLY_LAYERS if layer not in found]
    if missing:
        raise Unreadable(f"{path} maps no GDS layer for {', '.join(missing)}")
    return found


def uncovered(layout, top, layer_numbers, boxes, store):
    """Shapes on the layer outside the given boxes: (count, first few boxes in um, shape count)"""
    indexes = [index for number, datatype in layer_numbers
               for index in [layout.find_layer(number, datatype)] if index is not None]
    if not indexes:
        return 0, [], 0
    cover = kdb.Region([kdb.DBox(*box).to_itype(layout.dbu) for box in boxes])
    cover.merge()
    extent = kdb.Box()
    for index in indexes:
        extent += top.bbox(index)
    if extent.empty():
        return 0, [], 0
    # A layer whose extent lies inside one covering box needs no boolean.
    for polygon in cover.each():
        box = polygon.bbox()
        if polygon.is_box() and box.contains(extent.p1) and box.contains(extent.p2):
            return 0, [], -1
    shapes = kdb.Region(kdb.RecursiveShapeIterator(layout, top, indexes), store)
    outside = shapes - cover
    outside_boxes = [polygon.bbox().to_dtype(layout.dbu) for polygon in outside.each()]
    return len(outside_boxes), outside_boxes[:3], shapes.count()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True, help="hand-off pin list")
    parser.add_argument("--pin-order", required=True, help="the flow's pin-order file")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True, help="klayout technology file of the build")
    parser.add_argument("--macro", default="vrf_top")
    args = parser.parse_args()

    misses = []

    def miss(text):
        misses.append(text)

    started = time.monotonic()
    try:
        lef = read_lef(args.lef)
        die, def_pins = read_def_pins(args.def_path)
        pin_order = read_pin_order(args.pin_order)
        pin_list = read_pin_list(args.pins)
        layer_map = read_layer_map(args.layer_map)
        layout = kdb.Layout()
        layout.read(args.gds)
        tops = [cell for cell in layout.top_cells() if cell.name == args.macro]
        if len(tops) != 1:
            raise Unreadable(f"{args.gds} has no top cell {args.macro}")
        top = tops[0]
    except (OSError, Unreadable, RuntimeError) as error:
        print(f"HANDOFF ABSTRACT CHECK ERROR: {error}")
        return 2
    print(f"read {args.lef}: {len(lef['pins'])} pins, obstructions on {' '.join(lef['obstructions'])}")
    print(f"read {args.def_path}: die {die[2] - die[0]:g} x {die[3] - die[1]:g} um, {len(def_pins)} pins")
    print(f"read {args.pins}: {len(pin_list)} pins; {args.pin_order}: {len(pin_order)} lines; "
          f"{args.gds}: {len(layout.top_cells())} top cells ({time.monotonic() - started:.1f} s)")

    # Outline
    if lef["name"] != args.macro:
        miss(f"the abstract is of {lef['name']}, not {args.macro}")
    if die[:2] != [0, 0] or not same_box((0, 0) + lef["size"], die):
        miss(f"the abstract's size {lef['size'][0]:g} x {lef['size'][1]:g} um is not the die {box_text(die)}")

    # Signal pins
    lef_signals = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    def_signals = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(def_signals - lef_signals):
        miss(f"pin {name} of the layout is not in the abstract")
    for name in sorted(lef_signals - def_signals):
        miss(f"pin {name} of the abstract is not in the layout")
    for name in sorted(set(pin_list) ^ lef_signals):
        miss(f"pin {name} is {'in' if name in pin_list else 'not in'} the pin list but "
             f"{'not in' if name in pin_list else 'in'} the abstract")

    intent = {}
    for edge, layer, patterns in pin_order:
        for pattern in patterns:
            matched = {name for name in lef_signals if fnmatch.fnmatchcase(base_name(name), pattern)}
            if not matched:
                miss(f"pin-order pattern {pattern} ({edge} {layer}) matches no pin of the abstract")
            for name in matched:
                intent[name] = (edge, layer)

    checked = 0
    for name in sorted(lef_signals & def_signals, key=lambda pin: (base_name(pin), pin)):
        shapes = lef["pins"][name]["shapes"]
        layout_shapes = def_pins[name]["shapes"]
        if len(shapes) != 1 or len(layout_shapes) != 1:
            miss(f"pin {name} has {len(shapes)} shapes in the abstract and {len(layout_shapes)} in the layout")
            continue
        layer, box = shapes[0]
        layout_layer, layout_box = layout_shapes[0]
        checked += 1
        if layer != layout_layer or not same_box(box, layout_box):
            miss(f"pin {name}: abstract {layer} {box_text(box)}, layout {layout_layer} {box_text(layout_box)}")
        if lef["pins"][name]["direction"] != def_pins[name]["direction"]:
            miss(f"pin {name}: direction {lef['pins'][name]['direction']} in the abstract, "
                 f"{def_pins[name]['direction']} in the layout")
        side = side_of(box, [0, 0, *lef["size"]])
        listed = pin_list.get(name)
        if listed and (listed["side"] != side or listed["layer"] != layer or not same_box(listed["box"], box)):
            miss(f"pin {name}: abstract {side} {layer} {box_text(box)}, pin list {listed['side']} "
                 f"{listed['layer']} {box_text(listed['box'])}")
        if name not in intent:
            miss(f"pin {name} is in no line of the pin-order file")
        elif intent[name] != (side, layer):
            miss(f"pin {name}: abstract {side} {layer}, pin-order file {intent[name][0]} {intent[name][1]}")

    # Supply pins
    supply_boxes = {layer: [] for layer in SUPPLY_LAYERS}
    for net, use in SUPPLY_NETS.items():
        pin = lef["pins"].get(net)
        if not pin or pin["use"] != use:
            miss(f"no supply pin {net} of use {use} in the abstract")
            continue
        for layer, box in pin["shapes"]:
            if layer not in SUPPLY_LAYERS:
                miss(f"supply pin {net} has a shape on {layer}")
            else:
                supply_boxes[layer].append(box)
        own = [box for layer, box in pin["shapes"]]
        for layer, box in def_pins.get(net, {"shapes": []})["shapes"]:
            if not any(box[0] >= other[0] - 0.0005 and box[1] >= other[1] - 0.0005 and
                       box[2] <= other[2] + 0.0005 and box[3] <= other[3] + 0.0005 for other in own):
                miss(f"supply pin {net}: the layout's {layer} shape {box_text(box)} is not a shape of the abstract's pin")

    # Obstructions
    for layer in sorted(set(lef["obstructions"]) - set(COVER_LAYERS)):
        miss(f"obstruction on {layer}, which the abstract must leave to "
             f"{'the supply pins' if layer in SUPPLY_LAYERS else 'nothing'}")

    # Every shape of the layout, the partitions' and cells' too, under the cover or a supply pin
    store = kdb.DeepShapeStore()
    coverage = []
    for layer in COVER_LAYERS + SUPPLY_LAYERS:
        boxes = lef["obstructions"].get(layer, []) if layer in COVER_LAYERS else supply_boxes[layer]
        layer_started = time.monotonic()
        count, examples, shapes = uncovered(layout, top, layer_map[layer], boxes, store)
        cover = "obstruction" if layer in COVER_LAYERS else "supply pin"
        state = "inside one cover box" if shapes < 0 else f"{shapes} shapes"
        coverage.append(f"  {layer}: {len(boxes)} {cover} boxes, layout {state}, {count} outside "
                        f"({time.monotonic() - layer_started:.1f} s)")
        if count:
            miss(f"{count} shapes on {layer} outside the abstract's {cover}s, first at "
                 f"{', '.join(box_text((box.left, box.bottom, box.right, box.top)) for box in examples)}")

    print(f"compared {checked} signal pins with the layout, the pin list and the pin-order file")
    print("layout shapes against the abstract:")
    print("\n".join(coverage))
    for text in misses[:SHOWN]:
        print(f"MISS {text}")
    if len(misses) > SHOWN:
        print(f"... and {len(misses) - SHOWN} more misses")
    if misses:
        print(f"HANDOFF ABSTRACT CHECK FAIL: {len(misses)} misses")
        return 1
    print("HANDOFF ABSTRACT CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
