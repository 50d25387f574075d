"""Well taps of a level's GDS, flat.

Every n-well of the flattened layout, merged, must hold the n-well contact
of a tap cell: the active shape of a TAPCELL* cell that lies inside n-well.
The top's lanes are read through their own layouts, so their interior wells
count as well. Exit 0 when every well has a tap, 1 when one has none or
when the layout cannot be judged (no n-well, no tap cell, an unreadable
file).

    $PYTHON_EXE scripts/well_taps.py LAYOUT.gds [--self-test]

--self-test builds two small layouts, one with a tap in its well and one
without, and checks that the first passes and the second fails.
"""

import sys

import klayout.db as db

NWELL = (1, 0)
ACTIVE = (11, 0)
TAP_PREFIX = "TAPCELL"


def judge(layout):
    """(n-wells, tap cells, untapped well boxes in um), or an error text."""
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        return "the layout has %d top cells, not one" % len(top_cells)
    top = top_cells[0]
    nwell_layer = layout.find_layer(*NWELL)
    active_layer = layout.find_layer(*ACTIVE)
    if nwell_layer is None or active_layer is None:
        return "the layout has no n-well (%d/%d) or active (%d/%d) layer" % (NWELL + ACTIVE)
    wells = db.Region(top.begin_shapes_rec(nwell_layer)).merged()
    contacts = db.Region()
    taps = 0
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        instance = iterator.current_inst_element().inst()
        cell = layout.cell(instance.cell_index)
        if cell.name.startswith(TAP_PREFIX):
            transform = iterator.trans() * instance.cplx_trans
            for shape in cell.shapes(active_layer).each():
                contacts.insert(shape.polygon.transformed(transform))
            taps += 1
        iterator.next()
    if wells.is_empty():
        return "the layout has no n-well"
    if taps == 0:
        return "the layout has no %s* cell" % TAP_PREFIX
    untapped = wells.not_interacting(contacts & wells)
    to_um = db.CplxTrans(layout.dbu)
    return wells.count(), taps, [polygon.bbox().transformed(to_um) for polygon in untapped.each()]


def report(path, layout):
    result = judge(layout)
    if isinstance(result, str):
        print("FAIL %s: %s" % (path, result))
        return False
    wells, taps, untapped = result
    if untapped:
        print("FAIL %s: %d of %d n-wells hold no tap contact (%d tap cells), first at %s"
              % (path, len(untapped), wells, taps, ", ".join(str(box) for box in untapped[:5])))
        return False
    print("PASS %s: each of %d n-wells holds a tap contact (%d tap cells)" % (path, wells, taps))
    return True


def sample(with_tap):
    """A top cell with one n-well row and, if asked, a tap cell inside it."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    nwell = layout.layer(*NWELL)
    active = layout.layer(*ACTIVE)
    top.shapes(nwell).insert(db.Box(0, 135, 10000, 270))
    tap = layout.create_cell(TAP_PREFIX + "_sample")
    tap.shapes(nwell).insert(db.Box(0, 135, 108, 270))
    tap.shapes(active).insert(db.Box(46, 162, 62, 243))
    tap.shapes(active).insert(db.Box(46, 27, 62, 108))
    if with_tap:
        top.insert(db.CellInstArray(tap.cell_index(), db.Trans(db.Point(5000, 0))))
    else:
        # A tap cell elsewhere, whose n-well contact reaches no well of the row.
        top.insert(db.CellInstArray(tap.cell_index(), db.Trans(db.Point(5000, 2000))))
    return layout


def self_test():
    good = report("sample with a tap", sample(True))
    bad = report("sample without a tap", sample(False))
    if good and not bad:
        print("PASS self-test: the sample with a tap passes and the one without fails")
        return True
    print("FAIL self-test: expected pass then fail, got %s then %s" % (good, bad))
    return False


def main(arguments):
    if arguments == ["--self-test"]:
        return 0 if self_test() else 1
    if len(arguments) != 1:
        print(__doc__)
        return 1
    layout = db.Layout()
    try:
        layout.read(arguments[0])
    except Exception as error:  # an unreadable layout cannot pass
        print("FAIL %s: %s" % (arguments[0], error))
        return 1
    return 0 if report(arguments[0], layout) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
