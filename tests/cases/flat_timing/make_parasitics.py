#!/usr/bin/env python3
"""Stand-in SPEF for the small flat-timing netlists, written from their connections."""

import argparse
import os
import re

HERE = os.path.dirname(os.path.abspath(__file__))
PARTITION = "vrf_quadrant.v"
NETLISTS = ("vrf_quadrant.v", "vrf_top.v", "vrf_top_late_clocks.v", "vrf_top_wrapped_offset.v")

# Parasitic rules
# Every node of a net gets the same capacitance, so a net's total grows with its fanout, and
# every load hangs off the driver through one resistor. Top nodes get twice the partition's
# capacitance because the top wires run between partitions.
NODE_CAP_FF = {"vrf_quadrant": 0.5, "vrf_top": 1.0}
LOAD_RES_OHM = 40
CELL_OUTPUTS = {"Y", "Q", "QN"}

HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY
"""


# Netlist

def bits(name, width):
    if not width:
        return [name]
    msb, lsb = (int(value) for value in re.findall(r"-?\d+", width))
    return [f"{name}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)]


def read_modules(path):
    with open(path) as file:
        text = re.sub(r"//[^\n]*", "", file.read())
    modules = {}
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        statements = [statement.strip() for statement in body.split(";") if statement.strip()]
        name, port_list = re.match(r"(\w+)\s*\((.*)\)", statements[0], re.S).groups()
        order = [port.strip() for port in port_list.split(",") if port.strip()]
        directions, widths, instances = {}, {}, []
        for statement in statements[1:]:
            declaration = re.match(r"(input|output|inout|wire)\s*(\[[^\]]*\])?\s*(.*)", statement, re.S)
            if declaration:
                kind, width, names = declaration.groups()
                if kind != "wire":
                    for item in names.split(","):
                        directions[item.strip()] = "O" if kind == "output" else "I"
                        widths[item.strip()] = width
                continue
            cell, instance, connections = re.match(r"(\w+)\s+(\w+)\s*\((.*)\)", statement, re.S).groups()
            pins = re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections)
            instances.append((cell, instance, pins))
        ports = [(bit, directions[port]) for port in order for bit in bits(port, widths[port])]
        modules[name] = {"ports": ports, "instances": instances}
    return modules


def pin_direction(cell, pin, library):
    if cell in library:
        return dict(library[cell]["ports"])[pin]
    return "O" if pin in CELL_OUTPUTS else "I"


# SPEF

def nets_of(module, library):
    port_directions = dict(module["ports"])
    nets = {}
    for cell, instance, pins in module["instances"]:
        for pin, net in pins:
            if net not in nets:
                nets[net] = [(f"*P {net}", net, port_directions[net])] if net in port_directions else []
            nets[net].append((f"*I {instance}:{pin}", f"{instance}:{pin}", pin_direction(cell, pin, library)))
    return nets


def write_spef(path, name, module, library):
    node_cap = NODE_CAP_FF[name]
    lines = [HEADER.format(design=name), "*PORTS"]
    lines += [f"{port} {direction}" for port, direction in module["ports"]]

    for net, nodes in nets_of(module, library).items():
        driver = next(node for tag, node, direction in nodes
                      if (tag.startswith("*P") and direction == "I") or (tag.startswith("*I") and direction == "O"))
        loads = [node for tag, node, direction in nodes if node != driver]
        lines += ["", f"*D_NET {net} {node_cap * len(nodes):.3f}", "*CONN"]
        lines += [f"{tag} {direction}" for tag, node, direction in nodes]
        lines += ["*CAP"] + [f"{index} {node} {node_cap:.3f}" for index, (_, node, _) in enumerate(nodes, 1)]
        lines += ["*RES"] + [f"{index} {driver} {load} {LOAD_RES_OHM}" for index, load in enumerate(loads, 1)]
        lines.append("*END")

    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="write a SPEF beside each small flat-timing netlist")
    parser.add_argument("out", help="folder for the SPEF files")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    library = read_modules(os.path.join(HERE, PARTITION))
    for netlist in NETLISTS:
        ((name, module),) = read_modules(os.path.join(HERE, netlist)).items()
        path = os.path.join(args.out, netlist.replace(".v", ".spef"))
        write_spef(path, name, module, library)
        print(f"wrote {path}")


main()
