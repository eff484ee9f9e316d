"""sta sessions over modes and corners, shared by the flat timing and clock scripts"""

import concurrent.futures
import glob
import json
import os
import shutil
import signal
import subprocess
import sys
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PARTITION_COUNT = 4
MAX_JOBS = 4

# Exit codes
PASS = 0
MISS = 1
ERROR = 2


class RunError(Exception):
    """An input, a session or a report that the run cannot do without"""


def add_input_arguments(parser, modes, corners, out):
    def env(name, default):
        return os.environ.get(name, default)

    inputs = parser.add_argument_group("inputs")
    inputs.add_argument("--quadrant-netlist", default=env("QUADRANT_NETLIST", "build/vrf_quadrant/final.v"))
    inputs.add_argument("--top-netlist", default=env("TOP_NETLIST", "build/vrf_top/final.v"))
    inputs.add_argument("--quadrant-spef", default=env("QUADRANT_SPEF", "build/vrf_quadrant/final.spef"))
    inputs.add_argument("--top-spef", default=env("TOP_SPEF", "build/vrf_top/final.spef"))
    inputs.add_argument("--estimate", action="store_true",
                        help="placement-stage estimate: read no SPEF and time pin loads only")
    inputs.add_argument("--sdc-dir", default=env("SDC_DIR", "flow/sdc"))
    inputs.add_argument("--lib-dir", default=env("LIB_DIR", f"{FLOW_HOME}/platforms/asap7/lib/NLDM"))
    runs = parser.add_argument_group("sessions")
    runs.add_argument("--modes", default=",".join(modes), help="default: %(default)s")
    runs.add_argument("--corners", default=",".join(corners), help="default: %(default)s")
    runs.add_argument("--out", default=out, help="default: %(default)s")
    runs.add_argument("--jobs", type=int, default=MAX_JOBS, help="sessions at once, at most 4")
    runs.add_argument("--timeout", type=int, default=7200, help="seconds for each session")


def parse_arguments(parser):
    args = parser.parse_args()
    args.modes = [mode for mode in args.modes.split(",") if mode]
    args.corners = [corner.upper() for corner in args.corners.split(",") if corner]
    args.jobs = max(1, min(args.jobs, MAX_JOBS))
    for name in ("quadrant_netlist", "top_netlist", "quadrant_spef", "top_spef", "sdc_dir", "lib_dir", "out"):
        setattr(args, name, os.path.abspath(os.path.join(ROOT, getattr(args, name))))
    return args


def corner_liberty(lib_dir, corner):
    """The kit's cell Liberty of one corner, then the SRAM's typical view"""
    files = []
    seen = set()
    for vt in ("RVT", "LVT", "SLVT"):
        found = sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_*_{vt}_{corner}_nldm_2*.lib*"))
        found = [path for path in found if "FAKE" not in os.path.basename(path)]
        if not found:
            raise RunError(f"no {vt} Liberty for corner {corner} in {lib_dir}")
        # Some releases are links to a newer file of the same cells, which must be read once.
        for path in found:
            real = os.path.realpath(path)
            if real not in seen:
                seen.add(real)
                files.append(path)
    sram = f"{lib_dir}/fakeram7_64x256.lib"
    if not os.path.isfile(sram):
        raise RunError(f"no SRAM Liberty {sram}")
    return files + [sram]


def check_inputs(args, levels):
    """Each input file that the sessions will read; missing ones stop the run"""
    needed = [("partition netlist", args.quadrant_netlist)]
    if "flat" in levels:
        needed.append(("top netlist", args.top_netlist))
    if not args.estimate:
        needed.append(("partition SPEF", args.quadrant_spef))
        if "flat" in levels:
            needed.append(("top SPEF", args.top_spef))
    for level in levels:
        design = "vrf_top" if level == "flat" else level
        for mode in args.modes:
            needed.append((f"{design} {mode} constraints", sdc_path(args, design, mode)))
    missing = []
    print("Inputs:")
    for label, path in needed:
        present = os.path.isfile(path)
        print(f"  {label:32} {path}{'' if present else '  (missing)'}")
        if not present:
            missing.append(f"{label} {path}")
    if args.estimate:
        print("  parasitics                       none: placement-stage estimate with pin loads only")
    for corner in args.corners:
        files = corner_liberty(args.lib_dir, corner)
        label = f"Liberty at {corner}"
        print(f"  {label:32} {len(files)} files in {args.lib_dir}:")
        print("    " + " ".join(os.path.basename(path) for path in files))
    if missing:
        hint = "" if args.estimate or not any("SPEF" in item for item in missing) else \
            "; without extracted parasitics only a placement-stage estimate can run (--estimate)"
        raise RunError("missing " + ", ".join(missing) + hint)
    if not shutil.which("sta"):
        raise RunError("sta is not on PATH")


def sdc_path(args, design, mode):
    return os.path.join(args.sdc_dir, f"{design}_{mode}.sdc")


class Session:
    def __init__(self, args, script, level, mode, corner, extra=None):
        self.level = level
        self.mode = mode
        self.corner = corner
        self.name = f"{level}_{mode}_{corner}"
        self.script = str(ROOT / "scripts" / script)
        self.log = os.path.join(args.out, f"{self.name}.log")
        self.result = os.path.join(args.out, f"{self.name}.result")
        self.report = os.path.join(args.out, f"{self.name}.rpt")
        design = "vrf_top" if level == "flat" else level
        # VRF_TIMING_VIEW takes the clock port drivers out of the SDC, which only a timing view wants.
        self.env = {name: value for name, value in os.environ.items() if name != "VRF_TIMING_VIEW"}
        self.env.update({
            "STA_LEVEL": level,
            "STA_MODE": mode,
            "STA_CORNER": corner,
            "STA_LIBERTY": " ".join(corner_liberty(args.lib_dir, corner)),
            "STA_QUADRANT_NETLIST": args.quadrant_netlist,
            "STA_TOP_NETLIST": args.top_netlist,
            "STA_QUADRANT_SPEF": "" if args.estimate else args.quadrant_spef,
            "STA_TOP_SPEF": "" if args.estimate else args.top_spef,
            "STA_ESTIMATE": "1" if args.estimate else "0",
            "STA_SDC": sdc_path(args, design, mode),
            "STA_RESULT": self.result,
            "STA_REPORT": self.report,
        })
        self.env.update(extra or {})
        self.error = None
        self.seconds = 0.0
        self.lines = []


def run_one(session, timeout):
    for path in (session.result, session.report):
        if os.path.exists(path):
            os.remove(path)
    started = time.monotonic()
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", session.script]
    with open(session.log, "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, env=session.env, stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            status = None
    session.seconds = time.monotonic() - started
    if status is None:
        session.error = f"timed out after {timeout} s"
    elif status != 0:
        session.error = f"sta exited with {status}"
    return session


def run_sessions(sessions, args):
    os.makedirs(args.out, exist_ok=True)
    print(f"Running {len(sessions)} sta sessions, {args.jobs} at a time, logs in {args.out}")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for session in pool.map(lambda item: run_one(item, args.timeout), sessions):
            state = "done" if session.error is None else f"FAILED ({session.error})"
            print(f"  {session.name:28} {session.seconds:7.1f} s  {state}")
    for session in sessions:
        if session.error is None:
            read_result(session)
    failed = [session for session in sessions if session.error]
    for session in failed:
        print(f"\n--- {session.name}: {session.error}; end of {session.log}")
        with open(session.log, errors="replace") as log:
            tail = log.readlines()[-15:]
        print("".join(tail), end="")
    return failed


def read_result(session):
    """The session's result lines, each a list of fields; the last must be 'end'"""
    if not os.path.isfile(session.result):
        session.error = "wrote no results"
        return
    with open(session.result) as result:
        lines = [line.rstrip("\n").split("\t") for line in result]
    if not lines or lines[-1] != ["end"]:
        session.error = "results end early"
        return
    session.lines = lines[:-1]


def field_float(session, line, index):
    try:
        return float(line[index])
    except (IndexError, ValueError):
        raise RunError(f"{session.name}: unreadable result line {' '.join(line)!r}")


def check_partitions(session):
    found = [line[1:] for line in session.lines if line[0] == "partitions"]
    if not found:
        raise RunError(f"{session.name}: no partition list")
    if session.level == "flat" and len(found[0]) != PARTITION_COUNT:
        raise RunError(f"{session.name}: {len(found[0])} partition instances ({' '.join(found[0])}),"
                       f" expected {PARTITION_COUNT}")
    return found[0]


def write_json(out, record):
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "summary.json"), "w") as output:
        json.dump(record, output, indent=2)


def finish(status, summary_lines, out):
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "summary.txt"), "w") as summary:
        summary.write("\n".join(summary_lines) + "\n")
    sys.exit(status)


def guarded(main, title):
    """Run a driver; an unexpected exception is an error of the run, never a miss"""
    try:
        main()
    except SystemExit:
        raise
    except BaseException:
        traceback.print_exc()
        print(f"{title} ERROR: the script stopped unexpectedly")
        sys.exit(ERROR)
