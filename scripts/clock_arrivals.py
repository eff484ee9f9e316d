#!/usr/bin/env python3
"""Shift clock arrivals at the flops of the flat design, by phase"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sta_runs  # noqa: E402
from sta_runs import RunError  # noqa: E402

PHASES = 4
PHASE_STEP = 1000.0
SPREAD_LIMIT = 100.0
OFFSET_TOLERANCE = 100.0


def phase_of(group):
    if group == "top":
        return 0
    match = re.search(r"(\d+)$", group)
    if not match or int(match.group(1)) >= PHASES:
        raise RunError(f"no shift phase for partition {group}")
    return int(match.group(1))


def read_session(session):
    """{pin: (group, [(clock, edge, early, late)])}"""
    sta_runs.check_partitions(session)
    pins = {}
    for line in session.lines:
        if line[0] in ("partitions", "parasitics"):
            continue
        if line[0] != "sink" or len(line) != 7:
            raise RunError(f"{session.name}: unparsed result line {' '.join(line)!r}")
        pin, group, clock, edge = line[1:5]
        early = sta_runs.field_float(session, line, 5)
        late = sta_runs.field_float(session, line, 6)
        pins.setdefault(pin, (group, []))[1].append((clock, edge, early, late))
    if not pins:
        raise RunError(f"{session.name}: no flop clock pins")
    return pins


def judge(corner, pins):
    """Figures and misses of one corner"""
    misses = []
    phases = {phase: [] for phase in range(PHASES)}
    for pin, (group, clocks) in sorted(pins.items()):
        phase = phase_of(group)
        expected = f"scan_clk{phase}"
        names = sorted({clock for clock, _, _, _ in clocks})
        if names == ["none"]:
            misses.append(f"MISS {corner} {pin} has no clock arrival")
            continue
        if names != [expected]:
            misses.append(f"MISS {corner} {pin} is clocked by {' and '.join(names)}, not {expected}")
        for clock, edge, early, late in clocks:
            phases[phase].append(((early + late) / 2, pin, edge))

    figures = {"phases": {}, "offsets": []}
    for phase, arrivals in phases.items():
        if not arrivals:
            raise RunError(f"{corner}: no flop on phase {phase}")
        arrivals.sort()
        first, last = arrivals[0], arrivals[-1]
        spread = last[0] - first[0]
        figures["phases"][phase] = {
            "flops": len(arrivals), "earliest": round(first[0], 2), "earliest_pin": first[1],
            "latest": round(last[0], 2), "latest_pin": last[1], "spread": round(spread, 2),
            "mean": round(sum(arrival for arrival, _, _ in arrivals) / len(arrivals), 2),
            "falling": sum(1 for _, _, edge in arrivals if edge != "rise")}
        if spread > SPREAD_LIMIT:
            misses.append(f"MISS {corner} phase {phase} spread {spread:.1f} ps, over {SPREAD_LIMIT:.0f} ps"
                          f" ({first[1]} at {first[0]:.1f}, {last[1]} at {last[0]:.1f})")
    # Phase 3 hands over to the phase-0 edge of the next shift cycle, one period later
    for phase in range(PHASES):
        following = (phase + 1) % PHASES
        period = PHASES * PHASE_STEP if following == 0 else 0.0
        low, high = figures["phases"][phase], figures["phases"][following]
        smallest = high["earliest"] + period - low["latest"]
        largest = high["latest"] + period - low["earliest"]
        figures["offsets"].append({"from": phase, "to": following,
                                   "smallest": round(smallest, 2), "largest": round(largest, 2)})
        for label, offset in (("smallest", smallest), ("largest", largest)):
            if abs(offset - PHASE_STEP) > OFFSET_TOLERANCE:
                misses.append(f"MISS {corner} {label} offset from phase {phase} to phase {following}"
                              f" {offset:.1f} ps, outside {PHASE_STEP:.0f} +/- {OFFSET_TOLERANCE:.0f} ps")
    return figures, misses


def main():
    parser = argparse.ArgumentParser(description="Shift clock arrivals at every flop of the flat design.")
    sta_runs.add_input_arguments(parser, ["shift"], ["SS", "TT", "FF"], "build/flat_timing/arrivals")
    args = sta_runs.parse_arguments(parser)
    summary = []

    def say(text=""):
        print(text)
        summary.append(text)

    record = {"parasitics": "estimate" if args.estimate else "spef", "corners": {}, "misses": []}
    try:
        if args.modes != ["shift"]:
            raise RunError("the phases exist in shift mode only (--modes shift)")
        sta_runs.check_inputs(args, ["flat"])
        sessions = [sta_runs.Session(args, "clock_arrivals.tcl", "flat", "shift", corner)
                    for corner in args.corners]
        failed = sta_runs.run_sessions(sessions, args)
        if failed:
            raise RunError(f"{len(failed)} of {len(sessions)} sessions failed: "
                           + ", ".join(session.name for session in failed))
        judged = [(session, *judge(session.corner, read_session(session))) for session in sessions]
    except RunError as error:
        say(f"CLOCK ARRIVALS ERROR: {error}")
        record["error"] = str(error)
        sta_runs.write_json(args.out, record)
        sta_runs.finish(sta_runs.ERROR, summary, args.out)

    say()
    say("Shift clock arrivals at the flops of the flat design" +
        (" (placement-stage estimate, no parasitics)" if args.estimate else ""))
    say("Each flop's arrival is midway between its early and late arrival, waveform included."
        " SRAM clock pins and clock gates are left out.")
    misses = []
    for session, figures, corner_misses in judged:
        say()
        say(f"Corner {session.corner} ({session.seconds:.1f} s)")
        say(f"  {'phase':5} {'flops':>6} {'earliest ps':>12} {'latest ps':>10} {'mean ps':>9} {'spread ps':>10}")
        for phase, values in figures["phases"].items():
            say(f"  {phase:<5} {values['flops']:6} {values['earliest']:12.1f} {values['latest']:10.1f}"
                f" {values['mean']:9.1f} {values['spread']:10.1f}"
                + (f"  ({values['falling']} on the falling edge)" if values["falling"] else ""))
        say(f"  {'phases':8} {'smallest offset ps':>19} {'largest offset ps':>18}")
        for offset in figures["offsets"]:
            say(f"  {offset['from']} to {offset['to']}   {offset['smallest']:19.1f} {offset['largest']:18.1f}")
        record["corners"][session.corner] = {**figures, "seconds": round(session.seconds, 1), "log": session.log}
        misses += corner_misses

    say()
    for miss in misses[:50]:
        say(miss)
    if len(misses) > 50:
        say(f"... and {len(misses) - 50} more misses, all in {os.path.join(args.out, 'summary.json')}")
    record["misses"] = misses
    sta_runs.write_json(args.out, record)
    if misses:
        say(f"CLOCK ARRIVALS FAIL: {len(misses)} misses (spread at most {SPREAD_LIMIT:.0f} ps,"
            f" offsets {PHASE_STEP:.0f} +/- {OFFSET_TOLERANCE:.0f} ps)")
        sta_runs.finish(sta_runs.MISS, summary, args.out)
    say("CLOCK ARRIVALS PASS")
    sta_runs.finish(sta_runs.PASS, summary, args.out)


if __name__ == "__main__":
    sta_runs.guarded(main, "CLOCK ARRIVALS")
