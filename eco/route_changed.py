import os
import sys

import odb
from openroad import Design, Tech

env = os.environ


def fail(message):
    print(f"route_changed: FAIL ({message})")
    sys.exit(1)


# SCRATCH DESIGN
# The session is read from the DEF, since the router crashed on a block from
# the .odb whose held nets had been made special.
tech = Tech()
tech.readLef(env["TECH_LEF"])
for lef in env["SC_LEF"].split() + env.get("ADDITIONAL_LEFS", "").split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(env["ECO_EDIT_DEF"])
block = design.getBlock()

with open(env["ECO_CHANGED"]) as handle:
    changed = {line.strip() for line in handle if line.strip()}
for name in changed:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in the edited DEF")
    if net.getWire() is not None:
        fail(f"{name} is to be routed but still has a wire")

top = env.get("ECO_TOP_LAYER", "Metal3")
bottom = env.get("MIN_ROUTING_LAYER", "Metal2")
margin = int(float(env.get("ECO_FREE_MARGIN", "2.0")) * block.getDbUnitsPerMicron())
tech_layers = [layer for layer in block.getDb().getTech().getLayers() if layer.getType() in ("ROUTING", "CUT")]
names = [layer.getName() for layer in tech_layers]
routable = set(names[:names.index(top) + 1])


RECT_OPCODE = 14


def wire_lines(wire):
    # The decoder's getRect takes references, which the Python binding cannot
    # return, so a patch's four offsets are read from the raw wire instead.
    rects = [[wire.getData(index + step) for step in range(4)] for index in range(wire.length())
             if wire.getOpcode(index) & 0x1F == RECT_OPCODE]
    rects.reverse()
    lines = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    codes = odb.dbWireDecoder
    while True:
        op = decoder.next()
        if op == codes.END_DECODE:
            return lines
        if op == codes.PATH:
            lines.append(f"path {decoder.getLayer().getName()} {decoder.getWireType()}")
        elif op == codes.JUNCTION:
            lines.append(f"junction {decoder.getJunctionValue()} {decoder.getLayer().getName()} "
                         f"{decoder.getWireType()}")
        elif op == codes.POINT:
            x, y = decoder.getPoint()
            lines.append(f"point {decoder.getJunctionId()} {x} {y}")
        elif op == codes.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            lines.append(f"pointext {decoder.getJunctionId()} {x} {y} {ext}")
        elif op == codes.TECH_VIA:
            lines.append(f"techvia {decoder.getJunctionId()} {decoder.getTechVia().getName()}")
        elif op == codes.VIA:
            lines.append(f"via {decoder.getJunctionId()} {decoder.getVia().getName()}")
        elif op == codes.RECT:
            lines.append("rect " + " ".join(str(v) for v in rects.pop()))
        elif op == codes.ITERM:
            iterm = decoder.getITerm()
            lines.append(f"iterm {iterm.getInst().getName()} {iterm.getMTerm().getName()}")
        elif op == codes.BTERM:
            lines.append(f"bterm {decoder.getBTerm().getName()}")
        elif op == codes.RULE and lines and lines[-1].split()[0] in ("path", "junction"):
            lines[-1] += f" {decoder.getRule().getNonDefaultRule().getName()}"
        else:
            fail(f"{wire.getNet().getName()}: wire opcode {op} is not handled")


class Shape:
    """A copy of one wire shape. The path iterator fills the same dbShape
    object at every step, so a list of piece.shape would hold the last shape
    of the wire again and again (the first routed base's revision held each
    net by its last via only, and the changed nets were routed over the
    others' wires)."""

    def __init__(self, shape):
        self.via = shape.isVia()
        if self.via:
            self.via_object = shape.getTechVia() or shape.getVia()
            self.x, self.y = shape.getViaXY()
            self.layers = [box.getTechLayer().getName() for box in self.via_object.getBoxes()]
        else:
            self.layer = shape.getTechLayer()
            self.layers = [self.layer.getName()]
        self.box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())

    def xMin(self):
        return self.box[0]

    def yMin(self):
        return self.box[1]

    def xMax(self):
        return self.box[2]

    def yMax(self):
        return self.box[3]


def shapes(wire):
    found = []
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while walker.getNextPath(path):
        while walker.getNextShape(piece):
            found.append(Shape(piece.shape))
    return found


def shape_layers(shape):
    return shape.layers


# PIN WINDOWS
# A net of the lower layers that passes within margin of a changed net's pin
# stays free for the router, since it may block the access to that pin.
bucket = 20 * block.getDbUnitsPerMicron()
windows = {}
for name in changed:
    for iterm in block.findNet(name).getITerms():
        box = iterm.getBBox()
        window = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
        for gx in range(window[0] // bucket, window[2] // bucket + 1):
            for gy in range(window[1] // bucket, window[3] // bucket + 1):
                windows.setdefault((gx, gy), []).append(window)


def near_pin(shape):
    for gx in range(shape.xMin() // bucket, shape.xMax() // bucket + 1):
        for gy in range(shape.yMin() // bucket, shape.yMax() // bucket + 1):
            for x0, y0, x1, y1 in windows.get((gx, gy), ()):
                if shape.xMin() < x1 and shape.xMax() > x0 and shape.yMin() < y1 and shape.yMax() > y0:
                    return True
    return False


# HELD NETS
# Every other routed net becomes special, its shapes special wires, so that
# the router takes them as fixed and writes nothing on them. A free net is
# routed again, and is spliced back if its wire came out different.
held = 0
held_shapes = 0
free = {}
released = set()
if env.get("ECO_FREE_NETS") and os.path.exists(env["ECO_FREE_NETS"]):
    with open(env["ECO_FREE_NETS"]) as handle:
        released = {line.strip() for line in handle if line.strip()}
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed:
        continue
    wire = net.getWire()
    if wire is None:
        net.setSpecial()
        continue
    pieces = shapes(wire)
    upper = any(layer not in routable for shape in pieces for layer in shape_layers(shape))
    if net.getName() in released or (not upper and any(near_pin(shape) for shape in pieces)):
        # The router neither routes nor sees a routed net that has no guide,
        # so a free net loses its wire and is routed again with the changed
        # ones; its old wire is kept to tell whether it moved.
        free[net.getName()] = wire_lines(wire)
        odb.dbWire_destroy(wire)
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape in pieces:
        if shape.via:
            made = odb.dbSBox_create(swire, shape.via_object, shape.x, shape.y, "NONE")
        else:
            made = odb.dbSBox_create(swire, shape.layer, *shape.box, "NONE")
        if made is None:
            fail(f"{net.getName()}: no special shape for {shape.layers} {shape.box}")
        held_shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"route_changed: {held} nets held as {held_shapes} special shapes, {len(free)} free near the pins, "
      f"{len(changed)} to route on {bottom} to {top}")

# ROUTE
report = os.path.join(env["REPORTS_DIR"], "5_5_rev_route_drc.rpt")
design.evalTclString(f"set_thread_count {env.get('NUM_CORES', '4')}")
design.evalTclString("source $::env(FASTROUTE_TCL)")
design.evalTclString(f"set_routing_layers -signal {bottom}-{top}")
design.evalTclString("global_route -allow_congestion -verbose")
# A marker against a held net cannot be mended by the router, so the passes
# are capped and the second run frees that net instead.
iterations = env.get("ECO_ROUTE_ITERATIONS", "12")
design.evalTclString(f"detailed_route -output_drc {report} -droute_end_iter {iterations} -verbose 1")

markers = 0
if os.path.exists(report):
    with open(report) as handle:
        markers = sum(1 for line in handle if line.startswith("violation type:"))
else:
    fail(f"no router report {report}")
print(f"route_changed: {markers} markers after detailed routing")

# WIRES OUT
# Each changed net's wire, and each free net's that the router moved, is
# written as its decoder's opcodes, which the splice replays with an encoder
# into the edited database.
lines = []
moved = 0
for name in sorted(changed | set(free)):
    wire = block.findNet(name).getWire()
    if wire is None:
        fail(f"{name} came out of the router without a wire")
    now = wire_lines(wire)
    if name in free:
        if now == free[name]:
            continue
        moved += 1
    lines += [f"net {name}"] + now + ["end"]
if markers:
    # The held nets that the markers name are written out, so that a second
    # run can leave them free, whatever their layers.
    blocking = set()
    with open(report) as handle:
        for line in handle:
            if line.strip().startswith("srcs:"):
                for source in line.split()[1:]:
                    text = source.split(":", 1)[-1]
                    net = block.findNet(text) or block.findNet(text.replace("\\", ""))
                    if net is not None and net.getName() not in changed:
                        blocking.add(net.getName())
    if env.get("ECO_FREE_NETS"):
        with open(env["ECO_FREE_NETS"], "w") as handle:
            handle.write("".join(f"{name}\n" for name in sorted(released | blocking)))
    fail(f"{markers} router markers, see {report}; {len(blocking)} held nets named in them")
with open(env["ECO_WIRES"], "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"route_changed: {len(changed)} changed and {moved} moved wires written to {env['ECO_WIRES']}")
