#!/usr/bin/env python3
"""Judges a bench build whose only failures may be a miss listed in signoff/pending.

    bench_misses.py BUILD_FOLDER RUNS KEY PATTERN [PATTERN ...]

BUILD_FOLDER holds one log per run of tb/run_bench.sh. The build passes when every run ends in
BENCH PASS or fails only on lines that match a PATTERN, when KEY stands in signoff/pending, and
when at least one run still shows the miss (else the pending row is stale). Anything else fails:
another failure, a run that never reached its verdict, a missing log or a missing row.
"""

import os
import re
import sys

FAILURE = re.compile(r"BENCH FAIL|%Error|Assertion failed")
FINISH = re.compile(r"^- .*: Verilog \$finish|^- S i m u l a t i o n")


def judge_log(path, patterns):
    """('pass' | 'listed' | 'fail', [lines])"""
    with open(path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    failures = [line for line in lines if FAILURE.search(line)]
    others = [line for line in failures if not any(pattern.search(line) for pattern in patterns)]
    before_finish = []
    for line in lines:
        if FINISH.search(line):
            break
        before_finish.append(line)
    verdict = before_finish[-1].strip() if before_finish else ""
    if others:
        return "fail", others
    if failures:
        return ("listed", failures) if verdict == "BENCH FAIL" or verdict.startswith("BENCH FAIL") else \
            ("fail", failures + [f"no verdict at the end of the run (last line {verdict!r})"])
    if verdict == "BENCH PASS":
        return "pass", []
    return "fail", [f"no verdict at the end of the run (last line {verdict!r})"]


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    folder, runs, key = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    patterns = [re.compile(text) for text in sys.argv[4:]]
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    misses = []
    pending = os.path.join(root, "signoff", "pending")
    with open(pending) as handle:
        if not any(line.split()[:1] == [key] for line in handle):
            misses.append(f"MISS no row {key} in signoff/pending for the listed failures")
    logs = sorted(name for name in os.listdir(folder) if name.endswith(".log") and name != "build.log")
    if len(logs) != runs:
        misses.append(f"MISS {len(logs)} run logs in {folder}, expected {runs}")
    listed = 0
    for name in logs:
        verdict, lines = judge_log(os.path.join(folder, name), patterns)
        print(f"  {verdict:6} {name}")
        for line in lines[:5]:
            print(f"           {line.strip()}")
        if verdict == "fail":
            misses.append(f"MISS {name} fails beyond the listed miss {key}")
        listed += verdict == "listed"
    if not listed:
        misses.append(f"MISS no run shows the listed miss {key}: take it off signoff/pending")
    for miss in misses:
        print(miss)
    print(f"BENCH MISSES {'FAIL' if misses else 'PASS'}: {listed} runs fail only on the listed miss {key}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
