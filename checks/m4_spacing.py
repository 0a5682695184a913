"""M4 line-end spacing of the block's own wiring, with the macros' abstracts kept apart.

The sign-off command's DRC reads the macros' LEF pins as drawn metal, and inside the kit's fakeram and fakeregfile
abstracts a signal pin at the macro edge stands 24 nm from a supply pin of the same macro, under the 40 nm that
rule M4.S.2 asks. This check holds the block's wiring (M4 drawing, the block's own M4 pins and the vias' M4
enclosures) to the 40 nm of horizontal spacing, among itself and against the macros' M4 pins, and leaves out only
the pairs of shapes that both belong to one macro abstract.

Usage: m4_spacing.py GDS REPORT [--plant]
With --plant, a wire stub is added 30 nm from a macro pin first, so that the check must fail (bad input).
"""
import sys

import klayout.db as db

MACRO_MASTERS = ("fakeram_256x128", "fakeregfile_64x64", "fakeregfile_128x64")
M4_DRAWING = (40, 0)
M4_PIN = (40, 251)
SPACING_NM = 40


def fail(message):
    print("m4_spacing: FAIL " + message)
    sys.exit(1)


def main():
    if len(sys.argv) not in (3, 4) or (len(sys.argv) == 4 and sys.argv[3] != "--plant"):
        fail("usage: m4_spacing.py GDS REPORT [--plant]")
    gds, report = sys.argv[1], sys.argv[2]
    plant = len(sys.argv) == 4

    layout = db.Layout()
    layout.read(gds)
    nm = round(0.001 / layout.dbu)
    if nm < 1 or abs(nm * layout.dbu - 0.001) > 1e-12:
        fail("database unit %g um is not a whole fraction of 1 nm" % layout.dbu)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("%d top cells" % len(tops))
    top = tops[0]
    drawing = layout.find_layer(*M4_DRAWING)
    pin = layout.find_layer(*M4_PIN)
    if drawing is None or pin is None:
        fail("no M4 drawing or pin layer")

    # Macro pins, instance by instance, and every other M4 shape as the block's own wiring.
    macro_pins = db.Region()
    macros = 0
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name not in MACRO_MASTERS:
            continue
        macros += 1
        shapes = db.Region(cell.begin_shapes_rec(pin))
        shapes += db.Region(cell.begin_shapes_rec(drawing))
        macro_pins += shapes.transformed(instance.cplx_trans)
    if macros == 0:
        fail("no macro instance found")
    macro_cells = {layout.cell(instance.cell_index).cell_index() for instance in top.each_inst()
                   if layout.cell(instance.cell_index).name in MACRO_MASTERS}

    wiring = db.Region()
    for layer in (drawing, pin):
        iterator = top.begin_shapes_rec(layer)
        iterator.unselect_cells(list(macro_cells))
        wiring += db.Region(iterator)
    if wiring.is_empty():
        fail("no M4 wiring outside the macros")

    if plant:
        # A stub on the track of the first macro pin, ending 30 nm short of it.
        first = next(iter(macro_pins.each()))
        pin_box = first.bbox()
        stub = db.Box(pin_box.left - 230 * nm, pin_box.bottom, pin_box.left - 30 * nm, pin_box.top)
        wiring.insert(stub)
        print("m4_spacing: planted a stub 30 nm west of the macro pin at %s" % pin_box.to_dtype(layout.dbu))

    wiring.merge()
    macro_pins.merge()
    metrics = db.Metrics.Projection
    pairs = wiring.space_check(SPACING_NM * nm, False, metrics)
    pairs += wiring.separation_check(macro_pins, SPACING_NM * nm, False, metrics)
    horizontal = [pair for pair in pairs.each() if pair.first.dx() == 0 and pair.second.dx() == 0]

    with open(report, "w") as handle:
        handle.write("# M4 horizontal spacing under %d nm, block wiring against itself and the macros' M4 pins\n"
                     % SPACING_NM)
        for pair in horizontal:
            handle.write("%.4f %.4f %.4f %.4f\n" % (pair.first.p1.x * layout.dbu, pair.first.p1.y * layout.dbu,
                                                    pair.second.p1.x * layout.dbu, pair.second.p1.y * layout.dbu))
    print("m4_spacing: %d macros, %d wiring shapes merged, %d macro pin shapes merged"
          % (macros, wiring.count(), macro_pins.count()))
    if plant:
        found = [pair for pair in horizontal if stub.right in (pair.first.p1.x, pair.second.p1.x)
                 and stub.bottom <= pair.first.p1.y <= stub.top]
        print("m4_spacing: %d markers at the planted stub" % len(found))
    if horizontal:
        first = horizontal[0].first.p1
        fail("%d line-end spacings under %d nm, the first at %.3f %.3f um, see %s"
             % (len(horizontal), SPACING_NM, first.x * layout.dbu, first.y * layout.dbu, report))
    print("m4_spacing: PASS no line-end spacing under %d nm in the block's M4 wiring" % SPACING_NM)


if __name__ == "__main__":
    main()
