#!/usr/bin/env python3
"""Hand-off constraints of vrf_top from the tool's own write_sdc, with the layout's clock arrivals folded in.

    scripts/handoff_sdc.py RAW.sdc RAW.derived OUT.sdc --mode MODE

Exit status 0 when OUT.sdc is written, 2 when an input cannot be read or holds a line this script
does not know (OUT.sdc is then removed).
"""

import argparse
import os
import re
import sys

PORT_COMMANDS = ("set_input_delay", "set_output_delay", "set_load", "set_driving_cell", "set_case_analysis")
SINGLE_PORT = re.compile(r"^(?P<head>.*?)\s*\[get_ports \{(?P<port>[^{}]+)\}\]$")
PORT_LIST = re.compile(r"\[list((?:\s*\[get_ports \{[^{}]+\}\])+)\s*\]")
LIST_ITEM = re.compile(r"\[get_ports \{([^{}]+)\}\]")
REFERENCE = re.compile(r"\s*-reference_pin \[get_pins \{(?P<pin>[^{}]+)\}\]")
CLOCK = re.compile(r"-clock \[get_clocks \{(?P<clock>[^{}]+)\}\]")
BIT = re.compile(r"^(?P<base>.+)\[(?P<index>\d+)\]$")
LINE_WIDTH = 100


class Unreadable(Exception):
    pass


def commands(text):
    """Whole commands of a write_sdc file, continuation lines joined; banners and comments dropped"""
    joined = []
    current = ""
    for line in text.splitlines():
        stripped = line.strip()
        if not current and (not stripped or stripped.startswith("#")):
            continue
        if stripped.endswith("\\"):
            current += stripped[:-1] + " "
            continue
        joined.append(current + stripped)
        current = ""
    if current:
        raise Unreadable(f"the file ends inside a continued command: {current[:80]}")
    return joined


def read_derived(path):
    references = {}
    ports = {}
    corner = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields[:1] == ["corner"] and len(fields) == 2:
                corner = fields[1]
            elif fields[:1] == ["reference"] and len(fields) == 5:
                references[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
            elif fields[:1] == ["port"] and len(fields) == 3:
                ports[fields[1]] = fields[2]
            else:
                raise Unreadable(f"{path}:{number}: unknown line {line.strip()!r}")
    if corner is None or not ports:
        raise Unreadable(f"{path} names no corner or no ports")
    return corner, references, ports


def resolve(command, references):
    """A port delay with a reference pin, as delays from the clock edge: one command per side"""
    reference = REFERENCE.search(command)
    if not reference:
        return [command]
    clock = CLOCK.search(command)
    if not clock:
        raise Unreadable(f"reference pin without a clock: {command[:120]}")
    key = (clock.group("clock"), reference.group("pin"))
    if key not in references:
        raise Unreadable(f"no arrival of {key[0]} at {key[1]} in the derived table")
    early, late = references[key]
    words = command.split()
    if "-clock_fall" in words:
        raise Unreadable(f"a falling reference edge is not handled: {command[:120]}")
    try:
        value = float(words[1])
    except (IndexError, ValueError):
        raise Unreadable(f"no delay value in {command[:120]}")
    options = REFERENCE.sub("", command).split(None, 2)[2]
    sides = [side for side in ("-min", "-max") if side in words] or ["-min", "-max"]
    resolved = []
    for side in sides:
        # OpenSTA takes the reference's late arrival for -max and its early one for -min, on both
        # sides: an input launches there and an output is captured there.
        offset = late if side == "-max" else early
        shifted = value + offset if words[0] == "set_input_delay" else value - offset
        added = "" if side in words else f" {side}"
        resolved.append(f"{words[0]} {shifted:.4f}{added} {options}")
    return resolved


def port_order(name):
    bit = BIT.match(name)
    return (bit.group("base"), int(bit.group("index"))) if bit else (name, -1)


def port_patterns(names, ports):
    """Port names, whole buses written as BUS[*]"""
    buses = {}
    for port in ports:
        bit = BIT.match(port)
        if bit:
            buses.setdefault(bit.group("base"), set()).add(port)
    chosen = set(names)
    patterns = []
    done = set()
    for name in sorted(chosen, key=port_order):
        if name not in ports:
            raise Unreadable(f"the constraints name port {name}, which the layout does not have")
        bit = BIT.match(name)
        if bit and bit.group("base") in buses and buses[bit.group("base")] <= chosen:
            if bit.group("base") not in done:
                patterns.append(f"{bit.group('base')}[*]")
                done.add(bit.group("base"))
            continue
        patterns.append(name)
    return patterns


def get_ports(names, ports, indent):
    patterns = port_patterns(names, ports)
    lines = []
    current = ""
    for pattern in patterns:
        if current and len(indent) + len(current) + len(pattern) + 1 > LINE_WIDTH:
            lines.append(current)
            current = pattern
        else:
            current = f"{current} {pattern}" if current else pattern
    lines.append(current)
    return "[get_ports {" + f" \\\n{indent}".join(lines) + "}]"


def rewrite(raw_commands, references, ports):
    groups = {}
    order = []
    for command in raw_commands:
        name = command.split(maxsplit=1)[0]
        if name in ("set_input_delay", "set_output_delay"):
            pieces = resolve(command, references)
        else:
            pieces = [command]
        for piece in pieces:
            single = SINGLE_PORT.match(piece)
            if name in PORT_COMMANDS and single and "[list" not in piece:
                key = single.group("head")
                if key not in groups:
                    groups[key] = []
                    order.append(key)
                groups[key].append(single.group("port"))
                continue
            if name in PORT_COMMANDS:
                raise Unreadable(f"unknown form of {name}: {piece[:120]}")
            if "-reference_pin" in piece:
                raise Unreadable(f"reference pin outside a port delay: {piece[:120]}")
            order.append(("line", compact_lists(piece, ports)))

    lines = []
    for key in order:
        if isinstance(key, tuple):
            lines.append(key[1])
        else:
            lines.append(f"{key} {get_ports(groups[key], ports, '    ')}")
    return lines


def compact_lists(command, ports):
    def replace(match):
        names = LIST_ITEM.findall(match.group(1))
        return get_ports(names, ports, "    ")
    command = PORT_LIST.sub(replace, command)
    # Multi-option exceptions read better one option a line, as write_sdc gives them
    return re.sub(r" (-from|-to|-through) ", r" \\\n    \1 ", command)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("raw")
    parser.add_argument("derived")
    parser.add_argument("out")
    parser.add_argument("--mode", required=True)
    args = parser.parse_args()

    try:
        with open(args.raw) as handle:
            raw = commands(handle.read())
        corner, references, ports = read_derived(args.derived)
        lines = rewrite(raw, references, ports)
    except (OSError, Unreadable) as error:
        print(f"HANDOFF SDC ERROR: {error}")
        if os.path.exists(args.out):
            os.remove(args.out)
        return 2

    label = {"slow": "SS", "typical": "TT", "fast": "FF"}.get(corner, corner)
    header = [
        f"# vrf_top {args.mode} constraints at {label}, from write_sdc on the routed top by "
        "flow/scripts/handoff_views.tcl and scripts/handoff_sdc.py",
        "# Port delays count from the clock edge at the clock port. The layout's clock arrival at the",
        f"# register that the budgets name ({label}, routed parasitics) is folded into each value.",
        "",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(header + lines) + "\n")
    print(f"wrote {args.out}: {len(lines)} commands from {len(raw)}, {len(references)} reference pins folded in")
    return 0


if __name__ == "__main__":
    sys.exit(main())
