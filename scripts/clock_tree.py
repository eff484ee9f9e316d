#!/usr/bin/env python3
"""Clock insertion delay, skew and clock-tree slew of the partition alone and of the flat top"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sta_runs  # noqa: E402
from sta_runs import RunError  # noqa: E402

LEVELS = ("vrf_quadrant", "flat")
# The partition's tree, from the shift phases (specification, section Partition clock tree): its
# registers within 60 ps of each other and a mean insertion delay of at most 600 ps, at every corner.
PARTITION_SPREAD_PS = 60.0
PARTITION_INSERTION_PS = 600.0
FIELDS = {"partitions": None, "parasitics": 2, "clock": 4, "sink": 8, "entry": 7, "limit": 4,
          "over": 8, "slew": 6, "network": 2}


def read_session(session):
    partitions = sta_runs.check_partitions(session)
    found = {keyword: [] for keyword in FIELDS}
    for line in session.lines:
        size = FIELDS.get(line[0], -1)
        if size == -1 or (size is not None and len(line) != size):
            raise RunError(f"{session.name}: unparsed result line {' '.join(line)!r}")
        found[line[0]].append(line)
    if not found["network"]:
        raise RunError(f"{session.name}: no clock network")
    edges = {line[1]: {"rise": float(line[2]), "fall": float(line[3])} for line in found["clock"]}
    if not edges:
        raise RunError(f"{session.name}: no clock")

    # Latency of each register: midway between early and late, clock edge taken off
    latencies = {}
    unclocked = 0
    for _, pin, group, kind, clock, edge, early, late in found["sink"]:
        if clock == "none":
            unclocked += 1
            continue
        middle = (float(early) + float(late)) / 2 - edges[clock][edge]
        latencies.setdefault(clock, {}).setdefault((group, kind), []).append((middle, pin))
    for clock in edges:
        if clock not in latencies:
            raise RunError(f"{session.name}: {clock} reaches no register, so its insertion delay can't be measured")

    entries = {}
    for _, pin, group, clock, edge, early, late in found["entry"]:
        middle = (float(early) + float(late)) / 2 - edges[clock][edge]
        entries.setdefault((clock, group), []).append((middle, pin))
    return {
        "partitions": partitions, "latencies": latencies, "unclocked": unclocked, "entries": entries,
        "limits": [line[1:] for line in found["limit"]], "over": [line[1:] for line in found["over"]],
        "slews": [line[1:] for line in found["slew"]], "network": int(found["network"][0][1])}


def statistics(values):
    times = sorted(values)
    low, high = times[0], times[-1]
    return {"count": len(times), "min": low[0], "max": high[0], "skew": high[0] - low[0],
            "mean": sum(time for time, _ in times) / len(times), "min_pin": low[1], "max_pin": high[1]}


def describe(session, figures):
    """Report lines, record entry and misses of one session"""
    lines = []
    misses = []
    lines.append(f"{session.level} {session.mode} {session.corner} ({session.seconds:.1f} s):"
                 f" {figures['network']} clock network pins"
                 + (f", {figures['unclocked']} registers without a clock" if figures["unclocked"] else ""))
    lines.append(f"  {'clock':10} {'group':12} {'kind':6} {'count':>6} {'min ps':>9} {'mean ps':>9}"
                 f" {'max ps':>9} {'skew ps':>9}")
    entry = {"level": session.level, "mode": session.mode, "corner": session.corner,
             "seconds": round(session.seconds, 1), "clocks": {}, "log": session.log}

    def row(clock, group, kind, figure):
        lines.append(f"  {clock:10} {group:12} {kind:6} {figure['count']:6} {figure['min']:9.1f}"
                     f" {figure['mean']:9.1f} {figure['max']:9.1f} {figure['skew']:9.1f}")
        entry["clocks"].setdefault(clock, {})[f"{group} {kind}"] = figure

    for clock, groups in sorted(figures["latencies"].items()):
        for (group, kind), values in sorted(groups.items()):
            row(clock, group, kind, statistics(values))
        flops = [value for (group, kind), values in groups.items() if kind == "flop" for value in values]
        if session.level == "flat" and flops:
            row(clock, "all", "flop", statistics(flops))
        if session.level == "vrf_quadrant":
            if not flops:
                raise RunError(f"{session.name}: {clock} reaches no flop of the partition")
            figure = statistics(flops)
            lines.append(f"  partition {clock}: flops spread over {figure['skew']:.1f} ps (limit"
                         f" {PARTITION_SPREAD_PS:.0f}), mean insertion delay {figure['mean']:.1f} ps (limit"
                         f" {PARTITION_INSERTION_PS:.0f})")
            if figure["skew"] > PARTITION_SPREAD_PS:
                misses.append(f"MISS {session.level} {session.mode} {session.corner}: {clock} flops spread over"
                              f" {figure['skew']:.1f} ps, over {PARTITION_SPREAD_PS:.0f} ps ({figure['min_pin']} at"
                              f" {figure['min']:.1f}, {figure['max_pin']} at {figure['max']:.1f})")
            if figure["mean"] > PARTITION_INSERTION_PS:
                misses.append(f"MISS {session.level} {session.mode} {session.corner}: {clock} mean insertion delay"
                              f" {figure['mean']:.1f} ps, over {PARTITION_INSERTION_PS:.0f} ps")

    # Where the top's tree hands over to each partition
    for (clock, partition), values in sorted(figures["entries"].items()):
        figure = statistics(values)
        inside = figures["latencies"].get(clock, {}).get((partition, "flop"))
        note = ""
        if inside:
            note = f", then {statistics(inside)['mean'] - figure['min']:.1f} ps to its flops (mean)"
        lines.append(f"  {clock} enters {partition} at {figure['min']:.1f} ps ({figure['min_pin']},"
                     f" first of {figure['count']} pins){note}")
        entry.setdefault("entries", {})[f"{clock} {partition}"] = figure

    # The top's flops against the partitions' in the flat functional run
    if session.level == "flat" and session.mode == "func":
        groups = figures["latencies"].get("clk", {})
        top = groups.get(("top", "flop"))
        inner = [value for (group, kind), values in groups.items()
                 if group in figures["partitions"] and kind == "flop" for value in values]
        if not top or not inner:
            raise RunError(f"{session.name}: clk reaches no top flop or no partition flop")
        top_figure, inner_figure = statistics(top), statistics(inner)
        difference = inner_figure["mean"] - top_figure["mean"]
        cross = max(inner_figure["max"] - top_figure["min"], top_figure["max"] - inner_figure["min"])
        lines.append(f"  clk, partitions' flops against the top's: mean {difference:+.1f} ps,"
                     f" largest skew between a top flop and a partition flop {cross:.1f} ps")
        entry["top_against_partitions"] = {"mean_difference": difference, "largest_skew": cross}

    # Clock-tree slew
    if not figures["slews"]:
        raise RunError(f"{session.name}: no clock-tree slew")
    worst = max(figures["slews"], key=lambda line: float(line[2]))
    for clock, group, slew, pin, kind in sorted(figures["slews"]):
        lines.append(f"  slew {clock:10} {group:12} worst {float(slew):7.1f} ps at {pin} ({kind})")
    entry["worst_slew"] = {"clock": worst[0], "group": worst[1], "slew": float(worst[2]), "pin": worst[3]}
    if figures["limits"]:
        limits = ", ".join(f"{clock} {sides} {value} ps" for clock, sides, value in figures["limits"])
        lines.append(f"  clock-path transition limits: {limits}; {len(figures['over'])} pin transitions over")
    else:
        lines.append(f"  no clock-path transition limit is set; worst clock-tree slew {float(worst[2]):.1f} ps"
                     f" at {worst[3]} ({worst[0]})")
    for pin, group, kind, clock, sides, slew, limit in figures["over"]:
        misses.append(f"MISS {session.level} {session.mode} {session.corner}: {pin} ({kind}, {clock})"
                      f" {sides} slew {slew} ps over the clock-path limit {limit} ps")
    return lines, entry, misses


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay, skew and clock-tree slew of each level.")
    sta_runs.add_input_arguments(parser, ["func", "capture", "shift"], ["SS", "TT", "FF"],
                                 "build/flat_timing/clock_tree")
    parser.add_argument("--levels", default=",".join(LEVELS), help="default: %(default)s")
    args = sta_runs.parse_arguments(parser)
    levels = [level for level in args.levels.split(",") if level]
    summary = []

    def say(text=""):
        print(text)
        summary.append(text)

    record = {"parasitics": "estimate" if args.estimate else "spef", "sessions": [], "misses": []}
    try:
        unknown = set(levels) - set(LEVELS)
        if unknown:
            raise RunError(f"unknown level {', '.join(sorted(unknown))}; the levels are {', '.join(LEVELS)}")
        sta_runs.check_inputs(args, levels)
        sessions = [sta_runs.Session(args, "clock_tree.tcl", level, mode, corner)
                    for level in levels for mode in args.modes for corner in args.corners]
        failed = sta_runs.run_sessions(sessions, args)
        if failed:
            raise RunError(f"{len(failed)} of {len(sessions)} sessions failed: "
                           + ", ".join(session.name for session in failed))
        reports = [describe(session, read_session(session)) for session in sessions]
    except RunError as error:
        say(f"CLOCK TREE ERROR: {error}")
        record["error"] = str(error)
        sta_runs.write_json(args.out, record)
        sta_runs.finish(sta_runs.ERROR, summary, args.out)

    say()
    say("Clock insertion delay and skew at the register clock pins" +
        (" (placement-stage estimate, no parasitics)" if args.estimate else ""))
    say("The partition is timed alone with its own constraints, and the top flat with the partitions'"
        " netlists. A register's latency is midway between its early and late arrival, and skew is the"
        " largest latency less the smallest.")
    misses = []
    for lines, entry, session_misses in reports:
        say()
        for line in lines:
            say(line)
        record["sessions"].append(entry)
        misses += session_misses

    say()
    for miss in misses[:50]:
        say(miss)
    if len(misses) > 50:
        say(f"... and {len(misses) - 50} more, all in {os.path.join(args.out, 'summary.json')}")
    record["misses"] = misses
    sta_runs.write_json(args.out, record)
    if misses:
        say(f"CLOCK TREE FAIL: {len(misses)} misses of the clock-tree slew limit or the partition's tree targets")
        sta_runs.finish(sta_runs.MISS, summary, args.out)
    say("CLOCK TREE PASS (the partition's spread and insertion delay are judged; the top's are reported)")
    sta_runs.finish(sta_runs.PASS, summary, args.out)


if __name__ == "__main__":
    sta_runs.guarded(main, "CLOCK TREE")
