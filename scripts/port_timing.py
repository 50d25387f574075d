#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

MODES = ("func", "shift", "capture")
LINE = re.compile(r"^port (\w+) (\S+) (timed|untimed)$")


def read_expected(path):
    expected = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) < 3 or fields[0] not in MODES:
            sys.exit(f"{path}:{number}: expected 'mode port reason', got: {line}")
        expected[(fields[0], fields[1])] = fields[2]
    return expected


def run_mode(mode, args, sdc_dir, log_dir):
    env = dict(os.environ, PORT_MODE=mode, PORT_SDC_DIR=sdc_dir,
               PORT_NETLIST=args.netlist, PORT_VIEWS=args.views)
    log = os.path.join(log_dir, f"port_timing_{mode}.log")
    with open(log, "w") as out:
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "scripts/port_timing.tcl"],
                                    env=env, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return None, f"{mode}: sta timed out after {args.timeout} s (log {log})"
    if result.returncode:
        return None, f"{mode}: sta exited {result.returncode} (log {log})"
    ports = {}
    done = False
    for line in open(log):
        line = line.rstrip("\n")
        match = LINE.match(line)
        if match:
            if match.group(1) != mode:
                return None, f"{mode}: line of another mode: {line}"
            ports.setdefault(match.group(2), set()).add(match.group(3))
        elif line == f"port_timing done {mode}":
            done = True
    if not done:
        return None, f"{mode}: sta stopped before the end (log {log})"
    if not ports:
        return None, f"{mode}: no input port reported (log {log})"
    return ports, None


def check(args, sdc_dir, log_dir):
    expected = read_expected(args.expected)
    failures = []
    for mode in MODES:
        ports, error = run_mode(mode, args, sdc_dir, log_dir)
        if error:
            failures.append(error)
            continue
        for port, states in sorted(ports.items()):
            listed = (mode, port) in expected
            if states == {"timed"}:
                state = "timed"
            elif states == {"untimed"}:
                state = "untimed"
            else:
                state = "partly timed"
            print(f"{mode:8} {port:16} {state}{'  (listed untimed)' if listed else ''}")
            if state == "timed" and listed:
                failures.append(f"{mode}: {port} is timed but listed as untimed")
            elif state != "timed" and not listed:
                failures.append(f"{mode}: {port} is {state} and not listed with a reason")
        for (listed_mode, port) in expected:
            if listed_mode == mode and port not in ports:
                failures.append(f"{mode}: listed port {port} is not an input")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/willow_top/synth.v")
    parser.add_argument("--views", default="build/willow_top/views")
    parser.add_argument("--expected", default="tests/port_timing/untimed.txt")
    parser.add_argument("--sdc-dir", default="constraints/willow_top")
    parser.add_argument("--out", default="build/port_timing")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--self-test", action="store_true",
                        help="hold scan_en in shift by case analysis and expect a failure")
    args = parser.parse_args()
    for path in (args.netlist, args.expected):
        if not os.path.isfile(path):
            sys.exit(f"port_timing: {path} is missing")
    os.makedirs(args.out, exist_ok=True)

    if args.self_test:
        with tempfile.TemporaryDirectory() as bad:
            for name in os.listdir(args.sdc_dir):
                shutil.copy(os.path.join(args.sdc_dir, name), bad)
            with open(os.path.join(bad, "shift.sdc"), "a") as sdc:
                sdc.write("set_case_analysis 1 [get_ports scan_en]\n")
            failures = check(args, bad, args.out)
        wanted = "shift: scan_en is untimed and not listed with a reason"
        if wanted in failures:
            print(f"port_timing self-test: passed (the held scan_en failed: {wanted})")
            return 0
        print("port_timing self-test: FAILED, the held scan_en was not caught:", failures)
        return 1

    failures = check(args, args.sdc_dir, args.out)
    for failure in failures:
        print("FAIL", failure)
    print("port_timing:", "FAILED" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
