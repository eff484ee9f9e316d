#!/usr/bin/env python3
"""Where the hold buffers of a routed level sit, counted from its final netlist.

Each hold buffer (an instance named hold and a number, or the project's hold_pin_, hold_port_
or hold_grt_ and a number) is followed forward through buffers to the pins that its chain feeds,
and back through buffers to the pin or port that drives the chain. The chain is then counted
under the kind of endpoint it serves (SRAM input, register scan input, register data input,
output port, other) and the kind of source (input port, register, SRAM, clock gate, logic).
The report gives buffer counts and area per class, and the ten ports or pins that take the
most buffers.

Usage: hold_census.py NETLIST [LEF ...]
  LEF files give the cell areas; without them the report counts cells only.
The script fails when the netlist has no hold buffer or a line it cannot read.
"""

import collections
import re
import sys

INST = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)$")
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    """Instances of the first module: name -> (master, {pin: net})."""
    insts = {}
    ports = {}
    text = open(path).read()
    module = text.split("endmodule")[0]
    # Port directions
    for kind in ("input", "output"):
        for match in re.finditer(rf"^\s*{kind}\s+(?:\[[^\]]+\]\s*)?([^;]+);", module, re.M):
            for name in match.group(1).split(","):
                ports[name.strip()] = kind
    # Instances: statements that end in ');'
    for statement in module.split(";"):
        statement = " ".join(statement.split())
        match = INST.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "module", "assign"):
            continue
        master, name, body = match.groups()
        if "." not in body:
            continue
        pins = {}
        for pin, net in PIN.findall(body):
            pins[pin] = net.strip()
        # Bus connections {a, b} appear for SRAMs: expand them in order
        for pin, bus in re.findall(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)", body):
            nets = [n.strip() for n in bus.split(",")]
            for k, net in enumerate(nets):
                pins[f"{pin}[{len(nets) - 1 - k}]"] = net
        insts[name] = (master, pins)
    return insts, ports


OUTPUTS = {"Y", "QN", "Q", "GCLK", "rd_out", "CON", "SN"}


def is_output(master, pin):
    if master.startswith("fakeram"):
        return pin.startswith("rd_out")
    return pin in OUTPUTS


def is_buffer(master):
    return master.startswith(("BUF", "HB")) and "_ASAP7" in master


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    insts, ports = read_netlist(sys.argv[1])
    areas = {}
    for lef in sys.argv[2:]:
        macro = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                areas[macro] = float(words[1]) * float(words[3])
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in insts.items():
        for pin, net in pins.items():
            if not net:
                continue
            if is_output(master, pin):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    holds = [name for name, (master, _) in insts.items() if re.match(r"\\?hold(\d+|_(pin|port|grt)_\d+)$", name)]
    if not holds:
        sys.exit("hold_census: no hold buffer (hold*) in the netlist")

    def source_of(name):
        seen = 0
        while seen < 200:
            master, pins = insts[name]
            net = pins.get("A")
            if net in ports or net not in driver:
                return ("input port", re.sub(r"\[\d+\]$", "", net or "?"))
            up, pin = driver[net]
            up_master = insts[up][0]
            if not is_buffer(up_master):
                if up_master.startswith("fakeram"):
                    return ("SRAM", "rd_out")
                if up_master.startswith(("SDF", "DFF")):
                    return ("register", up_master.split("_")[0])
                if up_master.startswith("ICG"):
                    return ("clock gate", up_master)
                return ("logic", up_master.split("_")[0])
            name = up
            seen += 1
        sys.exit(f"hold_census: buffer chain over 200 deep at {name}")

    def sinks_of(name):
        found = []
        stack = [name]
        while stack:
            inst = stack.pop()
            net = insts[inst][1].get("Y")
            if net in ports:
                found.append(("output port", re.sub(r"\[\d+\]$", "", net)))
            for load, pin in loads.get(net, []):
                master = insts[load][0]
                if is_buffer(master):
                    stack.append(load)
                elif master.startswith("fakeram"):
                    found.append(("SRAM input", re.sub(r"\[\d+\]$", "", pin)))
                elif master.startswith(("SDF", "DFF")):
                    found.append(("register " + ("scan input" if pin == "SI" else "data input" if pin == "D" else pin), master.split("_")[0]))
                else:
                    found.append(("logic", master.split("_")[0]))
        return found

    by_class = collections.Counter()
    area_class = collections.Counter()
    by_port = collections.Counter()
    for name in holds:
        master = insts[name][0]
        area = areas.get(master, 0.0)
        source_kind, source_name = source_of(name)
        sinks = sinks_of(name)
        sink_kinds = sorted({kind for kind, _ in sinks}) or ["none"]
        sink_kind = sink_kinds[0] if len(sink_kinds) == 1 else "mixed: " + ", ".join(sink_kinds)
        by_class[(source_kind, sink_kind)] += 1
        area_class[(source_kind, sink_kind)] += area
        if source_kind == "input port":
            by_port[source_name] += 1
        else:
            for kind, pin in sinks:
                if kind == "SRAM input":
                    by_port["SRAM " + pin] += 1
                    break
    total_area = sum(areas.get(master, 0.0) for master, _ in insts.values() if not master.startswith("fakeram"))
    hold_area = sum(area_class.values())
    print(f"hold buffers: {len(holds)}, {hold_area:.1f} um2 of {total_area:.1f} um2 of cells ({100 * hold_area / total_area if total_area else 0:.2f}%)")
    print(f"{'source':<12} {'endpoint':<34} {'buffers':>8} {'um2':>8}")
    for (source, sink), count in by_class.most_common():
        print(f"{source:<12} {sink:<34} {count:>8} {area_class[(source, sink)]:>8.1f}")
    print("most buffered sources and SRAM pins:")
    for name, count in by_port.most_common(12):
        print(f"  {name:<40} {count:>6}")


if __name__ == "__main__":
    main()
