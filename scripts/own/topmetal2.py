#!/usr/bin/env python3
# TopMetal2 use and spacing

import argparse
import os
import sys

# TopMetal2 is GDS layer 134, drawing datatype 0
TOPMETAL2 = 134
DRAWING = 0

# TM2.bR: 5 um space where a line wider than 5 um runs beside another for over 50 um
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0


def say(text):
    print(f"topmetal2: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="")
    args = parser.parse_args()

    # Read the layout
    try:
        import klayout.db as db
    except ImportError:
        fail("the klayout Python module is missing; run with $PYTHON_EXE")
    if not os.path.isfile(args.gds):
        fail(f"GDS missing: {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"no cell {args.top} in {args.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{len(tops)} top cells in {args.gds}, name one with --top")
        top = tops[0]
    say(f"{args.gds}, top cell {top.name}, {layout.cells()} cells")

    # Count every TopMetal2 shape, on any datatype, through the hierarchy
    used = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOPMETAL2:
            continue
        count = 0
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            count += 1
            iterator.next()
        if count:
            say(f"TopMetal2 datatype {info.datatype}: {count} shapes")
        used += count

    # Measure TM2.bR on the drawing layer
    # Lines wider than 5 um are what survives shrinking and regrowing by half
    # that width, as the kit's deck does it.
    drawing = layout.find_layer(TOPMETAL2, DRAWING)
    violations = []
    if drawing is not None:
        metal = db.Region(top.begin_shapes_rec(drawing)).merged()
        half = int(round(WIDTH_UM / 2 / layout.dbu))
        wide = metal.sized(-half).sized(half)
        pairs = metal.separation_check(wide, int(round(SPACE_UM / layout.dbu)),
                                       min_projection=int(round(RUN_UM / layout.dbu)) + 1)
        for pair in pairs.each():
            violations.append(pair)
        say(f"TM2.bR: {metal.count()} merged TopMetal2 shapes, {wide.count()} wider than {WIDTH_UM} um, "
            f"{len(violations)} pairs closer than {SPACE_UM} um over {RUN_UM} um")
        for pair in violations[:10]:
            box = pair.bbox().to_dtype(layout.dbu)
            say(f"TM2.bR: {pair.distance() * layout.dbu:.3f} um apart at ({box.left:.2f}, {box.bottom:.2f}) "
                f"to ({box.right:.2f}, {box.top:.2f})")
    else:
        say("TM2.bR: no TopMetal2 drawing layer, nothing to measure")

    # Judge
    failed = False
    if used:
        say(f"{used} TopMetal2 shapes, but TopMetal2 belongs to the modem")
        failed = True
    else:
        say("no TopMetal2 shapes")
    if violations:
        say(f"{len(violations)} TM2.bR violations")
        failed = True
    if failed:
        say("FAIL")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
