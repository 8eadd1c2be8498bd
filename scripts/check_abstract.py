import argparse
import sys

import odb


def shapes(boxes, origin):
    ox, oy = origin
    return sorted((box.getTechLayer().getName(), box.xMin() - ox, box.yMin() - oy, box.xMax() - ox, box.yMax() - oy)
                  for box in boxes)


def database_pins(block):
    die = block.getDieArea()
    origin = (die.xMin(), die.yMin())
    pins = {}
    for bterm in block.getBTerms():
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        pins[bterm.getName()] = (bterm.getIoType(), bterm.getSigType(), shapes(boxes, origin))
    return pins


def abstract_pins(master):
    pins = {}
    for mterm in master.getMTerms():
        boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        pins[mterm.getName()] = (mterm.getIoType(), mterm.getSigType(), shapes(boxes, (0, 0)))
    return pins


def microns(shape, units):
    layer, *corners = shape
    return f"{layer} ({' '.join(f'{value / units:g}' for value in corners)})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell", default="chickadee")
    parser.add_argument("--free-layers", default="TopMetal2")
    parser.add_argument("--supply-layer", default="TopMetal1")
    args = parser.parse_args()

    # DATABASE
    routed = odb.dbDatabase.create()
    odb.read_db(routed, args.odb)
    block = routed.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # ABSTRACT
    abstract = odb.dbDatabase.create()
    odb.read_lef(abstract, args.tech_lef)
    odb.read_lef(abstract, args.lef)
    master = abstract.findMaster(args.cell)
    if master is None:
        print(f"check_abstract: FAIL, {args.lef} has no macro {args.cell}")
        return 1
    if abstract.getTech().getDbUnitsPerMicron() != units:
        print("check_abstract: FAIL, the LEF and the database use different units")
        return 1

    failures = []

    # OUTLINE
    if master.getType() != "BLOCK":
        failures.append(f"class {master.getType()}, not BLOCK")
    width, height = die.xMax() - die.xMin(), die.yMax() - die.yMin()
    if (master.getWidth(), master.getHeight()) != (width, height):
        failures.append(f"size {master.getWidth() / units:g} x {master.getHeight() / units:g} um, "
                        f"die {width / units:g} x {height / units:g} um")

    # PINS
    expected = database_pins(block)
    found = abstract_pins(master)
    for name in sorted(set(expected) - set(found)):
        failures.append(f"{name}: missing from the abstract")
    for name in sorted(set(found) - set(expected)):
        failures.append(f"{name}: not a pin of the database")
    for name in sorted(set(expected) & set(found)):
        (io_type, sig_type, want), (lef_io, lef_sig, have) = expected[name], found[name]
        if lef_io != io_type:
            failures.append(f"{name}: direction {lef_io}, database {io_type}")
        if lef_sig != sig_type:
            failures.append(f"{name}: use {lef_sig}, database {sig_type}")
        if have != want:
            extra = [microns(shape, units) for shape in have if shape not in want]
            lost = [microns(shape, units) for shape in want if shape not in have]
            failures.append(f"{name}: shapes differ, abstract has {', '.join(extra) or 'no other'}; "
                            f"database has {', '.join(lost) or 'no other'}")
        if not have:
            failures.append(f"{name}: no shape")
        if sig_type in ("POWER", "GROUND") and {shape[0] for shape in have} != {args.supply_layer}:
            failures.append(f"{name}: supply pin on {sorted({shape[0] for shape in have})}, not {args.supply_layer}")
        for shape in have:
            if not (0 <= shape[1] < shape[3] <= width and 0 <= shape[2] < shape[4] <= height):
                failures.append(f"{name}: {microns(shape, units)} outside the outline")

    # LAYERS LEFT TO THE TOP
    free = set(args.free_layers.split(","))
    for box in master.getObstructions():
        if box.getTechLayer() is not None and box.getTechLayer().getName() in free:
            failures.append(f"obstruction on {box.getTechLayer().getName()}, which the top owns")
    for name, (_, _, have) in found.items():
        if any(shape[0] in free for shape in have):
            failures.append(f"{name}: shape on a layer the top owns")

    layers = sorted({shape[0] for _, _, have in found.values() for shape in have})
    print(f"check_abstract: {len(found)} pins on {', '.join(layers)}, outline "
          f"{master.getWidth() / units:g} x {master.getHeight() / units:g} um, "
          f"{len(master.getObstructions())} obstructions")
    if failures:
        for line in failures[:20]:
            print(f"  {line}")
        if len(failures) > 20:
            print(f"  ... and {len(failures) - 20} more")
        print(f"check_abstract: FAIL, {len(failures)} differences between {args.lef} and {args.odb}")
        return 1
    print("check_abstract: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
