#!/usr/bin/env python3
"""Earliest and latest arrival at the partitions' input pins in the flat design, by port group.

Each arrival counts from the mean clock arrival at that partition's own flops, which is the
reference of the partition's port budgets (its SDC sets them at the mean arrival). The earliest
arrival at FF is what a minimum input budget may assume and the latest at SS what a maximum
budget must allow, so this report is the derivation of partition budgets from a routed top. It
reports and judges nothing.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sta_runs  # noqa: E402
from sta_runs import RunError  # noqa: E402


def read_session(session):
    sta_runs.check_partitions(session)
    means = {}
    groups = {}
    for line in session.lines:
        if line[0] in ("partitions", "parasitics"):
            continue
        if line[0] == "mean" and len(line) == 3:
            means[line[1]] = sta_runs.field_float(session, line, 2)
        elif line[0] == "pin" and len(line) == 5:
            early = sta_runs.field_float(session, line, 3)
            late = sta_runs.field_float(session, line, 4)
            groups.setdefault(line[2], []).append((early, late, line[1]))
        else:
            raise RunError(f"{session.name}: unparsed result line {' '.join(line)!r}")
    if not means or not groups:
        raise RunError(f"{session.name}: no partition pin arrival")
    return means, groups


def main():
    parser = argparse.ArgumentParser(description="Arrival at the partitions' input pins, flat design.")
    sta_runs.add_input_arguments(parser, ["func", "capture", "shift"], ["SS", "FF"],
                                 "build/flat_timing/boundary")
    args = sta_runs.parse_arguments(parser)
    summary = []

    def say(text=""):
        print(text)
        summary.append(text)

    record = {"corners": {}}
    try:
        sta_runs.check_inputs(args, ["flat"])
        sessions = [sta_runs.Session(args, "boundary_arrivals.tcl", "flat", mode, corner)
                    for mode in args.modes for corner in args.corners]
        failed = sta_runs.run_sessions(sessions, args)
        if failed:
            raise RunError(f"{len(failed)} of {len(sessions)} sessions failed: "
                           + ", ".join(session.name for session in failed))
        results = [(session, *read_session(session)) for session in sessions]
    except RunError as error:
        say(f"BOUNDARY ARRIVALS ERROR: {error}")
        record["error"] = str(error)
        sta_runs.write_json(args.out, record)
        sta_runs.finish(sta_runs.ERROR, summary, args.out)

    say("Arrival at the partitions' input pins, against the mean clock arrival at that partition's flops")
    for session, means, groups in results:
        say()
        say(f"{session.mode} {session.corner}: partitions' flop means "
            + ", ".join(f"{name} {value:.1f} ps" for name, value in sorted(means.items())))
        say(f"  {'port group':28} {'pins':>5} {'earliest ps':>12} {'at':>12} {'latest ps':>10} {'at':>12}")
        entry = {}
        for group, values in sorted(groups.items()):
            early = min(values)
            late = max(values, key=lambda value: value[1])
            say(f"  {group:28} {len(values):5} {early[0]:12.1f} {early[2]:>12} {late[1]:10.1f} {late[2]:>12}")
            entry[group] = {"pins": len(values), "earliest": early[0], "latest": late[1]}
        record["corners"][f"{session.mode} {session.corner}"] = entry
    sta_runs.write_json(args.out, record)
    say()
    say("BOUNDARY ARRIVALS DONE (a report: nothing is judged)")
    sta_runs.finish(sta_runs.PASS, summary, args.out)


if __name__ == "__main__":
    sta_runs.guarded(main, "BOUNDARY ARRIVALS")
