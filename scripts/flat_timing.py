#!/usr/bin/env python3
"""Flat setup and hold of vrf_top with its four partitions, in every mode"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sta_runs  # noqa: E402
from sta_runs import RunError  # noqa: E402

SETUP_CORNERS = ("SS",)
FAR_ENDS = ("port", "top", "partition")


def session_checks(corner):
    return ["setup", "hold"] if corner in SETUP_CORNERS else ["hold"]


def read_session(session):
    checks = session_checks(session.corner)
    partitions = sta_runs.check_partitions(session)
    totals = {}
    boundary = {}
    for line in session.lines:
        keyword = line[0]
        if keyword == "partitions" or keyword == "parasitics":
            continue
        if keyword in checks and len(line) == 3:
            totals[keyword] = {"worst": sta_runs.field_float(session, line, 1),
                               "tns": sta_runs.field_float(session, line, 2)}
        elif keyword in checks and line[1:] == ["none"]:
            raise RunError(f"{session.name}: no {keyword} path is constrained")
        elif keyword == "boundary" and len(line) == 6 and line[5] == "none":
            boundary[tuple(line[1:5])] = None
        elif keyword == "boundary" and len(line) == 8:
            boundary[tuple(line[1:5])] = {
                "slack": sta_runs.field_float(session, line, 5), "start": line[6], "end": line[7]}
        else:
            raise RunError(f"{session.name}: unparsed result line {' '.join(line)!r}")
    for check in checks:
        if check not in totals:
            raise RunError(f"{session.name}: no {check} result")
        for partition in partitions:
            for direction in ("into", "out"):
                if not any(boundary.get((check, partition, direction, far)) for far in FAR_ENDS):
                    raise RunError(f"{session.name}: no {check} path {direction} {partition}")
    return totals, boundary


def main():
    parser = argparse.ArgumentParser(description="Flat setup and hold of vrf_top with its partitions.")
    sta_runs.add_input_arguments(parser, ["func", "capture", "shift"], ["SS", "FF"], "build/flat_timing/flat")
    args = sta_runs.parse_arguments(parser)
    summary = []

    def say(text=""):
        print(text)
        summary.append(text)

    record = {"parasitics": "estimate" if args.estimate else "spef", "sessions": [], "misses": []}
    try:
        sta_runs.check_inputs(args, ["flat"])
        sessions = [sta_runs.Session(args, "flat_timing.tcl", "flat", mode, corner,
                                     {"STA_CHECKS": " ".join(session_checks(corner))})
                    for mode in args.modes for corner in args.corners]
        failed = sta_runs.run_sessions(sessions, args)
        if failed:
            raise RunError(f"{len(failed)} of {len(sessions)} sessions failed: "
                           + ", ".join(session.name for session in failed))
        results = [(session, *read_session(session)) for session in sessions]
    except RunError as error:
        say(f"FLAT TIMING ERROR: {error}")
        record["error"] = str(error)
        sta_runs.write_json(args.out, record)
        sta_runs.finish(sta_runs.ERROR, summary, args.out)

    say()
    say("Flat timing of vrf_top" + (" (placement-stage estimate, no parasitics)" if args.estimate else ""))
    say()
    say(f"{'mode':8} {'corner':6} {'check':6} {'worst slack ps':>15} {'TNS ps':>14} {'session s':>10}")
    misses = []
    for session, totals, boundary in results:
        for check, values in totals.items():
            say(f"{session.mode:8} {session.corner:6} {check:6} {values['worst']:15.2f} {values['tns']:14.2f}"
                f" {session.seconds:10.1f}")
            if values["worst"] < 0:
                misses.append(f"MISS {check} slack {values['worst']:.2f} ps in {session.mode} at {session.corner}"
                              f" (TNS {values['tns']:.2f} ps)")
        record["sessions"].append({
            "mode": session.mode, "corner": session.corner, "seconds": round(session.seconds, 1),
            "checks": totals,
            "boundary": [{"check": check, "partition": partition, "direction": direction, "far_end": far,
                          **(path or {"slack": None})}
                         for (check, partition, direction, far), path in sorted(boundary.items())],
            "log": session.log, "report": session.report})

    say()
    say("Worst paths across the partition boundary")
    say()
    say(f"{'mode':8} {'corner':6} {'check':6} {'partition':12} {'dir':4} {'far end':8} {'slack ps':>10}  path")
    for session, totals, boundary in results:
        for (check, partition, direction, far), path in sorted(boundary.items()):
            prefix = f"{session.mode:8} {session.corner:6} {check:6} {partition:12} {direction:4} {far:8}"
            if path is None and far == "partition":
                continue
            if path is None:
                say(f"{prefix} {'none':>10}")
            else:
                say(f"{prefix} {path['slack']:10.2f}  {path['start']} -> {path['end']}")

    say()
    for miss in misses:
        say(miss)
    record["misses"] = misses
    sta_runs.write_json(args.out, record)
    if misses:
        say(f"FLAT TIMING FAIL: {len(misses)} negative slacks")
        sta_runs.finish(sta_runs.MISS, summary, args.out)
    say("FLAT TIMING PASS")
    sta_runs.finish(sta_runs.PASS, summary, args.out)


if __name__ == "__main__":
    sta_runs.guarded(main, "FLAT TIMING")
