import argparse
import fnmatch
import os
import re
import sys

import odb

TARGET_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 2.0
TARGET_ASPECT = 2.0
ASPECT_TOLERANCE = 0.02
MIN_CHANNEL_UM = 10.0
ROUTING_LAYER = "M5"
SRAM_MASTER = "fakeregfile_128x64"
SRAM_COUNT = 6
CHAINS = 8
CHAIN_BALANCE = 0.05
PIN_GROUPS = [
    ("ring and sequencing", ["ring_*", "seq_*"]),
    ("taps", ["tap_*"]),
    ("clock and reset", ["clk", "rst_n"]),
    ("results", ["res_*"]),
    ("test", ["test_mode", "scan_*"]),
]

failures = []


def report(passed, item, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {item}: {detail}")
    if not passed:
        failures.append(item)


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_exclusions(path):
    exclusions = []
    with open(path) as listing:
        for line in listing:
            if line.strip():
                pattern, reason = line.split(None, 1)
                exclusions.append((pattern, reason.strip()))
    return exclusions


def open_block(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def plain_name(name):
    return name.replace("\\", "")


def area_um2(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def utilization(block):
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            continue
        used += area_um2(block, master)
    core = block.getCoreArea()
    return 100.0 * used / (microns(block, core.dx()) * microns(block, core.dy()))


# SETTINGS
def check_settings(settings):
    value = float(settings.get("CORE_UTILIZATION", "nan"))
    report(abs(value - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE, "config utilization",
           f"CORE_UTILIZATION {value} against {TARGET_UTILIZATION} +-{UTILIZATION_TOLERANCE}")
    value = float(settings.get("CORE_ASPECT_RATIO", "nan"))
    report(abs(value - TARGET_ASPECT) <= ASPECT_TOLERANCE, "config aspect",
           f"CORE_ASPECT_RATIO {value} (height over width) against {TARGET_ASPECT}")
    value = settings.get("MAX_ROUTING_LAYER", "")
    report(value == ROUTING_LAYER, "config routing layers", f"MAX_ROUTING_LAYER {value} against {ROUTING_LAYER}")


# FLOORPLAN
def check_floorplan(block):
    value = utilization(block)
    report(abs(value - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE, "floorplan utilization",
           f"{value:.2f}% of the core against {TARGET_UTILIZATION} +-{UTILIZATION_TOLERANCE}")
    core = block.getCoreArea()
    aspect = core.dy() / core.dx()
    report(abs(aspect - TARGET_ASPECT) <= ASPECT_TOLERANCE, "floorplan aspect",
           f"core {microns(block, core.dx()):.2f} x {microns(block, core.dy()):.2f} um, height over width {aspect:.3f}")


# SRAMS AND CHANNELS
def check_srams(block, halo):
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER]
    report(len(srams) == SRAM_COUNT, "sram count", f"{len(srams)} of {SRAM_MASTER}")
    if not srams:
        return
    for inst in srams:
        orient = inst.getOrient()
        report(orient == "MY", "sram orientation", f"{plain_name(inst.getName())} is {orient}")
        report(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), "sram fixed",
               f"{plain_name(inst.getName())} is {inst.getPlacementStatus()}")

    core = block.getCoreArea()
    columns = {}
    for inst in srams:
        columns.setdefault(inst.getBBox().xMin(), []).append(inst)
    lefts = sorted(columns)
    report(len(lefts) == 2 and all(len(columns[x]) == 3 for x in lefts), "sram columns",
           "columns at x " + ", ".join(f"{microns(block, x):.2f} um ({len(columns[x])})" for x in lefts))
    report(lefts[0] == core.xMin(), "sram west edge",
           f"outer column at {microns(block, lefts[0]):.3f} um, core edge at {microns(block, core.xMin()):.3f} um")

    for inst in srams:
        box = inst.getBBox()
        pins_x = [term.getBBox().xMax() for term in inst.getITerms() if term.getMTerm().getSigType() == "SIGNAL"]
        report(min(pins_x) >= box.xMax() - block.getDbUnitsPerMicron(), "sram pins face east",
               f"{plain_name(inst.getName())} signal pins at x {microns(block, min(pins_x)):.2f} to "
               f"{microns(block, max(pins_x)):.2f} um, right edge {microns(block, box.xMax()):.2f} um")

    # A channel is the run of rows that starts in front of a column's pins.
    for left in lefts:
        column = columns[left]
        right = max(inst.getBBox().xMax() for inst in column)
        bottom = min(inst.getBBox().yMin() for inst in column)
        top = max(inst.getBBox().yMax() for inst in column)
        widths = []
        for row in block.getRows():
            box = row.getBBox()
            if box.yMin() < bottom or box.yMax() > top:
                continue
            if box.xMin() >= right and box.xMin() - right <= 2 * halo:
                widths.append(box.dx())
        narrowest = microns(block, min(widths)) if widths else 0.0
        report(narrowest >= MIN_CHANNEL_UM, "sram channel",
               f"column at x {microns(block, left):.2f} um: narrowest row run in front of the pins "
               f"{narrowest:.2f} um over {len(widths)} rows")

    # Keep-out: no row and no cell within the halo of an SRAM.
    inside = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        cell = inst.getBBox()
        for sram in srams:
            box = sram.getBBox()
            if (cell.xMax() > box.xMin() - halo + 1 and cell.xMin() < box.xMax() + halo - 1
                    and cell.yMax() > box.yMin() - halo + 1 and cell.yMin() < box.yMax() + halo - 1):
                inside.append(plain_name(inst.getName()))
    report(not inside, "sram keep-out", f"{len(inside)} cells inside the halo {inside[:5]}")


# PINS
def check_pins(block):
    die = block.getDieArea()
    positions = {index: [] for index in range(len(PIN_GROUPS))}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes()}
            report(layers == {ROUTING_LAYER}, "supply pins", f"{term.getName()} on {sorted(layers)}")
            continue
        name = term.getName()
        group = next((index for index, (_, patterns) in enumerate(PIN_GROUPS)
                      if any(fnmatch.fnmatchcase(name.split("[")[0], pattern) for pattern in patterns)), None)
        if group is None:
            report(False, "pin group", f"{name} belongs to no group")
            continue
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            report(False, "pin placed", f"{name} has no shape")
            continue
        on_east = all(box.xMax() == die.xMax() for box in boxes)
        layers = {box.getTechLayer().getName() for box in boxes}
        if not on_east:
            report(False, "pin edge", f"{name} is not on the east edge")
        if any(int(layer[1:]) > int(ROUTING_LAYER[1:]) for layer in layers):
            report(False, "pin layer", f"{name} on {sorted(layers)}")
        positions[group].append(sum(box.yMin() + box.yMax() for box in boxes) / (2 * len(boxes)))
    counts = ", ".join(f"{PIN_GROUPS[index][0]} {len(ys)}" for index, ys in positions.items())
    report(all(positions.values()), "pin groups", counts)
    ordered = True
    for index in range(len(PIN_GROUPS) - 1):
        if positions[index] and positions[index + 1] and min(positions[index]) <= max(positions[index + 1]):
            ordered = False
            report(False, "pin order", f"{PIN_GROUPS[index][0]} reaches below {PIN_GROUPS[index + 1][0]}")
    report(ordered, "pin order", "groups from north: " + ", ".join(name for name, _ in PIN_GROUPS))


# SCAN
def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def is_plain_flop(inst):
    return re.match(r"DFF[HL]QN", inst.getMaster().getName()) is not None


def is_lockup(inst, lockup_master):
    # Timing repair may resize the latch, so any drive of its family counts.
    family = lockup_master.split("x")[0] + "x"
    return inst.getMaster().getName().startswith(family)


def is_repeater(inst):
    return re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) is not None


def clock_source(inst):
    # The clock gate, clock mux or port found upstream of the clock pin.
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0]
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        if not is_repeater(driver):
            return driver
        net = driver.findITerm("A").getNet()
    return None


def clock_branch(inst):
    source = clock_source(inst)
    return None if source is None else plain_name(source.getName())


def core_clocked(inst):
    # The scan ports are timed on clk, so chain ends sit on the core clock.
    source = clock_source(inst)
    if isinstance(source, odb.dbBTerm):
        return source.getName() == "clk"
    return source is not None and source.getMaster().getName().startswith("ICG")


def scan_loads(net):
    # Scan inputs, lockups and ports reached from a net through repeaters only.
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for term in current.getBTerms():
            found.append(("port", term))
        for term in current.getITerms():
            if term.isOutputSignal():
                continue
            inst = term.getInst()
            pin = term.getMTerm().getName()
            if is_scan_flop(inst) and pin == "SI":
                found.append(("flop", inst))
            elif is_lockup(inst, LOCKUP_MASTER) and pin == "D":
                found.append(("lockup", inst))
            elif is_repeater(inst):
                pending.append(inst.findITerm("Y").getNet())
    return found


def trace_chain(head):
    members = []
    crossings = []
    net = head.findITerm("Y").getNet()
    branch = None
    for _ in range(100000):
        loads = [load for load in scan_loads(net) if load[0] != "port" or load[1].getName().startswith("scan_out")]
        if len(loads) != 1:
            return members, crossings, None, f"{len(loads)} scan loads after {len(members)} flops"
        kind, item = loads[0]
        if kind == "port":
            return members, crossings, item.getName(), ""
        if kind == "lockup":
            crossings.append(item)
            net = item.findITerm("Q").getNet()
            branch = "lockup"
            continue
        flop_branch = clock_branch(item)
        if branch not in (None, "lockup") and flop_branch != branch:
            return members, crossings, None, f"branch change without lockup at {plain_name(item.getName())}"
        branch = flop_branch
        members.append(item)
        net = item.findITerm("QN").getNet()
    return members, crossings, None, "no end"


def check_scan(block, exclusions, heads_pattern, sync_first_stage):
    plain = [inst for inst in block.getInsts() if is_plain_flop(inst)]
    for inst in plain:
        name = plain_name(inst.getName())
        reason = next((text for pattern, text in exclusions if fnmatch.fnmatchcase(name, pattern)), None)
        report(reason is not None, "scan exclusion", f"{name} kept out: {reason or 'no listed reason'}")

    for inst in block.getInsts():
        name = plain_name(inst.getName())
        if is_scan_flop(inst) and any(fnmatch.fnmatchcase(name, pattern) for pattern, _ in exclusions):
            report(False, "scan exclusion", f"{name} is listed as shift-time but was swapped")

    heads = {}
    for inst in block.getInsts():
        name = plain_name(inst.getName())
        if fnmatch.fnmatchcase(name, heads_pattern):
            index = re.search(r"\[(\d+)\][^\[]*$", name)
            heads[int(index.group(1))] = inst
    report(sorted(heads) == list(range(CHAINS)), "chain heads", f"{len(heads)} heads")

    stitched = set()
    lengths = []
    for chain in sorted(heads):
        members, crossings, end, problem = trace_chain(heads[chain])
        lengths.append(len(members))
        stitched.update(inst.getId() for inst in members)
        report(end == f"scan_out[{chain}]", f"chain {chain}",
               f"{len(members)} flops, {len(crossings)} lockups, ends at {end or problem}")
        if members:
            tail = plain_name(members[-1].getName())
            report(not fnmatch.fnmatchcase(tail, sync_first_stage), f"chain {chain} tail",
                   f"{tail} is {'a' if fnmatch.fnmatchcase(tail, sync_first_stage) else 'no'} synchronizer first stage")
            report(core_clocked(members[0]) and core_clocked(members[-1]), f"chain {chain} ends",
                   f"{plain_name(members[0].getName())} and {tail} on {clock_branch(members[0])} and "
                   f"{clock_branch(members[-1])}")
    scan_flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    missing = [plain_name(inst.getName()) for inst in scan_flops if inst.getId() not in stitched]
    report(not missing, "chains complete", f"{len(scan_flops) - len(missing)} of {len(scan_flops)} scan flops stitched {missing[:5]}")
    if lengths:
        mean = sum(lengths) / len(lengths)
        report(mean > 0 and max(abs(length - mean) for length in lengths) <= CHAIN_BALANCE * mean, "chain balance",
               f"lengths {lengths}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--exclusions", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    arguments = parser.parse_args()

    settings = read_config(arguments.config)
    global LOCKUP_MASTER
    LOCKUP_MASTER = settings["LOCKUP_CELL"]
    check_settings(settings)

    _, floorplan = open_block(arguments.floorplan)
    check_floorplan(floorplan)

    _, placed = open_block(arguments.placed)
    halo = int(float(settings["MACRO_HALO"]) * placed.getDbUnitsPerMicron())
    check_srams(placed, halo)
    check_pins(placed)
    check_scan(placed, read_exclusions(arguments.exclusions), settings["SCAN_HEAD_CELLS"], settings["SYNC_FIRST_STAGE"])

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} misses")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


if __name__ == "__main__":
    main()
