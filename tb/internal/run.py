#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HARNESS = "tb/internal/top_internal_tb.sv"
MODELS = ["sim/kit/asap7_cells_dev.v", "sim/fakeregfile_128x64.sv"]
RUN_SECONDS = 120

# Every check in the harness prints one line at the end of a run, and a run
# that lacks one of them has not been checked.
CHECKS = ["sum_gate", "scan_en_pause", "scan_fill_pause", "scan_fill_mode", "lane_results", "select_choice"]
SUMMARY = re.compile(r"^CHECK (\w+) cycles (\d+) events (\d+)$", re.M)


def sources(design):
    files = []
    for pattern in design["files"]:
        for path in sorted(glob.glob(pattern)) if any(c in pattern for c in "*?[") else [pattern]:
            if path not in files:
                files.append(path)
    return files


def run_name(plusargs):
    return ",".join(argument.lstrip("+") for argument in plusargs.split())


def build(design, out, threads):
    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--Mdir", os.path.join(out, "obj"),
               "--top-module", "top_internal_tb", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-o", "harness"]
    command += MODELS + sources(design) + bench["files"] + [HARNESS]
    log = os.path.join(out, "build.log")
    with open(log, "w") as handle:
        handle.write(shlex.join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit("build failed, see %s" % log)
    return os.path.join(out, "obj", "harness")


def run(binary, out, plusargs, period_ns):
    name = run_name(plusargs)
    log = os.path.join(out, name + ".log")
    command = [binary] + shlex.split(plusargs) + ["+period_ns=%g" % period_ns]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=RUN_SECONDS, text=True)
        text = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        code = None
    with open(log, "w") as handle:
        handle.write(shlex.join(command) + "\n" + text)

    counts = {match.group(1): (int(match.group(2)), int(match.group(3))) for match in SUMMARY.finditer(text)}
    problems = []
    if code is None:
        problems.append("no end within %d s" % RUN_SECONDS)
    elif code != 0:
        problems.append("exit code %d" % code)
    if "BENCH FAIL" in text or "BENCH PASS" not in text:
        problems.append("no BENCH PASS")
    for check in CHECKS:
        if check not in counts:
            problems.append("no summary of check %s" % check)
        elif counts[check][0] == 0:
            problems.append("check %s saw no cycle" % check)
    return name, problems, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/internal")
    parser.add_argument("-j", "--jobs", type=int, default=2)
    parser.add_argument("--only", help="run only the bench runs whose name contains this text")
    args = parser.parse_args()

    os.chdir(ROOT)
    os.makedirs(args.out, exist_ok=True)
    with open("design.json") as handle:
        design = json.load(handle)
    runs = design["bench"]["plusargs"]
    if args.only:
        runs = [plusargs for plusargs in runs if args.only in run_name(plusargs)]
    if not runs:
        raise SystemExit("no bench run selected")
    period_ns = design["clocks"][0]["period_ns"]

    binary = build(design, args.out, min(args.jobs, 2))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda plusargs: run(binary, args.out, plusargs, period_ns), runs))

    # An event is a cycle in which a check had something to judge: a busy sum
    # pipeline, a register change, a result pulse. Each needs one somewhere.
    totals = {check: 0 for check in CHECKS}
    failed = 0
    for name, problems, counts in results:
        for check, (cycles, events) in counts.items():
            if check in totals:
                totals[check] += events
        if problems:
            failed += 1
            print("FAIL %s: %s" % (name, "; ".join(problems)))
        else:
            print("pass %s" % name)
    if len(runs) == len(design["bench"]["plusargs"]):
        for check, events in totals.items():
            if events == 0:
                failed += 1
                print("FAIL check %s judged no event in any run" % check)
    print("internal checks: %d of %d runs passed" % (len(results) - sum(1 for _, problems, _ in results if problems), len(results)))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
