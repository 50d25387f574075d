import argparse
import json
import os
import re

import odb

PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")
DELAY_MASTER = re.compile(r"^HB\d")
BUFFER_MASTER = re.compile(r"^(BUF|HB)")


def open_block(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    if block is None:
        raise ValueError(f"{path} holds no block")
    return block


def area_um2(block, master):
    micron = block.getDbUnitsPerMicron()
    return master.getWidth() / micron * master.getHeight() / micron


def measure(path, hold_pattern):
    block = open_block(path)
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    figures = {
        "database": path,
        "design": block.getName(),
        "core_um2": core.dx() / micron * core.dy() / micron,
        "standard_cells": 0,
        "standard_cell_um2": 0.0,
        "taps": 0,
        "tap_um2": 0.0,
        "macros": 0,
        "macro_um2": 0.0,
        "slvt_cells": 0,
        "hold_buffers": 0,
        "hold_buffer_um2": 0.0,
        "hold_named_other": [],
    }

    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        name = master.getName()
        area = area_um2(block, master)

        # PHYSICAL CELLS
        if kind == "CORE_WELLTAP":
            figures["taps"] += 1
            figures["tap_um2"] += area
            continue
        if kind in PHYSICAL_TYPES:
            continue
        if master.isBlock():
            figures["macros"] += 1
            figures["macro_um2"] += area
            continue
        if not kind.startswith("CORE"):
            raise ValueError(f"{inst.getName()} is a {name} of class {kind}, which no figure counts")

        # STANDARD CELLS
        figures["standard_cells"] += 1
        figures["standard_cell_um2"] += area
        if name.endswith("_SL"):
            figures["slvt_cells"] += 1

        # HOLD REPAIR
        # repair_timing -hold names its buffers hold1, hold2 and so on. A
        # delay cell is a hold fix wherever it stands, because the flow keeps
        # them out of every other repair.
        held = hold_pattern.fullmatch(inst.getName().replace("\\", "")) is not None
        if held and not BUFFER_MASTER.match(name):
            figures["hold_named_other"].append(f"{inst.getName()} ({name})")
        elif held or DELAY_MASTER.match(name):
            figures["hold_buffers"] += 1
            figures["hold_buffer_um2"] += area

    used = figures["standard_cell_um2"] + figures["tap_um2"] + figures["macro_um2"]
    figures["utilization_pct"] = 100.0 * used / figures["core_um2"]
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--hold-pattern", default=r"hold\d+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    figures = measure(args.odb, re.compile(args.hold_pattern))
    figures["level"] = args.level
    figures["stage"] = args.stage
    figures["hold_pattern"] = args.hold_pattern
    with open(args.out, "w") as out:
        json.dump(figures, out, indent=1)
    print(json.dumps(figures, indent=1))


main()
