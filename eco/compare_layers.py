import argparse
import sys
from collections import Counter, defaultdict

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--held", nargs="*", default=[], help="layers that must come out unchanged")
parser.add_argument("--nets", help="file for the names of the rerouted nets")
options = parser.parse_args()


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def via_boxes(via, x, y, shapes):
    for box in via.getBoxes():
        shapes.append((box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))


def net_shapes(net):
    shapes = []
    wire = net.getWire()
    if wire is not None:
        walker = odb.dbWirePathItr()
        walker.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while walker.getNextPath(path):
            while walker.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    x, y = shape.getViaXY()
                    via_boxes(shape.getTechVia() or shape.getVia(), x, y, shapes)
                else:
                    shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                x, y = box.getViaXY()
                via_boxes(box.getTechVia() or box.getBlockVia(), x, y, shapes)
            else:
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return Counter(shapes)


def cells(block):
    return {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
            for inst in block.getInsts()}


before_db, before = load(options.before)
after_db, after = load(options.after)

# CELLS
cells_before = cells(before)
cells_after = cells(after)
added = sorted(set(cells_after) - set(cells_before))
removed = sorted(set(cells_before) - set(cells_after))
resized = sorted(name for name in set(cells_before) & set(cells_after) if cells_before[name][0] != cells_after[name][0])
moved = sorted(name for name in set(cells_before) & set(cells_after) if cells_before[name][1:] != cells_after[name][1:])
print(f"compare_layers: cells added {len(added)}, removed {len(removed)}, moved {len(moved)}, resized {len(resized)}")
for kind, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
    for name in names[:10]:
        print(f"compare_layers:   {kind} {name}")

# SHAPES BY LAYER
gained = defaultdict(int)
lost = defaultdict(int)
rerouted = []
names = {net.getName() for net in before.getNets()} | {net.getName() for net in after.getNets()}
for name in sorted(names):
    net_before = before.findNet(name)
    net_after = after.findNet(name)
    shapes_before = net_shapes(net_before) if net_before else Counter()
    shapes_after = net_shapes(net_after) if net_after else Counter()
    if shapes_before == shapes_after:
        continue
    rerouted.append(name)
    for shape, count in (shapes_after - shapes_before).items():
        gained[shape[0]] += count
    for shape, count in (shapes_before - shapes_after).items():
        lost[shape[0]] += count

layers = [layer.getName() for layer in after_db.getTech().getLayers()
          if layer.getType() in ("ROUTING", "CUT")]
print(f"compare_layers: {len(rerouted)} nets rerouted")
print(f"{'layer':<10} {'added':>7} {'removed':>8}  mask")
for name in layers:
    state = "changed" if gained[name] or lost[name] else "held"
    print(f"{name:<10} {gained[name]:>7} {lost[name]:>8}  {state}")
if options.nets:
    with open(options.nets, "w") as handle:
        handle.write("\n".join(rerouted) + "\n")

failures = [name for name in options.held if gained[name] or lost[name]]
failures += [f"{len(added)} cells added"] if added else []
failures += [f"{len(removed)} cells removed"] if removed else []
failures += [f"{len(moved)} cells moved"] if moved else []
failures += [f"{len(resized)} cells resized"] if resized else []
if failures:
    print(f"compare_layers: FAIL ({', '.join(failures)})")
    sys.exit(1)
print(f"compare_layers: PASS (held: {' '.join(options.held) or 'none'})")
