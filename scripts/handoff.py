"""Checks, sign-off record, estimate marks and manifest of the hand-off folder."""
import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
import textwrap

LEVELS = ("willow_lane", "willow_top")
MODES = ("func", "shift", "capture")
CORNERS = {"SS": "slow", "FF": "fast", "TT": "typical"}
RUNS = {
    "willow_lane": "willow_lane-acquisition",
    "willow_lane-shift": "willow_lane-shift",
    "willow_top": "willow_top-acquisition",
    "willow_top-shift": "willow_top-shift",
}
EXCERPTS = ("slack", "clocks", "ir", "power")


def fail(text):
    sys.exit(f"handoff: {text}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(signoff, run):
    path = os.path.join(signoff, run, "report.json")
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        fail(f"cannot read the sign-off record {path}: {error}")
    missing = [key for key in ("verdict", "inputs", "checks") if key not in report]
    if missing:
        fail(f"the sign-off record {path} has no {', '.join(missing)}")
    return report


# SAME BUILD
# The top must have been built on this lane, and every file of the build
# that a sign-off run names among its inputs must be the one that it judged.
# The synthesized netlists are left out, because no view is written from
# them and a new synthesis run starts long before its database replaces the
# routed one.
def check(args):
    if sha256(args.lane_source) != sha256(args.lane_odb):
        fail(f"{args.lane_source} is not {args.lane_odb}: the top was built on another lane database")
    for run in RUNS:
        report = read_report(args.signoff, run)
        named = [path for path in report["inputs"] if path.startswith("build/") and not path.endswith("/synth.v")]
        if not any(path.endswith("/final.odb") for path in named):
            fail(f"the sign-off run {run} names no routed database among its inputs")
        for path in named:
            if not os.path.exists(path):
                fail(f"{path}, an input of the sign-off run {run}, is missing")
            if sha256(path) != report["inputs"][path]:
                fail(f"{path} has changed since the sign-off run {run}")
        print(f"{run}: {len(named)} build inputs match, verdict {report['verdict']}")


# SIGN-OFF RECORD
def record(args):
    folder = os.path.join(args.out, "signoff")
    os.makedirs(folder, exist_ok=True)
    verdicts = []
    excerpts = []
    for run, name in RUNS.items():
        report = read_report(args.signoff, run)
        shutil.copyfile(os.path.join(args.signoff, run, "report.json"), os.path.join(folder, f"{name}.json"))

        verdicts.append(f"{name}, from {args.signoff}/{run}/report.json")
        for check_name, result in report["checks"].items():
            items = result.get("items", [])
            passed = sum(item["status"] == "pass" for item in items)
            verdicts.append(f"  {result['status'].upper():<8} {check_name:<12} {passed} of {len(items)} items passed")
        if report.get("not_run"):
            verdicts.append(f"  not run: {', '.join(report['not_run'])}")
        verdicts.append(f"SIGNOFF {report['verdict']} {name}")
        verdicts.append("")

        for check_name in EXCERPTS:
            if check_name not in report["checks"]:
                continue
            result = report["checks"][check_name]
            excerpts.append(f"{name} {check_name}: {result['status']}")
            for item in result.get("items", []):
                excerpts.append(f"  {item['status']:<5} {item['name']}: {item['text']}")
            for note in result.get("notes", []):
                excerpts.append(f"  note: {note}")
            excerpts.append("")

    with open(os.path.join(folder, "verdicts.txt"), "w") as out:
        out.write("\n".join(verdicts).rstrip() + "\n")
    with open(os.path.join(folder, "excerpts.txt"), "w") as out:
        out.write("\n".join(excerpts).rstrip() + "\n")
    shutil.copyfile(args.csv, os.path.join(folder, "signoff.csv"))
    shutil.copyfile(args.pending, os.path.join(folder, "pending.txt"))


# ESTIMATE MARKS
# Each session of flow/handoff.tcl counts the paths from or to a port that
# pass a cell with a typical view only. A view of the lane is an estimate
# when its mode has such paths, and a view of the top when the lane's view of
# that mode is one or the top has such paths itself.
def typical_paths(work, level, mode):
    path = os.path.join(work, f"{level}_{mode}.typical")
    try:
        with open(path) as source:
            paths, cells = (int(field) for field in source.read().split())
    except (OSError, ValueError) as error:
        fail(f"cannot read the typical-only path count {path}: {error}")
    return paths, cells


def mark(args):
    marked = {}
    for mode in MODES:
        lane_paths, lane_cells = typical_paths(args.work, "willow_lane", mode)
        top_paths, _ = typical_paths(args.work, "willow_top", mode)
        if lane_cells == 0:
            fail(f"the lane's {mode} session found none of the typical-only cells {args.typical_only}")
        lane_reason = ""
        if lane_paths:
            lane_reason = f"in {mode} mode, paths from or to the ports of willow_lane pass {args.typical_only}"
        top_reason = ""
        if lane_paths:
            top_reason = f"it rests on the {mode} view of willow_lane, whose port paths pass {args.typical_only}"
        elif top_paths:
            top_reason = f"in {mode} mode, paths from or to the ports of willow_top pass {args.typical_only}"
        reasons = {"willow_lane": lane_reason, "willow_top": top_reason}
        for level in LEVELS:
            for corner_name in CORNERS.values():
                marked[(level, mode, corner_name)] = reasons[level]

    for (level, mode, corner_name), reason in marked.items():
        if not reason:
            continue
        path = os.path.join(args.out, level, f"{level}_{mode}_{corner_name}.lib")
        with open(path) as source:
            text = source.read()
        line = f"/* Estimate: {reason}, which has a typical view only (marked by make handoff). */\n"
        with open(path, "w") as out:
            out.write(line + text)
    return marked


# CORNERS
# With several corners loaded in one session the fast view gets the slow
# delays. The arcs of the slow and fast views must therefore differ.
def arcs(path):
    with open(path) as source:
        text = source.read()
    start = text.find("cell (")
    if start < 0:
        fail(f"{path} holds no cell")
    return text[start:]


def check_corners(out):
    for level in LEVELS:
        for mode in MODES:
            slow = os.path.join(out, level, f"{level}_{mode}_slow.lib")
            fast = os.path.join(out, level, f"{level}_{mode}_fast.lib")
            if arcs(slow) == arcs(fast):
                fail(f"{fast} has the arcs of {slow}: the view was written with the slow corner loaded")


# MANIFEST
def expected():
    files = {"willow_top/willow_top.gds": "GDS of willow_top, with willow_lane's layout merged in"}
    for level in LEVELS:
        files[f"{level}/{level}.lef"] = f"LEF abstract of {level}"
        files[f"{level}/{level}.v"] = f"final netlist of {level}, without fill, decap and tap cells"
        files[f"{level}/{level}.pg.v"] = f"final netlist of {level} with supply pins"
        for corner in CORNERS:
            files[f"{level}/{level}_{corner}.spef"] = f"parasitics of {level} for the {corner} corner"
        for mode in MODES:
            files[f"{level}/sdc/{level}_{mode}.sdc"] = f"constraints of {level} in {mode} mode"
            for corner, corner_name in CORNERS.items():
                files[f"{level}/{level}_{mode}_{corner_name}.lib"] = f"timing model of {level}, {mode} mode, {corner}"
    files["signoff/verdicts.txt"] = "verdict and check results of each sign-off run"
    files["signoff/excerpts.txt"] = "slack, clock, drop and power items of each sign-off run"
    files["signoff/signoff.csv"] = "recorded sign-off figures"
    files["signoff/pending.txt"] = "open items of the sign-off"
    for name in RUNS.values():
        files[f"signoff/{name}.json"] = f"sign-off report of the run {name}"
    return files


def git_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot read the commit: {error}")
    return commit + (" with local changes" if changed else "")


def readme(args, marked):
    estimates = sorted({f"{level} {mode}" for (level, mode, _), reason in marked.items() if reason})
    if estimates:
        estimate_text = (
            "The views of " + ", ".join(estimates) + " are estimates. Each of these .lib files begins with a "
            "comment line that says so and why.")
    else:
        estimate_text = (
            f"No timing model is marked. In no mode does a path from or to a port of either level pass "
            f"{args.typical_only}, because the lane registers every port at its edge, so the models do not rest "
            f"on its typical-only view. The slack and power figures of the sign-off record rest on it and are estimates.")
    paragraphs = [
        f"These views were written by make handoff from the routed databases of one build, at commit "
        f"{git_commit()}.",
        "\n".join(f"- {level}: {path}, sha256 {sha256(path)[:16]}"
                  for level, path in (("willow_lane", args.lane_odb), ("willow_top", args.top_odb))),
        "The top was built on that lane database, and the lane's views here are the ones that the top was "
        "built and signed off with. Every build file that the sign-off runs name among their inputs is "
        "unchanged since those runs. The verdicts are:",
        "\n".join(f"- {name}: SIGNOFF {read_report(args.signoff, run)['verdict']}" for run, name in RUNS.items()),
        "The design is signed off only when every run says PASS. The open items are in signoff/pending.txt, "
        "and signoff/excerpts.txt holds the slack, clock, drop and power items of each run.",
        "The top's GDS holds the lane's layout, which is not delivered on its own.",
        "Timing models are named by mode and corner. Slow is SS 0.63 V 100 C, fast is FF and typical is TT. "
        "Each was written in an OpenROAD session with that corner alone loaded, from constraints without "
        f"input drivers. The SRAM ({args.typical_only}) has a typical view only, and a timing model is marked "
        f"as an estimate where a path from or to a port passes it. " + estimate_text,
        "The kit has one extraction rule set, so the three SPEF files of a level hold the same parasitics, "
        "written for each corner by the sign-off run. The SDC files were written from the database with the "
        "tree propagated. They keep the input drivers, and name the register nearest the mean clock arrival "
        "as the reference of each port budget.",
        "MANIFEST.tsv lists every file with its size and sha256.",
    ]
    text = "Willow-FAL hand-off views\n\n"
    for paragraph in paragraphs:
        if paragraph.startswith("- "):
            text += paragraph + "\n\n"
        else:
            text += textwrap.fill(paragraph, 76) + "\n\n"
    with open(os.path.join(args.out, "README.txt"), "w") as out:
        out.write(text.rstrip() + "\n")


# LANE VIEWS
# The lane's views are written again from its routed database, and must be
# the ones that the top was built and signed off with.
def check_lane_views(args):
    names = ["willow_lane.lef"] + [f"willow_lane_{mode}_{corner_name}.lib"
                                   for mode in MODES for corner_name in CORNERS.values()]
    for name in names:
        written = os.path.join(args.out, "willow_lane", name)
        used = os.path.join(args.top_views, name)
        if not os.path.isfile(used):
            fail(f"{used}, the view that the top was built with, is missing")
        if sha256(written) != sha256(used):
            fail(f"{written} differs from {used}, the view that the top was built with")


def finish(args):
    files = expected()
    for name in files:
        path = os.path.join(args.out, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
    check_corners(args.out)
    check_lane_views(args)
    marked = mark(args)
    readme(args, marked)
    files["README.txt"] = "what these files are and where they come from"

    rows = ["file\tbytes\tsha256\tcontents"]
    for name in sorted(files):
        path = os.path.join(args.out, name)
        rows.append(f"{name}\t{os.path.getsize(path)}\t{sha256(path)}\t{files[name]}")
    with open(os.path.join(args.out, "MANIFEST.tsv"), "w") as out:
        out.write("\n".join(rows) + "\n")
    print(f"{len(files)} files in {args.out}")


parser = argparse.ArgumentParser()
parser.add_argument("step", choices=("check", "record", "finish"))
parser.add_argument("--out", default="build/handoff")
parser.add_argument("--work", default="build/handoff_work")
parser.add_argument("--signoff", default="build/signoff")
parser.add_argument("--lane-odb", default="build/willow_lane/final.odb")
parser.add_argument("--top-odb", default="build/willow_top/final.odb")
parser.add_argument("--lane-source", default="build/willow_top/views/lane_source.odb")
parser.add_argument("--top-views", default="build/willow_top/views")
parser.add_argument("--csv", default="runs/signoff.csv")
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("--typical-only", default="fakeregfile_128x64")
args = parser.parse_args()

for path in (args.lane_odb, args.top_odb, args.lane_source):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
{"check": check, "record": record, "finish": finish}[args.step](args)
