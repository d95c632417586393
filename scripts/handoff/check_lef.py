# Abstract LEF against the layout
import sys

import odb

# Pins must match to the database unit, the resolution that both files keep
TOLERANCE = 1


def fail(message):
    print(f"check_lef: {message}")
    print("check_lef: FAIL")
    sys.exit(1)


def grow(boxes, layer, x0, y0, x1, y1):
    box = boxes.get(layer)
    if box is None:
        boxes[layer] = [x0, y0, x1, y1]
    else:
        boxes[layer] = [min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1)]


def covered_area(rects, window):
    # Area of the window under the union of the rectangles, on a compressed grid
    wx0, wy0, wx1, wy1 = window
    clipped = [(max(x0, wx0), max(y0, wy0), min(x1, wx1), min(y1, wy1)) for x0, y0, x1, y1 in rects]
    clipped = [rect for rect in clipped if rect[0] < rect[2] and rect[1] < rect[3]]
    xs = sorted({x for rect in clipped for x in (rect[0], rect[2])})
    ys = sorted({y for rect in clipped for y in (rect[1], rect[3])})
    area = 0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx, cy = (xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2
            if any(x0 <= cx <= x1 and y0 <= cy <= y1 for x0, y0, x1, y1 in clipped):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def main():
    if len(sys.argv) != 3:
        fail("usage: openroad -python -no_init -no_splash check_lef.py DATABASE LEF")
    database_path, lef_path = sys.argv[1:]

    # Read the layout, then the abstract into the same technology
    db = odb.dbDatabase.create()
    odb.read_db(db, database_path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"cannot read {database_path}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    design = block.getName()
    library = odb.read_lef(db, lef_path)
    if library is None:
        fail(f"cannot read {lef_path}")
    master = library.findMaster(design)
    if master is None:
        fail(f"{lef_path} has no macro {design}")
    print(f"check_lef: {design} read from {database_path} and {lef_path}")

    misses = []

    # Compare the outline
    die = block.getDieArea()
    origin_x, origin_y = die.xMin(), die.yMin()
    if (master.getWidth(), master.getHeight()) != (die.dx(), die.dy()):
        misses.append(f"size {master.getWidth() / dbu} by {master.getHeight() / dbu} um, "
                      f"die {die.dx() / dbu} by {die.dy() / dbu} um")

    # Compare each pin's direction, use, layers and boxes
    terms = {mterm.getName(): mterm for mterm in master.getMTerms()}
    shape_count = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        mterm = terms.pop(name, None)
        if mterm is None:
            misses.append(f"pin {name} missing from the abstract")
            continue
        if mterm.getIoType() != bterm.getIoType():
            misses.append(f"pin {name} is {mterm.getIoType()} in the abstract, {bterm.getIoType()} in the layout")
        if bterm.getSigType() in ("POWER", "GROUND") and mterm.getSigType() != bterm.getSigType():
            misses.append(f"pin {name} is {mterm.getSigType()} in the abstract, {bterm.getSigType()} in the layout")
        layout_boxes = sorted(
            (box.getTechLayer().getName(), box.xMin() - origin_x, box.yMin() - origin_y,
             box.xMax() - origin_x, box.yMax() - origin_y)
            for bpin in bterm.getBPins() for box in bpin.getBoxes())
        abstract_boxes = sorted(
            (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for mpin in mterm.getMPins() for box in mpin.getGeometry())
        shape_count += len(layout_boxes)
        if not layout_boxes:
            misses.append(f"pin {name} has no shape in the layout")
        matched = len(layout_boxes) == len(abstract_boxes) and all(
            ours[0] == theirs[0] and all(abs(a - b) <= TOLERANCE for a, b in zip(ours[1:], theirs[1:]))
            for ours, theirs in zip(layout_boxes, abstract_boxes))
        if not matched:
            def show(boxes):
                return ", ".join(f"{b[0]} ({b[1] / dbu} {b[2] / dbu} {b[3] / dbu} {b[4] / dbu})" for b in boxes[:4]) or "none"
            misses.append(f"pin {name}: abstract {show(abstract_boxes)}; layout {show(layout_boxes)}")
    for name in sorted(terms):
        misses.append(f"pin {name} is in the abstract only")
    print(f"check_lef: {len(block.getBTerms())} pins with {shape_count} shapes compared")

    # Find the extent of every layer that the layout draws on
    used = {}
    decoder = odb.dbWireDecoder()
    points = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            decoder.begin(wire)
            opcode = decoder.next()
            while opcode != odb.dbWireDecoder.END_DECODE:
                if opcode in points:
                    point = decoder.getPoint()
                    grow(used, decoder.getLayer().getName(), point[0], point[1], point[0], point[1])
                opcode = decoder.next()
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    grow(used, box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    master_layers = {}
    for inst in block.getInsts():
        inst_master = inst.getMaster()
        if inst_master.getName() not in master_layers:
            layers = {box.getTechLayer().getName() for box in inst_master.getObstructions()}
            for mterm in inst_master.getMTerms():
                for mpin in mterm.getMPins():
                    layers.update(box.getTechLayer().getName() for box in mpin.getGeometry())
            master_layers[inst_master.getName()] = layers
        inst_box = inst.getBBox()
        for layer in master_layers[inst_master.getName()]:
            grow(used, layer, inst_box.xMin(), inst_box.yMin(), inst_box.xMax(), inst_box.yMax())

    # Check that the obstructions cover each routing layer where it is used
    obstructions = {}
    for box in master.getObstructions():
        obstructions.setdefault(box.getTechLayer().getName(), []).append(
            (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    tech = db.getTech()
    for layer in tech.getLayers():
        name = layer.getName()
        if layer.getType() != "ROUTING" or name not in used:
            continue
        x0, y0, x1, y1 = used[name]
        window = (x0 - origin_x, y0 - origin_y, x1 - origin_x, y1 - origin_y)
        area = (window[2] - window[0]) * (window[3] - window[1])
        covered = covered_area(obstructions.get(name, []), window)
        share = covered / area if area else 1.0
        print(f"check_lef: {name} used over ({window[0] / dbu} {window[1] / dbu}) to "
              f"({window[2] / dbu} {window[3] / dbu}) um, {100 * share:.1f}% under obstructions")
        if covered < area:
            misses.append(f"{name} is used but only {100 * share:.1f}% of its extent is obstructed")
    for name in sorted(set(obstructions) - set(used)):
        print(f"check_lef: note: {name} is obstructed but not used by the layout")

    for line in misses:
        print(f"check_lef: MISMATCH {line}")
    if misses:
        print(f"check_lef: {len(misses)} mismatches")
        print("check_lef: FAIL")
        sys.exit(1)
    print("check_lef: PASS")


main()
