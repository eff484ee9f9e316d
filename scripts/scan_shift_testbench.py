#!/usr/bin/env python3
"""Writes the chain-dependent part of the scan shift testbench from the flow's chain files and netlists.

    scripts/scan_shift_testbench.py OUT_DIR --top-chains JSON --quadrant-chains JSON
                                    --top-netlist V --quadrant-netlist V

OUT_DIR receives the testbench's include files and the netlists to compile (netlists.f).
"""

import argparse
import bisect
import json
import os
import re
import sys

# Ports that tb/scan/scan_shift_tb.sv drives or reads itself
PROTOCOL_PORTS = {
    "clk": ("input", 1), "rst_n": ("input", 1), "ring_clk": ("input", 1), "ring_rst_n": ("input", 1),
    "test_mode": ("input", 1), "scan_clock_select": ("input", 1), "scan_enable": ("input", 1),
    "scan_clk0": ("input", 1), "scan_clk1": ("input", 1), "scan_clk2": ("input", 1), "scan_clk3": ("input", 1),
    "scan_in": ("input", 16), "scan_out": ("output", 16),
}
SCAN_FLOP = re.compile(r"^SDF")
OTHER_STATE = re.compile(r"^(DFF|DHL|DLL|ICG)")
SRAM = "fakeram7_64x256"
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)\s*\(", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
INSTANCE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*)\(", re.M)
WIRE = re.compile(r"^\s*wire\s*(?:\[\d+:\d+\])?\s*(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)
OUTPUT_PINS = r"(?:Y|QN|Q|GCLK|H|L|CON|SN)"
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}
SIMPLE = re.compile(r"^[A-Za-z_][\w$]*$")


class Failure(Exception):
    pass


def plain(name):
    """The instance name as Verilog spells it, without the database's escapes."""
    return name[1:] if name.startswith("\\") else name.replace("\\", "")


def verilog_name(name):
    name = plain(name)
    return name if SIMPLE.match(name) else f"\\{name} "


def read_netlist(path):
    """Modules of a netlist with their ports and instances. An instance that has the name of a net
    is renamed, because Verilog keeps both in one name space and simulators reject the file."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read netlist {path}: {error.strerror}")
    modules = {}
    pieces = []
    starts = list(MODULE.finditer(text))
    if starts:
        pieces.append(text[:starts[0].start()])
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.start():end]
        ports = {}
        for direction, msb, lsb, names in PORT.findall(body):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            for name in names.split(","):
                ports[name.strip()] = (direction, width, int(lsb) if msb else None)
        nets = {plain(name) for name in WIRE.findall(body)} | set(ports)
        instances = {}
        renamed = {}

        def rename(instance):
            indent, master, space, name, tail = instance.groups()
            if master in KEYWORDS:
                return instance.group(0)
            name = plain(name)
            if name in nets:
                new_name = name + "_cell"
                while new_name in nets or new_name in instances:
                    new_name += "_"
                renamed[name] = new_name
                name = new_name
            instances[name] = master
            return f"{indent}{master}{space}{verilog_name(name)}{tail}("

        pieces.append(INSTANCE.sub(rename, body))
        module = plain(match.group(1))
        modules[module] = {"ports": ports, "instances": instances, "path": path, "renamed": renamed,
                           "port_drivers": port_drivers(body, ports)}
    return modules, "".join(pieces)


def port_drivers(body, ports):
    """Drivers of every output port bit: assignments and cell output pins that name the bit."""
    outputs = [name for name, (direction, _, _) in ports.items() if direction == "output"]
    if not outputs:
        return {}
    names = "|".join(re.escape(name) for name in outputs)
    drivers = {}
    for match in re.finditer(rf"^\s*assign\s+((?:{names})(?:\[\d+\])?)\s*=", body, re.M):
        drivers.setdefault(match.group(1), []).append("assign")
    headers = [(m.start(), plain(m.group(4))) for m in INSTANCE.finditer(body) if m.group(2) not in KEYWORDS]
    starts = [start for start, _ in headers]
    for match in re.finditer(rf"\.({OUTPUT_PINS})\(\s*((?:{names})(?:\[\d+\])?)\s*\)", body):
        owner = bisect.bisect(starts, match.start()) - 1
        cell = headers[owner][1] if owner >= 0 else "?"
        drivers.setdefault(match.group(2), []).append(f"{cell}.{match.group(1)}")
    return drivers


def read_chains(path, level):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except OSError as error:
        raise Failure(f"cannot read chain file {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is no JSON file: {error}")
    if data.get("level") != level:
        raise Failure(f"{path} describes level {data.get('level')}, not {level}")
    return data["chains"]


def build_chains(top_chains, quadrant_chains):
    """Every chain as a list of (instance path, cell) from scan_in to scan_out."""
    quadrant_cells = {}
    for chain in quadrant_chains:
        cells = chain.get("cells", [])
        if len(cells) != chain["length"]:
            raise Failure(f"quadrant chain {chain['chain']} lists {len(cells)} cells for length {chain['length']}")
        quadrant_cells[chain["chain"]] = cells
    chains = []
    for chain in sorted(top_chains, key=lambda c: c["chain"]):
        flops = []
        for segment in chain["segments"]:
            if segment["level"] == "vrf_quadrant":
                cells = quadrant_cells.get(segment["chain"])
                if cells is None:
                    raise Failure(f"chain {chain['chain']} runs through quadrant chain {segment['chain']}, "
                                  "which the quadrant file does not hold")
                if len(cells) != segment["length"]:
                    raise Failure(f"chain {chain['chain']}: segment in {segment['instance']} has length "
                                  f"{segment['length']}, the quadrant chain {len(cells)} cells")
                flops += [(segment["instance"], cell) for cell in cells]
            else:
                cells = segment.get("cells", [])
                if len(cells) != segment["length"]:
                    raise Failure(f"chain {chain['chain']}: top segment lists {len(cells)} cells for "
                                  f"length {segment['length']}")
                flops += [(None, cell) for cell in cells]
        if len(flops) != chain["length"]:
            raise Failure(f"chain {chain['chain']}: segments hold {len(flops)} flops, length is {chain['length']}")
        chains.append({"number": chain["chain"], "scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
                       "parity": chain["parity"], "flops": flops})
    return chains


def port_bit(name, port):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    if not match or match.group(1) != port:
        raise Failure(f"chain port {name} is no bit of {port}")
    return int(match.group(2))


def write_includes(out_dir, chains, top, quadrant, sources):
    flops = [(chain_index, position, instance, cell)
             for chain_index, chain in enumerate(chains)
             for position, (instance, cell) in enumerate(chain["flops"])]

    def reference(instance, cell):
        prefix = f"dut.{verilog_name(instance)}." if instance else "dut."
        return prefix + verilog_name(cell)

    header = f"// Generated by scripts/scan_shift_testbench.py from {', '.join(sources)}\n\n"
    with open(os.path.join(out_dir, "scan_chain_sizes.svh"), "w") as handle:
        handle.write(header + f"localparam CHAINS = {len(chains)};\n"
                     f"localparam FLOPS = {len(flops)};\n"
                     f"localparam MAX_LENGTH = {max(len(c['flops']) for c in chains)};\n")

    lines = [header]
    lines.append("task describe_chains;")
    lines.append("  begin")
    base = 0
    for index, chain in enumerate(chains):
        lines.append(f"    chain_number[{index}] = {chain['number']}; chain_in[{index}] = "
                     f"{port_bit(chain['scan_in'], 'scan_in')}; chain_out[{index}] = "
                     f"{port_bit(chain['scan_out'], 'scan_out')}; chain_length[{index}] = {len(chain['flops'])}; "
                     f"chain_base[{index}] = {base}; chain_parity[{index}] = {chain['parity']};")
        base += len(chain["flops"])
    lines += ["  end", "endtask", ""]

    # Ports other than the test ports, held at random values
    others = [(name, spec) for name, spec in top["ports"].items() if name not in PROTOCOL_PORTS]
    for name, (direction, width, _) in others:
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"{kind} [{width - 1}:0] port_{name};")
    lines += ["", "task drive_other_inputs;", "  integer position;", "  begin"]
    for name, (direction, width, _) in others:
        if direction == "input":
            lines.append(f"    for (position = 0; position < {width}; position = position + 1) "
                         f"port_{name}[position] = $random(seed);")
    lines += ["  end", "endtask", ""]

    connections = [f".{name}({name})" for name in PROTOCOL_PORTS]
    connections += [f".{name}(port_{name})" for name, _ in others]
    lines.append("vrf_top dut (")
    lines.append(",\n".join(f"  {connection}" for connection in connections))
    lines += [");", ""]

    # Every SRAM output, set before the test because no read precedes the capture
    memories = [(None, name) for name, master in top["instances"].items() if master == SRAM]
    for instance, master in top["instances"].items():
        if master == "vrf_quadrant":
            memories += [(instance, name) for name, cell in quadrant["instances"].items() if cell == SRAM]
    lines += [f"localparam MEMORIES = {len(memories)};", "", "task preset_memories;", "  integer word;", "  begin"]
    for instance, name in memories:
        lines.append(f"    for (word = 0; word < 8; word = word + 1) "
                     f"{reference(instance, name)}.rd_out[32 * word +: 32] = $random(seed);")
    lines += ["  end", "endtask", ""]

    # Flop pins, sampled on request
    for task, pin, target in (("sample_state", "QN", "state"), ("sample_d", "D", "d_sample"),
                              ("sample_clock", "CLK", "clock_sample")):
        lines += [f"task {task};", "  begin"]
        lines += [f"    {target}[{index}] = {reference(instance, cell)}.{pin};"
                  for index, (_, _, instance, cell) in enumerate(flops)]
        lines += ["  end", "endtask", ""]

    with open(os.path.join(out_dir, "scan_chain_tasks.svh"), "w") as handle:
        handle.write("\n".join(lines))
    return len(flops), len(memories)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out_dir")
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--quadrant-chains", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--quadrant-netlist", required=True)
    args = parser.parse_args()

    try:
        chains = build_chains(read_chains(args.top_chains, "vrf_top"),
                              read_chains(args.quadrant_chains, "vrf_quadrant"))
        print(f"read {args.top_chains} and {args.quadrant_chains}: {len(chains)} chains, "
              f"{sum(len(c['flops']) for c in chains)} flops")
        if len(chains) != PROTOCOL_PORTS["scan_in"][1]:
            raise Failure(f"{len(chains)} chains for {PROTOCOL_PORTS['scan_in'][1]} scan ports")

        # Netlists, copied for the compile
        os.makedirs(args.out_dir, exist_ok=True)
        modules, text = read_netlist(args.top_netlist)
        copies = [(os.path.join(args.out_dir, "vrf_top.v"), text)]
        if "vrf_quadrant" not in modules:
            quadrant_modules, text = read_netlist(args.quadrant_netlist)
            modules.update(quadrant_modules)
            copies.append((os.path.join(args.out_dir, "vrf_quadrant.v"), text))
        for name in ("vrf_top", "vrf_quadrant"):
            if name not in modules:
                raise Failure(f"no module {name} in {args.top_netlist} or {args.quadrant_netlist}")
        top, quadrant = modules["vrf_top"], modules["vrf_quadrant"]
        for name, module in (("vrf_top", top), ("vrf_quadrant", quadrant)):
            masters = module["instances"].values()
            print(f"read {name} from {module['path']}: {len(module['ports'])} ports, {len(module['instances'])} "
                  f"instances, {sum(1 for m in masters if SCAN_FLOP.match(m))} scan flops")
            if module["renamed"]:
                examples = ", ".join(list(module["renamed"])[:4])
                print(f"WARNING: {name}: {len(module['renamed'])} instances share their name with a net, which "
                      f"Verilog forbids; renamed with _cell in the simulated copy ({examples} ...)")

        for name, (direction, width) in PROTOCOL_PORTS.items():
            port = top["ports"].get(name)
            if port is None or port[0] != direction or port[1] != width:
                raise Failure(f"vrf_top has no {direction} {name} of width {width}")

        # An output port with two drivers reads X in simulation whenever they disagree
        misses = []
        for name, module in (("vrf_top", top), ("vrf_quadrant", quadrant)):
            for port, drivers in sorted(module["port_drivers"].items()):
                if len(drivers) > 1:
                    misses.append(f"{name} port {port} has {len(drivers)} drivers: {', '.join(drivers)}")

        # Every chain cell a scan flop of its netlist, every scan flop on a chain
        quadrants = {name for name, master in top["instances"].items() if master == "vrf_quadrant"}
        on_chain = {}
        for chain in chains:
            flops = []
            for instance, cell in chain["flops"]:
                if instance is not None and instance not in quadrants:
                    misses.append(f"chain {chain['number']}: no vrf_quadrant instance {instance} in vrf_top")
                    break
                module = quadrant if instance else top
                cell = module["renamed"].get(plain(cell), plain(cell))
                key = (instance, cell)
                master = module["instances"].get(cell)
                if master is None or not SCAN_FLOP.match(master):
                    misses.append(f"chain {chain['number']}: {cell} is "
                                  f"{'no cell' if master is None else 'a ' + master} in {instance or 'vrf_top'}")
                elif key in on_chain:
                    misses.append(f"chain {chain['number']}: {cell} in {instance or 'vrf_top'} already on "
                                  f"chain {on_chain[key]}")
                on_chain[key] = chain["number"]
                flops.append((instance, cell))
            chain["flops"] = flops
        for instance in sorted(quadrants | {None}, key=lambda name: name or ""):
            module = quadrant if instance else top
            for name, master in sorted(module["instances"].items()):
                if SCAN_FLOP.match(master) and (instance, name) not in on_chain:
                    misses.append(f"scan flop {name} in {instance or 'vrf_top'} is on no chain")
        if misses:
            for miss in misses[:50]:
                print(f"ERROR: {miss}")
            raise Failure(f"{len(misses)} faults in the chain cells or ports of the netlists")

        # State that no chain reaches
        for name, module in (("vrf_top", top), ("vrf_quadrant", quadrant)):
            other = [(n, m) for n, m in sorted(module["instances"].items()) if OTHER_STATE.match(m)]
            counts = {}
            for _, master in other:
                counts[master] = counts.get(master, 0) + 1
            flops = [n for n, m in other if not m.startswith("ICG")]
            print(f"{name}: off the chains " + (", ".join(f"{c} {m}" for m, c in sorted(counts.items())) or "nothing")
                  + (f" ({', '.join(flops[:8])}{' ...' if len(flops) > 8 else ''})" if flops else ""))

        for path, text in copies:
            with open(path, "w") as handle:
                handle.write(text)
        with open(os.path.join(args.out_dir, "netlists.f"), "w") as handle:
            handle.write("".join(path + "\n" for path, _ in reversed(copies)))
        flops, memories = write_includes(args.out_dir, chains, top, quadrant,
                                        [args.top_chains, args.quadrant_chains, args.top_netlist,
                                         args.quadrant_netlist])
    except (Failure, KeyError) as error:
        message = f"missing field {error}" if isinstance(error, KeyError) else str(error)
        print(f"ERROR: {message}")
        return 1
    print(f"wrote the testbench tables in {args.out_dir}: {flops} flops, {memories} SRAM outputs preset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
