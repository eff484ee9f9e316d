#!/usr/bin/env python3
"""Hand-off timing models of vrf_top against flat timing of the final netlists, port by port"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sta_runs  # noqa: E402
from sta_runs import RunError  # noqa: E402

SUFFIX = {"SS": "ss", "TT": "tt", "FF": "ff"}
# Each port slack of the model may lie this far from the flat slack, either way, and so may each
# clock tree path from the earliest or latest register arrival.
TOLERANCE_PS = 10.0
SHOWN_MISSES = 12
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][\w$]*)\s*;")
TREE_ARC = re.compile(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*"
                      r"values\(\"([-0-9.eE+]+)\"\)", re.S)


def model_path(args, mode, corner):
    return os.path.join(args.handoff, f"vrf_top_{mode}_{SUFFIX[corner]}.lib")


def context_path(args, mode, corner):
    return os.path.join(args.handoff, "work", f"vrf_top_{mode}_{SUFFIX[corner]}.context.sdc")


def write_wrapper(top_netlist, path):
    """A module with the ports of vrf_top and one instance of its timing model"""
    declarations = []
    in_module = False
    with open(top_netlist) as netlist:
        for line in netlist:
            if line.startswith("module vrf_top "):
                in_module = True
                continue
            if not in_module:
                continue
            if line.strip().startswith(("wire ", "endmodule")) or re.match(r"^\s*\w+\s+\S+\s*\(", line):
                break
            found = DECLARATION.match(line)
            if found:
                declarations.append((found.group(1), (found.group(2) or "").strip(), found.group(3)))
    if not declarations:
        raise RunError(f"no port declarations of vrf_top in {top_netlist}")
    names = [name for _, _, name in declarations]
    lines = [f"module vrf_top_context ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  vrf_top u_block (\n    {connections});", "endmodule"]
    with open(path, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")
    return len(names)


def related_clocks(path):
    """Inputs of the model with setup or hold arcs to more than one clock pin"""
    with open(path) as model:
        text = model.read()
    related = {}
    pins = list(re.finditer(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*input\s*;', text))
    for index, match in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(text)
        body = text[match.end():end]
        for clock, kind in re.findall(r'related_pin\s*:\s*"([^"]+)"\s*;\s*timing_type\s*:\s*(setup|hold)_', body):
            related.setdefault(match.group(1), set()).add(clock)
    return sorted(port for port, clocks in related.items() if len(clocks) > 1)


def model_tree_paths(path):
    """{clock port: {min, max}} from the model's clock tree path arcs, rising edge"""
    with open(path) as model:
        text = model.read()
    found = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*input\s*;\s*clock\s*:\s*true\s*;', text):
        start = match.end()
        following = text.find('pin("', start)
        body = text[start:following if following > 0 else len(text)]
        for side, value in TREE_ARC.findall(body):
            found.setdefault(match.group(1), {})[side] = float(value)
    return found


def read_session(session):
    slacks = {}
    trees = {}
    for line in session.lines:
        if line[0] == "slack" and len(line) == 6:
            key = (line[1], line[2], line[3])
            value = sta_runs.field_float(session, line, 4)
            if key not in slacks or value < slacks[key][0]:
                slacks[key] = (value, line[5])
        elif line[0] == "tree" and len(line) == 4:
            trees[line[1]] = (sta_runs.field_float(session, line, 2), sta_runs.field_float(session, line, 3))
        elif line[0] in ("partitions", "parasitics"):
            continue
        else:
            raise RunError(f"{session.name}: unparsed result line {' '.join(line)!r}")
    if not slacks:
        raise RunError(f"{session.name}: no port has a constrained path")
    return slacks, trees


def compare(mode, corner, flat, model, tree_flat, tree_model, tolerance):
    rows = []
    misses = []
    for key in sorted(set(flat) | set(model)):
        port, check, clock = key
        if key not in model:
            misses.append((float("inf"), f"{mode} {corner} {check} {port} ({clock}): flat slack "
                           f"{flat[key][0]:.2f} ps, no arc in the model"))
            continue
        if key not in flat:
            misses.append((float("inf"), f"{mode} {corner} {check} {port} ({clock}): model slack "
                           f"{model[key][0]:.2f} ps, no flat path"))
            continue
        difference = model[key][0] - flat[key][0]
        rows.append((difference, key))
        if abs(difference) > tolerance:
            far_end = "" if flat[key][1] == "-" else f" (flat path {flat[key][1]})"
            misses.append((abs(difference), f"{mode} {corner} {check} {port} ({clock}): model {model[key][0]:.2f} ps, "
                           f"flat {flat[key][0]:.2f} ps, {difference:+.2f} ps{far_end}"))
    trees = []
    for clock in sorted(set(tree_flat) | set(tree_model)):
        if clock not in tree_model or clock not in tree_flat:
            misses.append((float("inf"), f"{mode} {corner} clock tree path of {clock}: "
                           f"{'no arc in the model' if clock not in tree_model else 'no register on it in flat'}"))
            continue
        for index, side in enumerate(("min", "max")):
            if side not in tree_model[clock]:
                misses.append((float("inf"), f"{mode} {corner} {clock}: no {side}_clock_tree_path in the model"))
                continue
            difference = tree_model[clock][side] - tree_flat[clock][index]
            trees.append((clock, side, tree_model[clock][side], tree_flat[clock][index], difference))
            if abs(difference) > tolerance:
                misses.append((abs(difference), f"{mode} {corner} {side}_clock_tree_path of {clock}: model "
                               f"{tree_model[clock][side]:.2f} ps, flat {'earliest' if side == 'min' else 'latest'} "
                               f"register {tree_flat[clock][index]:.2f} ps, {difference:+.2f} ps"))
    return rows, trees, misses


def group_table(mode, corner, rows):
    """Lines of the differences by port group, where offsets shared by a bus show"""
    groups = {}
    for difference, (port, check, clock) in rows:
        groups.setdefault((re.sub(r"\[\d+\]$", "", port), check), []).append(difference)
    lines = []
    for (group, check), values in sorted(groups.items()):
        values.sort()
        lines.append(f"{mode:6} {corner:6} {check:6} {group:22} {len(values):6d} {values[len(values) // 2]:+9.2f} "
                     f"{values[-1]:+9.2f} {values[0]:+9.2f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sta_runs.add_input_arguments(parser, ["func", "shift"], ["SS", "TT", "FF"], "build/handoff/checks/model")
    parser.add_argument("--handoff", default=os.environ.get("HANDOFF_DIR", "build/handoff"),
                        help="folder of the timing models, with the context constraints in work/")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps, default %(default)s")
    args = sta_runs.parse_arguments(parser)
    args.handoff = os.path.abspath(os.path.join(sta_runs.ROOT, args.handoff))
    summary = []

    def say(text=""):
        print(text)
        summary.append(text)

    record = {"tolerance_ps": args.tolerance, "runs": [], "misses": []}
    try:
        # The flow's own SDCs are not read here, only each model session's constraints.
        sta_runs.check_inputs(argparse.Namespace(**{**vars(args), "modes": []}), ["flat"])
        missing = []
        for mode in args.modes:
            for corner in args.corners:
                for label, path in (("model", model_path(args, mode, corner)),
                                    ("constraints", context_path(args, mode, corner))):
                    present = os.path.isfile(path)
                    print(f"  {f'{label} {mode} {corner}':32} {path}{'' if present else '  (missing)'}")
                    if not present:
                        missing.append(path)
        if missing:
            raise RunError("missing " + ", ".join(missing))
        os.makedirs(args.out, exist_ok=True)
        wrapper = os.path.join(args.out, "vrf_top_context.v")
        ports = write_wrapper(args.top_netlist, wrapper)
        print(f"Wrapper {wrapper}: {ports} ports")

        sessions = []
        for mode in args.modes:
            for corner in args.corners:
                detail = os.path.join(args.out, f"detail_{mode}_{corner}.txt")
                with open(detail, "w") as listing:
                    listing.write("\n".join(related_clocks(model_path(args, mode, corner))) + "\n")
                for level in ("flat", "model"):
                    extra = {"STA_SDC": context_path(args, mode, corner), "STA_DETAIL_PORTS": detail}
                    if level == "model":
                        extra.update({"STA_MODEL": model_path(args, mode, corner), "STA_WRAPPER": wrapper})
                    sessions.append(sta_runs.Session(args, "handoff_model_check.tcl", level, mode, corner, extra))
        failed = sta_runs.run_sessions(sessions, args)
        if failed:
            raise RunError(f"{len(failed)} of {len(sessions)} sessions failed: "
                           + ", ".join(session.name for session in failed))
        results = {(session.level, session.mode, session.corner): (session, *read_session(session))
                   for session in sessions}
    except (RunError, OSError) as error:
        say(f"HANDOFF MODEL CHECK ERROR: {error}")
        record["error"] = str(error)
        sta_runs.write_json(args.out, record)
        sta_runs.finish(sta_runs.ERROR, summary, args.out)

    say()
    say(f"Timing models of vrf_top against flat timing, tolerance {args.tolerance:.1f} ps on every port slack "
        "and clock tree path")
    say("(difference = model less flat; positive where the model is optimistic)")
    say()
    say(f"{'mode':6} {'corner':6} {'check':6} {'arcs':>6} {'worst + ps':>11} {'worst - ps':>11} {'over':>6}  "
        "worst port")
    misses = []
    grouped = [f"{'mode':6} {'corner':6} {'check':6} {'ports':22} {'arcs':>6} {'median':>9} {'worst +':>9} {'worst -':>9}"]
    for mode in args.modes:
        for corner in args.corners:
            flat_session, flat, tree_flat = results[("flat", mode, corner)]
            model_session, model, _ = results[("model", mode, corner)]
            tree_model = model_tree_paths(model_path(args, mode, corner))
            rows, trees, found = compare(mode, corner, flat, model, tree_flat, tree_model, args.tolerance)
            misses += found
            grouped += group_table(mode, corner, rows)
            run = {"mode": mode, "corner": corner, "flat_seconds": round(flat_session.seconds, 1),
                   "model_seconds": round(model_session.seconds, 1), "checks": {}, "trees": []}
            for check in ("setup", "hold"):
                chosen = [row for row in rows if row[1][1] == check]
                if not chosen:
                    say(f"{mode:6} {corner:6} {check:6} {0:6d}")
                    continue
                high = max(chosen)
                low = min(chosen)
                over = sum(1 for difference, _ in chosen if abs(difference) > args.tolerance)
                worst = high if abs(high[0]) >= abs(low[0]) else low
                say(f"{mode:6} {corner:6} {check:6} {len(chosen):6d} {high[0]:+11.2f} {low[0]:+11.2f} {over:6d}  "
                    f"{worst[1][0]} ({worst[1][2]})")
                run["checks"][check] = {"arcs": len(chosen), "worst_optimistic_ps": round(high[0], 2),
                                        "worst_pessimistic_ps": round(low[0], 2), "over": over}
            for clock, side, model_value, flat_value, difference in trees:
                say(f"{mode:6} {corner:6} {side + ' tree':10} {clock:12} model {model_value:9.2f} ps, flat "
                    f"{flat_value:9.2f} ps, {difference:+.2f} ps")
                run["trees"].append({"clock": clock, "side": side, "model_ps": model_value, "flat_ps": flat_value})
            record["runs"].append(run)

    groups_path = os.path.join(args.out, "groups.txt")
    with open(groups_path, "w") as listing:
        listing.write("\n".join(grouped) + "\n")
    say()
    say(f"Differences by port group, in ps: {groups_path}")
    say()
    misses.sort(key=lambda item: -item[0])
    for _, text in misses[:SHOWN_MISSES]:
        say(f"MISS {text}")
    if len(misses) > SHOWN_MISSES:
        say(f"... and {len(misses) - SHOWN_MISSES} more misses in {os.path.join(args.out, 'summary.json')}")
    record["misses"] = [text for _, text in misses]
    sta_runs.write_json(args.out, record)
    if misses:
        say(f"HANDOFF MODEL CHECK FAIL: {len(misses)} arcs off by more than {args.tolerance:.1f} ps or missing")
        sta_runs.finish(sta_runs.MISS, summary, args.out)
    say("HANDOFF MODEL CHECK PASS")
    sta_runs.finish(sta_runs.PASS, summary, args.out)


if __name__ == "__main__":
    sta_runs.guarded(main, "HANDOFF MODEL CHECK")
