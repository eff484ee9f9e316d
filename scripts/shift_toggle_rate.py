#!/usr/bin/env python3
"""Mean toggle rate of a netlist's flops in the bench's shift run, from the run's SAIF."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOOR_PCT = 50.0
SHIFT_PERIOD_NS = 4.0
FLOP_CELLS = r"^(ASYNC_DFF|DFF|SDF)\w*_ASAP7_75t_(R|L|SL)$"
FLOP_OUTPUTS = ("QN", "Q")
SCOPES = {"vrf_quadrant": "vrf_tb/dut/u_quadrant0", "vrf_top": "vrf_tb/dut"}
KIT_CLOCK_GATE = "ICGx1_ASAP7_75t_R"
TIMESCALE = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


class Unreadable(Exception):
    pass


def plain(name):
    return name.lstrip("\\").replace("\\", "").strip()


# Netlist

NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<mark>[()\[\]{},.;:=#])
""", re.X | re.S)


def netlist_tokens(text, path):
    tokens, line, at = [], 1, 0
    while at < len(text):
        match = NETLIST_TOKEN.match(text, at)
        if not match:
            raise Unreadable(f"{path} line {line}: cannot read '{text[at:at + 30].splitlines()[0]}'")
        kind = match.lastgroup
        if kind != "space":
            tokens.append((kind, match.group(), line))
        line += match.group().count("\n")
        at = match.end()
    return tokens


def read_term(tokens, at):
    """One connection: a name, a bit of a bus, a constant or a concatenation. Returns (names, next)."""
    kind, text, _ = tokens[at]
    if text == "{":
        names, at = [], at + 1
        while tokens[at][1] != "}":
            more, at = read_term(tokens, at)
            names += more
            if tokens[at][1] == ",":
                at += 1
        return names, at + 1
    if kind == "number":
        return [], at + 1
    if kind == "escaped":
        return [plain(text)], at + 1
    if kind == "name":
        if tokens[at + 1][1] == "[":
            if tokens[at + 2][0] != "number" or tokens[at + 3][1] != "]":
                raise Unreadable(f"line {tokens[at][2]}: cannot read the bit of {text}")
            return [f"{text}[{tokens[at + 2][1]}]"], at + 4
        return [text], at + 1
    raise Unreadable(f"line {tokens[at][2]}: cannot read a connection at '{text}'")


def read_instance(statement):
    """(cell, instance, {pin: [nets]}) of one instance statement."""
    if len(statement) < 4 or statement[0][0] not in ("name", "escaped") or statement[1][0] not in ("name", "escaped") \
            or statement[2][1] != "(" or statement[-1][1] != ")":
        raise Unreadable(f"line {statement[0][2]}: cannot read the statement beginning '{statement[0][1]}'")
    pins, at = {}, 3
    while at < len(statement) - 1:
        if statement[at][1] != "." or statement[at + 1][0] != "name" or statement[at + 2][1] != "(":
            raise Unreadable(f"line {statement[at][2]}: cannot read a pin of {plain(statement[1][1])}")
        pin, at = statement[at + 1][1], at + 3
        names = []
        if statement[at][1] != ")":
            names, at = read_term(statement, at)
        if statement[at][1] != ")":
            raise Unreadable(f"line {statement[at][2]}: cannot read pin {pin} of {plain(statement[1][1])}")
        pins[pin] = names
        at += 1
        if statement[at][1] == ",":
            at += 1
    return statement[0][1], plain(statement[1][1]), pins


def read_text(path, what):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise Unreadable(f"cannot read the {what} {path} ({error.strerror})")


def read_netlist(path):
    """{module: [(cell, instance, pins)]} of a gate netlist."""
    text = read_text(path, "netlist")
    try:
        tokens = netlist_tokens(text, path)
        modules, module, statement = {}, None, []
        for token in tokens:
            if module is None:
                statement.append(token)
                if token[1] == ";":
                    if statement[0][1] != "module" or len(statement) < 3:
                        raise Unreadable(f"line {statement[0][2]}: a statement outside a module")
                    module = plain(statement[1][1])
                    modules[module], statement = [], []
                continue
            if token[1] == "endmodule" and not statement:
                module = None
                continue
            statement.append(token)
            if token[1] != ";":
                continue
            statement.pop()
            if statement and statement[0][1] not in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
                modules[module].append(read_instance(statement))
            statement = []
        if module is not None or statement:
            raise Unreadable("the last module does not end")
    except IndexError:
        raise Unreadable(f"{path} ends inside a statement")
    except Unreadable as error:
        raise Unreadable(f"{path}: {error}" if not str(error).startswith(path) else str(error))
    if not modules:
        raise Unreadable(f"{path} holds no module")
    return modules


def top_module(modules, path):
    used = {cell for instances in modules.values() for cell, _, _ in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Unreadable(f"{path} has {len(tops)} top modules ({', '.join(tops)})")
    return tops[0]


def flops(instances, pattern):
    """[(instance, output pin, net or None)] of the flops among the instances."""
    found = []
    for cell, name, pins in instances:
        if not re.match(pattern, cell):
            continue
        outputs = [pin for pin in FLOP_OUTPUTS if pin in pins]
        connected = [pin for pin in outputs if len(pins[pin]) == 1]
        pin = (connected or outputs or [FLOP_OUTPUTS[0]])[0]
        found.append((name, pin, pins[pin][0] if pin in connected else None))
    return found


# SAIF

SAIF_TOKEN = re.compile(r'(?P<space>\s+|//[^\n]*)|(?P<open>\()|(?P<close>\))|(?P<text>"[^"]*")|(?P<atom>(?:\\.|[^\s()"\\])+)')
SAIF_HEADER = {"SAIFVERSION", "DIRECTION", "DESIGN", "DATE", "VENDOR", "PROGRAM_NAME", "VERSION", "DIVIDER"}
SAIF_COUNTS = {"T0", "T1", "TX", "TZ", "TB", "TC", "IG"}


class Word(str):
    """A SAIF atom that knows its line."""

    def __new__(cls, text, line):
        word = super().__new__(cls, text)
        word.line = line
        return word


def line_of(item):
    return item[0] if isinstance(item, list) else item.line


def saif_tree(text, path):
    stack, line, at = [[]], 1, 0
    while at < len(text):
        match = SAIF_TOKEN.match(text, at)
        if not match:
            raise Unreadable(f"{path} line {line}: cannot read '{text[at:at + 30].splitlines()[0]}'")
        kind = match.lastgroup
        if kind == "open":
            stack.append([line])
        elif kind == "close":
            if len(stack) < 2:
                raise Unreadable(f"{path} line {line}: a parenthesis closes nothing")
            done = stack.pop()
            stack[-1].append(done)
        elif kind != "space":
            stack[-1].append(Word(match.group(), line))
        line += match.group().count("\n")
        at = match.end()
    if len(stack) != 1:
        raise Unreadable(f"{path} ends inside a parenthesis opened on line {stack[-1][0]}")
    if len(stack[0]) != 1 or not isinstance(stack[0][0], list) or stack[0][0][1:2] != ["SAIFILE"]:
        raise Unreadable(f"{path} is not one SAIFILE")
    return stack[0][0]


def saif_instance(entry, path):
    """{"nets": {name: toggles}, "inside": {name: instance}} of an INSTANCE group."""
    words = [word for word in entry[2:4] if isinstance(word, str)]
    if not words:
        raise Unreadable(f"{path} line {entry[0]}: an INSTANCE without a name")
    name = plain(words[-1])
    node = {"nets": {}, "inside": {}}
    for item in entry[2 + len(words):]:
        if not isinstance(item, list) or len(item) < 2:
            raise Unreadable(f"{path} line {line_of(item)}: cannot read inside INSTANCE {name}")
        if item[1] == "INSTANCE":
            inner, child = saif_instance(item, path)
            node["inside"][inner] = child
        elif item[1] in ("NET", "PORT"):
            for signal in item[2:]:
                if not isinstance(signal, list) or len(signal) < 3 or not isinstance(signal[1], str):
                    raise Unreadable(f"{path} line {line_of(signal)}: cannot read a {item[1]} entry of {name}")
                counts = {}
                for count in signal[2:]:
                    if not isinstance(count, list) or len(count) != 3 or count[1] not in SAIF_COUNTS \
                            or not count[2].isdigit():
                        raise Unreadable(f"{path} line {line_of(count)}: cannot read the counts of {plain(signal[1])}")
                    counts[count[1]] = int(count[2])
                if "TC" not in counts:
                    raise Unreadable(f"{path} line {signal[0]}: {plain(signal[1])} has no TC")
                node["nets"][plain(signal[1])] = counts["TC"]
        else:
            raise Unreadable(f"{path} line {item[0]}: cannot read '{item[1]}' inside INSTANCE {name}")
    return name, node


def read_saif(path):
    """(run length in ns, hierarchy divider, {top instance: node})."""
    text = read_text(path, "activity")
    root = saif_tree(text, path)
    scale, duration, divider, tops = None, None, "/", {}
    for entry in root[2:]:
        if not isinstance(entry, list) or len(entry) < 2:
            raise Unreadable(f"{path} line {line_of(entry)}: cannot read '{entry}' in SAIFILE")
        key = entry[1]
        if key == "TIMESCALE":
            match = re.fullmatch(r"(\d+(?:\.\d+)?)\s*([munpf]?s)", "".join(entry[2:]))
            if not match:
                raise Unreadable(f"{path} line {entry[0]}: cannot read the TIMESCALE")
            scale = float(match.group(1)) * TIMESCALE[match.group(2)]
        elif key == "DURATION":
            if len(entry) != 3 or not re.fullmatch(r"\d+(\.\d+)?", entry[2]):
                raise Unreadable(f"{path} line {entry[0]}: cannot read the DURATION")
            duration = float(entry[2])
        elif key == "DIVIDER":
            divider = entry[2] if len(entry) > 2 else "/"
        elif key == "INSTANCE":
            name, node = saif_instance(entry, path)
            tops[name] = node
        elif key not in SAIF_HEADER:
            raise Unreadable(f"{path} line {entry[0]}: cannot read '{key}' in SAIFILE")
    if scale is None or not duration:
        raise Unreadable(f"{path} gives no TIMESCALE or no DURATION")
    return duration * scale, divider, tops


def find_scope(tops, scope, divider, path):
    names = scope.split(divider) if divider in scope else scope.split(".")
    node = {"inside": tops}
    for depth, name in enumerate(names):
        if name not in node["inside"]:
            raise Unreadable(f"{path} has no instance {scope} (no {name} in {divider.join(names[:depth]) or 'the top'})")
        node = node["inside"][name]
    return node


# Measurement

def measure(netlist, saif, scopes, pattern, period_ns, floor_pct):
    modules = read_netlist(netlist)
    top = top_module(modules, netlist)
    found = flops(modules[top], pattern)
    if not found:
        raise Unreadable(f"no flop in {top} of {netlist} (cells matching {pattern})")
    length_ns, divider, tops = read_saif(saif)
    scopes = scopes or [SCOPES.get(top, "")]
    if not scopes[0]:
        raise Unreadable(f"no default scope for {top}: give --scope")

    print(f"netlist   {netlist}: {top}, {len(found)} flops")
    print(f"activity  {saif}: {length_ns:.1f} ns")
    rates, missing = [], []
    for scope in scopes:
        node = find_scope(tops, scope, divider, saif)
        for name, pin, net in found:
            toggles = node["nets"].get(net) if net else None
            if toggles is None:
                toggles = node["inside"].get(name, {"nets": {}})["nets"].get(pin)
            if toggles is None:
                missing.append(f"{scope}{divider}{name}")
                continue
            rates.append((100.0 * toggles * period_ns / length_ns, f"{scope}{divider}{name}"))
    if missing:
        raise Unreadable(f"{len(missing)} flops have no activity in {saif}, such as {', '.join(missing[:3])}")

    rates.sort()
    mean = sum(rate for rate, _ in rates) / len(rates)
    below = sum(rate < floor_pct for rate, _ in rates)
    print(f"scopes    {', '.join(scopes)}")
    print(f"rate      transitions per flop per {period_ns:g} ns shift cycle over the whole run")
    print(f"mean      {mean:.2f}% over {len(rates)} flops (floor {floor_pct:g}%)")
    print(f"lowest    {rates[0][0]:.2f}% at {rates[0][1]}")
    print(f"highest   {rates[-1][0]:.2f}% at {rates[-1][1]}")
    print(f"below     {below} flops under {floor_pct:g}%, {sum(rate == 0 for rate, _ in rates)} never toggle")
    return mean >= floor_pct, mean


# Simulation of the bench's shift run on the netlist

def kit_models(cells, out):
    """Verilog models of the used cells from the kit's typical Liberty, with our clock gate."""
    lib_dir = os.environ.get("LIB_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM"))
    libs = sorted(path for vt in ("RVT", "LVT", "SLVT") for path in glob.glob(f"{lib_dir}/asap7sc7p5t_*_{vt}_TT_nldm_2*.lib*"))
    if not libs:
        raise Unreadable(f"no typical Liberty under {lib_dir}")
    script = " ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path};" for path in libs)
    log = os.path.join(out, "liberty.log")
    with open(log, "w") as file:
        if subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {out}/liberty_cells.v"],
                          stdout=file, stderr=subprocess.STDOUT).returncode:
            raise Unreadable(f"yosys could not read the Liberty files (see {log})")
    with open(f"{out}/liberty_cells.v") as file:
        written = {match.group(1): match.group(0) for match in re.finditer(r"^module (\w+)\(.*?^endmodule\n", file.read(), re.M | re.S)}

    # The clock gate's Liberty is a state table, which yosys does not read.
    models, sequential = [], set()
    for cell, pins in sorted(cells.items()):
        if cell.startswith("ICGx"):
            models.append(f"module {cell} (output logic GCLK, input logic ENA, input logic SE, input logic CLK);\n"
                          "  logic enable_latched;\n  always_latch if (!CLK) enable_latched = ENA | SE;\n"
                          "  assign GCLK = CLK & enable_latched;\nendmodule\n")
        elif cell in written:
            models.append(written[cell])
            if re.search(r"always @\((pos|neg)edge", written[cell]):
                sequential.add(cell)
        elif not pins:
            models.append(f"module {cell}();\nendmodule\n")
        else:
            raise Unreadable(f"no Liberty function for {cell}")
    with open(f"{out}/cells.v", "w") as file:
        file.write("\n".join(models))
    return f"{out}/cells.v", sequential


def simulate(netlists, work, start, seed, limit, pattern, build=True):
    """Builds the bench with the netlists in place of their RTL, runs +test=shift and returns the SAIF."""
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(ROOT, "designs/vrf_top.json")) as file:
        rtl = json.load(file)["files"]
    replaced, cells = set(), {}
    for netlist in netlists:
        modules = read_netlist(netlist)
        replaced |= set(modules)
        for instances in modules.values():
            for cell, _, pins in instances:
                if cell not in modules:
                    cells.setdefault(cell, set()).update(pins)
    cells.setdefault(KIT_CLOCK_GATE, {"GCLK"})
    kept = []
    for path in rtl:
        with open(os.path.join(ROOT, path)) as file:
            defined = set(re.findall(r"^\s*module\s+(\w+)", file.read(), re.M))
        if not defined & replaced:
            kept.append(path)
    macros = [cell for cell in cells if not cell.endswith(("_R", "_L", "_SL"))]
    models = sorted(glob.glob(os.path.join(ROOT, "rtl/models/*.sv")))
    cells = {cell: pins for cell, pins in cells.items() if cell not in macros}
    library, sequential = kit_models(cells, work)
    unmatched = sorted(cell for cell in sequential if not re.match(pattern, cell))
    if unmatched:
        raise Unreadable(f"flop cells that the flop pattern misses: {', '.join(unmatched)}")

    # Sign-off's bench check forbids file writes in the bench, so the dump is bound in from here.
    dump = os.path.join(work, "shift_dump.sv")
    with open(dump, "w") as file:
        file.write("module shift_dump;\n  string file;\n"
                   '  initial if ($value$plusargs("saif=%s", file)) begin\n'
                   "    $dumpfile(file);\n    $dumpvars(0, vrf_tb.dut);\n  end\nendmodule\n"
                   "bind vrf_tb shift_dump u_shift_dump();\n")
    sources = [os.path.join(ROOT, path) for path in kept] + models + [library, *netlists, dump, os.path.join(ROOT, "tb/vrf_tb.sv")]
    print(f"build     {len(kept)} RTL files, {len(netlists)} netlists, {len(cells)} cell models, {len(macros)} macros in {work}")
    program = os.path.join(work, "obj", "Vvrf_tb")
    if build:
        started = time.time()
        build_log = os.path.join(work, "build.log")
        command = ["verilator", "--binary", "--timing", "--trace-saif", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--timescale", "1ns/1ps", "--top-module", "vrf_tb", "-Mdir", os.path.join(work, "obj"), "-j", "4", *sources]
        with open(build_log, "w") as file:
            if subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp")).returncode:
                raise Unreadable(f"the bench did not build (see {build_log})")
        print(f"built     in {time.time() - started:.0f} s")
    elif not os.path.isfile(program):
        raise Unreadable(f"no earlier build {program}")
    else:
        print(f"build     {program} of an earlier run")

    saif = os.path.join(work, "shift.saif")
    if os.path.exists(saif):
        os.remove(saif)
    starts = {"zeros": [], "ones": ["+verilator+rand+reset+1"], "random": ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"]}
    command = [program, "+test=shift", *starts[start], "+period_ns=1", f"+saif={saif}"]
    run_log = os.path.join(work, "run.log")
    started = time.time()
    try:
        with open(run_log, "w") as file:
            subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=limit, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"the shift run took over {limit} s")
    seconds = time.time() - started
    with open(run_log) as file:
        output = file.read()
    lines = re.split(r"^- (?:.*: Verilog \$finish|S i m u l a t i o n)", output, maxsplit=1, flags=re.M)[0].strip().splitlines()
    if not lines or lines[-1] != "BENCH PASS" or re.search(r"BENCH FAIL|%Error|Assertion failed", output):
        raise Unreadable(f"the shift run on the netlist did not pass (see {run_log})")
    print(f"run       +test=shift from {start}{f' (seed {seed})' if start == 'random' else ''} state: BENCH PASS in {seconds:.1f} s")
    if not os.path.isfile(saif):
        raise Unreadable(f"the run wrote no {saif}")
    return saif


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate netlist of vrf_quadrant or vrf_top")
    parser.add_argument("--saif", help="activity of a shift run; without it the run is simulated first")
    parser.add_argument("--quadrant", help="with a vrf_top netlist, the partition's netlist to simulate inside it")
    parser.add_argument("--scope", action="append", help="instance of the netlist in the SAIF, repeatable; "
                        "default vrf_tb/dut/u_quadrant0 or vrf_tb/dut")
    parser.add_argument("--work", default="build/shift/toggle", help="build folder of the simulation")
    parser.add_argument("--start", choices=("zeros", "ones", "random"), default="zeros", help="flop state at time 0")
    parser.add_argument("--seed", type=int, default=1, help="simulator seed of a random start")
    parser.add_argument("--rerun", action="store_true", help="run the work folder's earlier build again")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for the shift run")
    parser.add_argument("--flops", default=FLOP_CELLS, help="cells counted as flops")
    parser.add_argument("--period-ns", type=float, default=SHIFT_PERIOD_NS, help="shift clock period")
    args = parser.parse_args()

    try:
        saif = args.saif
        if not saif:
            netlists = [args.netlist] + ([args.quadrant] if args.quadrant else [])
            if not args.quadrant and top_module(read_netlist(args.netlist), args.netlist) == "vrf_top":
                print("note      the partitions run as RTL, whose scan_out is tied low, so the top's chain segments shift constants")
            saif = simulate(netlists, args.work, args.start, args.seed, args.timeout, args.flops, not args.rerun)
        passed, mean = measure(args.netlist, saif, args.scope, args.flops, args.period_ns, FLOOR_PCT)
    except (Unreadable, OSError) as error:
        print(f"ERROR: {error}")
        print("SHIFT TOGGLE FAIL")
        return 1
    print(f"SHIFT TOGGLE {'PASS' if passed else 'FAIL'}: mean {mean:.2f}%{'' if passed else f' under {FLOOR_PCT:g}%'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
