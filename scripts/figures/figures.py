import argparse
import json
import os
import re
import sys

# LIMITS
# Each can be tightened or loosened with --limit NAME=VALUE, which the
# failure runs use. The skew limit is the project's own.
LIMITS = {
    "utilization_target_pct": 52.0,
    "utilization_tolerance_pct": 2.0,
    "hold_buffer_pct": 8.0,
    "slvt_pct": 25.0,
    "decision_latency_cycles": 11,
    "ir_scale": 1.25,
    "ir_drop_pct": 3.0,
    "skew_ps": 30.0,
    "slack_ps": 0.0,
}

LEVELS = ("willow_lane", "willow_top")
RAILS = ("VDD", "VSS")

results = []


def judge(name, passed, value, limit, source, detail=False):
    verdict = {True: "PASS", False: "FAIL", None: "INFO", "open": "OPEN"}[passed]
    results.append((verdict, name, value, limit, source, detail))
    print(f"{verdict}  {name}: {value} ({limit}) from {source}")


def unreadable(name, source, reason):
    judge(name, False, f"cannot read: {reason}", "a figure that cannot be read fails", source)


def split_spec(spec, parts):
    fields = spec.split(":", parts - 1)
    if len(fields) != parts:
        raise SystemExit(f"bad argument {spec}")
    return fields


# LAYOUT
def layout(spec, limits):
    level, stage, path = split_spec(spec, 3)
    name = f"{level} {stage}"
    try:
        with open(path) as source:
            figures = json.load(source)
        cells = figures["standard_cells"]
        cell_area = figures["standard_cell_um2"]
        utilization = figures["utilization_pct"]
        oddities = figures["hold_named_other"]
    except (OSError, ValueError, KeyError) as error:
        unreadable(f"{name} layout", path, error)
        return

    target = limits["utilization_target_pct"]
    tolerance = limits["utilization_tolerance_pct"]
    if level == "willow_lane" and stage == "floorplan":
        judge(f"{name} utilization", abs(utilization - target) <= tolerance, f"{utilization:.2f}%",
              f"{target:g} +-{tolerance:g}%", path)
    else:
        judge(f"{name} utilization", None, f"{utilization:.2f}%", "no limit at this stage", path)
    if stage == "floorplan":
        return

    if cells == 0 or cell_area <= 0:
        unreadable(f"{name} cells", path, "no standard cells")
        return
    if oddities:
        unreadable(f"{name} hold buffers", path, "hold-repair names on cells that are no buffers: " + ", ".join(oddities[:5]))
    else:
        share = 100.0 * figures["hold_buffer_um2"] / cell_area
        judge(f"{name} hold buffers", share < limits["hold_buffer_pct"],
              f"{share:.2f}% ({figures['hold_buffers']} cells, {figures['hold_buffer_um2']:.1f} of {cell_area:.1f} um2)",
              f"under {limits['hold_buffer_pct']:g}%", path)
    share = 100.0 * figures["slvt_cells"] / cells
    judge(f"{name} SLVT share", share <= limits["slvt_pct"],
          f"{share:.2f}% ({figures['slvt_cells']} of {cells} cells)", f"at most {limits['slvt_pct']:g}%", path)


# CLOCKS AT THE LANE BOUNDARY
def read_clock(path):
    registers = None
    pins = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words or words[0] == "level":
                continue
            if words[0] == "registers":
                registers = {key: float(value) for key, value in zip(words[1::2], words[2::2])}
            elif words[0] == "lane_pin":
                pins[words[1]] = float(words[2])
            else:
                raise ValueError(f"unexpected line: {line.strip()}")
    if registers is None or set(registers) != {"count", "min", "mean", "max"}:
        raise ValueError("no register arrivals")
    return registers, pins


def clocks(spec, limits):
    corner, lane_path, top_path = split_spec(spec, 3)
    source = f"{lane_path}, {top_path}"
    try:
        lane, _ = read_clock(lane_path)
        top, pins = read_clock(top_path)
        if sorted(pins) != [f"u_lane{index}" for index in range(8)]:
            raise ValueError(f"lane clock pins {sorted(pins)}")
    except (OSError, ValueError) as error:
        unreadable(f"lane boundary clocks {corner}", source, error)
        return

    judge(f"lane insertion {corner}", None,
          f"{lane['mean']:.1f} ps mean, {lane['min']:.1f} to {lane['max']:.1f} ps over {lane['count']:.0f} registers",
          "from the lane's clk port", lane_path)
    judge(f"top registers {corner}", None,
          f"{top['mean']:.1f} ps mean, {top['min']:.1f} to {top['max']:.1f} ps over {top['count']:.0f} registers",
          "from the top's clk port", top_path)
    sums = {}
    for instance in sorted(pins):
        sums[instance] = pins[instance] + lane["mean"]
        judge(f"{instance} clock {corner}", None,
              f"pin {pins[instance]:.1f} ps + insertion {lane['mean']:.1f} ps = {sums[instance]:.1f} ps "
              f"({pins[instance] + lane['min']:.1f} to {pins[instance] + lane['max']:.1f})",
              "arrival at the copy's registers", top_path, detail=True)

    early = min(pins, key=pins.get)
    late = max(pins, key=pins.get)
    judge(f"lane clock pins {corner}", None,
          f"{pins[early]:.1f} ps at {early} to {pins[late]:.1f} ps at {late}", "arrival at the lanes' clk pins", top_path)
    spread = pins[late] - pins[early]
    judge(f"skew over the eight lanes {corner}", spread <= limits["skew_ps"], f"{spread:.1f} ps",
          f"at most {limits['skew_ps']:g} ps", top_path)
    worst = max(sums, key=lambda instance: abs(sums[instance] - top["mean"]))
    offset = sums[worst] - top["mean"]
    judge(f"skew of lanes against the top {corner}", abs(offset) <= limits["skew_ps"],
          f"{offset:+.1f} ps at {worst}", f"within {limits['skew_ps']:g} ps of the top's mean", source)


# DECISION LATENCY
def latency(spec, limits):
    label, path = split_spec(spec, 2)
    try:
        with open(path) as source:
            text = source.read()
        if "BENCH FAIL" in text:
            raise ValueError("the harness failed: " + text.split("BENCH FAIL")[0].strip().splitlines()[-1])
        match = re.search(r"^FIGURE decision_latency_cycles (\d+)$", text, re.M)
        if not match:
            raise ValueError("no FIGURE decision_latency_cycles line")
        cycles = int(match.group(1))
    except (OSError, ValueError, IndexError) as error:
        unreadable(f"decision latency {label}", path, error)
        return
    judge(f"decision latency {label}", cycles <= limits["decision_latency_cycles"], f"{cycles} cycles",
          f"at most {limits['decision_latency_cycles']} cycles", path)


# IR DROP
def figure_sets(report):
    # Some checks nest their figures by mode and corner; only plain values count.
    for figures in [report.get("figures", {})] + [check.get("figures", {}) for check in report.get("checks", {}).values()]:
        yield {key: value for key, value in figures.items() if not isinstance(value, dict)}


def text_drops(path, workload):
    # The own drop check's report: one table row per workload and rail.
    power = None
    drops = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) >= 5 and fields[0] == workload and fields[1] in RAILS:
                try:
                    power, millivolts, percent = float(fields[2]), float(fields[3]), float(fields[4])
                except ValueError:
                    raise ValueError(f"unparsed drop row: {line.strip()}")
                drops[fields[1]] = (percent, millivolts, None)
    for rail in RAILS:
        if rail not in drops:
            raise ValueError(f"no {workload} drop for {rail}")
    return power, drops


def rail_drops(path, workload):
    if path.endswith(".txt"):
        return text_drops(path, workload)
    with open(path) as source:
        report = json.load(source)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError("no ir check in the report")
    # A drop that the pending list holds is still a measured drop.
    if check.get("status") not in ("pass", "fail", "open"):
        raise ValueError(f"ir check status {check.get('status')}")
    power = None
    for figures in figure_sets(report):
        if isinstance(figures.get("power_mw"), (int, float, str)):
            power = float(figures["power_mw"])

    # A rail's drop is its own figure where the report gives one, else the
    # figures in the text of the item that names it.
    # A rail whose item stands on the pending list with a 'tool:' reason
    # carries that reason along.
    tool_rails = {}
    for item in check.get("items", []):
        for rail in RAILS:
            if re.search(rf"(^|\W){rail}($|\W)", item.get("name", "")) and str(item.get("pending", "")).startswith("tool:"):
                tool_rails[rail] = item["pending"]

    drops = {}
    for rail in RAILS:
        for figures in figure_sets(report):
            if f"ir_drop_pct_{rail}" in figures:
                drops[rail] = (float(figures[f"ir_drop_pct_{rail}"]), figures.get(f"ir_drop_mv_{rail}"), tool_rails.get(rail))
        if rail in drops:
            continue
        for item in check.get("items", []):
            if re.search(rf"(^|\W){rail}($|\W)", item.get("name", "")):
                percent = re.search(r"(-?\d+(?:\.\d+)?)\s*%", item.get("text", ""))
                millivolts = re.search(r"(-?\d+(?:\.\d+)?)\s*mV", item.get("text", ""))
                if not percent:
                    raise ValueError(f"unparsed ir item {item.get('name')}: {item.get('text')}")
                drops[rail] = (float(percent.group(1)), float(millivolts.group(1)) if millivolts else None,
                               tool_rails.get(rail))
        if rail not in drops:
            raise ValueError(f"no drop for {rail}")
    return power, drops


def ir_drop(specs, limits, label="", standin=False):
    runs = {}
    missing = 0
    for spec in specs:
        level, workload, path = split_spec(spec, 3)
        try:
            runs[(level, workload)] = rail_drops(path, workload)
        except (OSError, ValueError, TypeError) as error:
            unreadable(f"IR drop {level} {workload}{label}", path, error)
            missing += 1
    if missing:
        return
    workloads = sorted({workload for _, workload in runs})
    if sorted(runs) != sorted((level, workload) for level in LEVELS for workload in workloads) or len(workloads) != 2:
        unreadable("IR drop", ", ".join(specs), "both workloads of both levels are needed")
        return

    for rail in RAILS:
        total = 0.0
        parts = []
        tool = False
        for level in LEVELS:
            # Static drop scales with current, so the heavier workload is the
            # one with the larger drop on this rail.
            workload = max(workloads, key=lambda name: runs[(level, name)][1][rail][0])
            power, drops = runs[(level, workload)]
            percent, millivolts, reason = drops[rail]
            tool = tool or any(runs[(level, name)][1][rail][2] for name in workloads)
            total += percent
            shown = f"{millivolts:g} mV, " if millivolts is not None else ""
            parts.append(f"{level} {percent:.3f}% ({shown}{workload}, {power} mW)")
        scaled = limits["ir_scale"] * total
        passed = scaled <= limits["ir_drop_pct"]
        limit = f"at most {limits['ir_drop_pct']:g}%"
        # A miss that rests on a sign-off drop listed as a fault of the tool
        # stays open, and the own check's row below judges the same sum.
        if not passed and tool and standin:
            passed = "open"
            limit += "; sign-off's drop is a 'tool:' row, judged by the own top drop check"
        judge(f"IR drop {rail} at {limits['ir_scale']:g} times{label}", passed,
              f"{scaled:.3f}% = {limits['ir_scale']:g} x ({' + '.join(parts)})", limit, ", ".join(specs))


# FLAT TIMING
def read_flat(path):
    mode = corner = setup = hold = None
    unconstrained = 0
    with open(path) as source:
        for line in source:
            match = re.match(r"flat mode (\w+) corner (\w+) clocks (\w+)", line)
            if match:
                mode, corner, clocks_kind = match.groups()
            match = re.match(r"worst slack (max|min) (\S+)", line)
            if match:
                value = float(match.group(2))
                if match.group(1) == "max":
                    setup = value
                else:
                    hold = value
            match = re.match(r"Warning: There are (\d+) unconstrained endpoints", line)
            if match:
                unconstrained = int(match.group(1))
            if line.startswith("Error") or "Error:" in line:
                raise ValueError(line.strip())
    if None in (mode, corner, setup, hold):
        raise ValueError("no worst slacks in the log")
    return mode, corner, clocks_kind, setup, hold, unconstrained


def flat(specs, signoff_specs, limits):
    given = dict(split_spec(spec, 2) for spec in signoff_specs)
    reports = {}
    for level in LEVELS:
        if level not in given:
            unreadable(f"sign-off slacks of {level}", "--signoff", "no report given")
            continue
        try:
            with open(given[level]) as source:
                reports[level] = (given[level], json.load(source))
        except (OSError, ValueError) as error:
            unreadable(f"sign-off slacks of {level}", given[level], error)

    for path in specs:
        try:
            mode, corner, clocks_kind, setup, hold, unconstrained = read_flat(path)
        except (OSError, ValueError) as error:
            unreadable(f"flat timing {os.path.basename(path)}", path, error)
            continue
        for kind, value in (("setup", setup), ("hold", hold)):
            judge(f"flat {kind} {mode} {corner}", value >= limits["slack_ps"],
                  f"{value:.1f} ps, {clocks_kind} clocks, {unconstrained} unconstrained endpoints",
                  f"at least {limits['slack_ps']:g} ps", path)
            for level, (report_path, report) in sorted(reports.items()):
                key = f"{kind}_slack_{mode}_{ {'slow': 'SS', 'fast': 'FF'}.get(corner, corner)}_ns"
                own = None
                for figures in figure_sets(report):
                    if key in figures:
                        own = 1000.0 * float(figures[key])
                if own is None:
                    unreadable(f"flat {kind} {mode} {corner} against {level}", report_path, f"no figure {key}")
                    continue
                judge(f"flat {kind} {mode} {corner} against {level}", None,
                      f"flat {value:.1f} ps, {level} alone {own:.1f} ps, difference {value - own:+.1f} ps",
                      "compared", report_path)


# RECORD
# The summary leaves out the rows that only detail another.
def record(path, inputs):
    lines = [
        "Figures",
        "=======",
        "",
        "Generated by scripts/figures/figures.py from these inputs:",
        "",
    ]
    lines += [f"- ``{name}``" for name in inputs]
    lines += [
        "",
        "The verdict of every row, with the intermediate files that it read, is in",
        "``build/figures/figures.txt``.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - figure",
        "     - value",
        "     - limit",
        "     - result",
    ]
    for verdict, name, value, limit, _, detail in results:
        if not detail:
            lines += [f"   * - {name}", f"     - {value}", f"     - {limit}", f"     - {verdict}"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", action="append", default=[], metavar="LEVEL:STAGE:JSON")
    parser.add_argument("--clock", action="append", default=[], metavar="CORNER:LANE_TXT:TOP_TXT")
    parser.add_argument("--latency", action="append", default=[], metavar="LABEL:LOG")
    parser.add_argument("--ir", action="append", default=[], metavar="LEVEL:WORKLOAD:REPORT_JSON")
    parser.add_argument("--ir-standin", action="append", default=[], metavar="LEVEL:WORKLOAD:REPORT",
                        help="a drop from the project's own check, judged again in place of that --ir run")
    parser.add_argument("--flat", action="append", default=[], metavar="LOG")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL:REPORT_JSON")
    parser.add_argument("--limit", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--out", required=True)
    parser.add_argument("--record")
    parser.add_argument("--source", action="append", default=[], metavar="PATH",
                        help="an input of the measurements, named in the record")
    args = parser.parse_args()

    limits = dict(LIMITS)
    for setting in args.limit:
        name, value = setting.split("=", 1)
        if name not in limits:
            raise SystemExit(f"unknown limit {name}")
        limits[name] = type(limits[name])(value)
        print(f"limit {name} set to {value}")

    for spec in args.layout:
        layout(spec, limits)
    for spec in args.clock:
        clocks(spec, limits)
    for spec in args.latency:
        latency(spec, limits)
    if args.ir:
        ir_drop(args.ir, limits, standin=bool(args.ir_standin))
    if args.ir_standin:
        replaced = {tuple(split_spec(spec, 3)[:2]): spec for spec in args.ir_standin}
        specs = [replaced.pop(tuple(split_spec(spec, 3)[:2]), spec) for spec in args.ir]
        if replaced:
            raise SystemExit(f"--ir-standin without a matching --ir run: {', '.join(replaced.values())}")
        ir_drop(specs, limits, " (own top drop check)")
    if args.flat:
        flat(args.flat, args.signoff, limits)
    if not results:
        raise SystemExit("no figure was asked for")

    failed = sum(verdict == "FAIL" for verdict, *_ in results)
    passed = sum(verdict == "PASS" for verdict, *_ in results)
    opened = sum(verdict == "OPEN" for verdict, *_ in results)
    with open(args.out, "w") as out:
        for verdict, name, value, limit, source, _ in results:
            out.write(f"{verdict}  {name}: {value} ({limit}) from {source}\n")
        out.write(f"{passed} passed, {failed} failed, {opened} open on a 'tool:' row\n")
    if args.record:
        if not args.source:
            raise SystemExit("--record needs the inputs as --source")
        record(args.record, args.source)
    print(f"{passed} passed, {failed} failed, {opened} open on a 'tool:' row")
    sys.exit(1 if failed else 0)


main()
