import argparse
import fnmatch
import json
import re
import sys

import odb

SUPPLY_PINS = ("VDD!", "VDDARRAY!", "VSS!")
ALLOWED_GRID_LAYERS = {"Metal1", "Metal4", "Metal5", "TopMetal1"}
TOP_SIGNAL_LAYER = "Metal5"
CHAINS = 8
CFG_CHAIN = 7
UTILIZATION_TOLERANCE = 0.005
POSITION_TOLERANCE_UM = 0.5
OUTSIDE_REGION_LIMIT = 0.10
REGION_MARGIN_UM = 10.0
# Cells that the resizer and the tree builder add carry these names, and
# belong to no unit.
ADDED_CELL = re.compile(r"/?(fanout|split|wire|rebuffer|place|input|output|clkbuf|clone|hold|load_slew|max_length)\d+$")

failures = []


def fail(message):
    failures.append(message)
    print(f"check_floorplan: FAIL: {message}")


def note(message):
    print(f"check_floorplan: {message}")


def plain(name):
    return name.replace("\\", "")


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def liberty_area(platform, name):
    path = f"{platform}/lib/{name}_typ_1p20V_25C.lib"
    with open(path) as handle:
        found = re.search(r"\barea\s*:\s*([\d.]+)", handle.read())
    if not found:
        raise ValueError(f"no area in {path}")
    return float(found.group(1))


def synth_cell_area(report, masters, platform):
    """Cell area at synthesis: the top's total less the macros at their Liberty area."""
    with open(report) as handle:
        text = handle.read()
    totals = re.findall(r"Chip area for top module '\\?chickadee':\s*([\d.]+)", text)
    if not totals:
        raise ValueError(f"no chip area for chickadee in {report}")
    area = float(totals[-1])
    for name in masters:
        rows = re.findall(r"^\s*(\d+)\s+\S+\s+" + re.escape(name) + r"\s*$", text, re.M)
        if not rows:
            raise ValueError(f"no {name} in {report}")
        area -= int(rows[-1]) * liberty_area(platform, name)
    return area


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(a, b):
    """Area shared by two (x0, y0, x1, y1) boxes."""
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def grow(a, margin):
    return (a[0] - margin, a[1] - margin, a[2] + margin, a[3] + margin)


def center_in(a, box):
    x, y = (a[0] + a[2]) // 2, (a[1] + a[3]) // 2
    return box[0] <= x < box[2] and box[1] <= y < box[3]


# CONFIGURATION
def check_config(settings, pdn_text):
    if settings.get("MAX_ROUTING_LAYER") != TOP_SIGNAL_LAYER:
        fail(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')!r}, must be {TOP_SIGNAL_LAYER}")
    if settings.get("MIN_ROUTING_LAYER") != "Metal2":
        fail(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')!r}, must be Metal2")
    for key, value in settings.items():
        if "TopMetal2" in value or "TopVia2" in value:
            fail(f"{key} names TopMetal2, which belongs to the top")
    code = "\n".join(line.split("#", 1)[0] for line in pdn_text.splitlines())
    if "TopMetal2" in code or "TopVia2" in code:
        fail("the power grid script uses TopMetal2")
    layers = set(re.findall(r"-layer\s+(\S+)", code))
    if not layers <= ALLOWED_GRID_LAYERS:
        fail(f"the power grid script draws on {sorted(layers - ALLOWED_GRID_LAYERS)}")
    pins = re.findall(r"-pins\s+\{?([^}\n]+)\}?", code)
    if [p.split() for p in pins] != [["TopMetal1"]]:
        fail(f"the block's supply pins must be the TopMetal1 stripes, the grid gives {pins}")


# DIE, CORE AND UTILIZATION
def check_outline(block, plan, cell_area):
    um = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    width, height = die.dx() / um, die.dy() / um
    if abs(width / height - plan["aspect"]) > 0.01 * plan["aspect"]:
        fail(f"die is {width} x {height} um, not {plan['aspect']}:1 with the long side east-west")
    for name, box, expected in (("die", die, plan["die"]), ("core", core, plan["core"])):
        actual = [box.xMin() / um, box.yMin() / um, box.xMax() / um, box.yMax() / um]
        if any(abs(a - e) > POSITION_TOLERANCE_UM for a, e in zip(actual, expected)):
            fail(f"{name} is {actual}, the plan has {expected}")
    macro_area = sum(inst.getMaster().getArea() for inst in block.getInsts() if inst.getMaster().isBlock()) / um / um
    utilization = (cell_area + macro_area) / (core.dx() / um * core.dy() / um)
    note(f"die {width:.2f} x {height:.2f} um, utilization {utilization:.4f} "
         f"(cells at synthesis {cell_area:.0f} um2 + macros {macro_area:.0f} um2)")
    # The outline is fixed, so a synthesis with fewer cells (release 1.4's gating
    # took out 796 multiplexers) starts below the plan. Only a fuller core fails.
    if utilization > plan["utilization"] + UTILIZATION_TOLERANCE:
        fail(f"utilization {utilization:.4f} is over the planned {plan['utilization']}")
    elif utilization < plan["utilization"] - UTILIZATION_TOLERANCE:
        note(f"utilization {utilization:.4f} is under the planned {plan['utilization']} in the fixed outline")


# MACROS
def macro_slots(block, plan):
    slots = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == plan["masters"]["bank"]:
            found = re.search(r"gen_bank\\?\[(\d+)\\?\]", inst.getName())
            if not found:
                fail(f"no bank number in {plain(inst.getName())}")
                continue
            slots[inst.getName()] = plan["banks"].get(found.group(1))
        elif master == plan["masters"]["cov"]:
            slots[inst.getName()] = plan["cov"]
        elif inst.getMaster().isBlock():
            fail(f"{plain(inst.getName())} ({master}) is a macro the plan does not hold")
    return slots


def check_macros(block, plan, legalized):
    um = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    grid = block.getTech().getManufacturingGrid()
    halo = int(round(plan["halo_um"] * um))
    slots = macro_slots(block, plan)
    counts = {}
    boxes = []
    for inst in block.getInsts():
        if inst.getName() not in slots:
            continue
        name = plain(inst.getName())
        slot = slots[inst.getName()]
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
        if slot is None:
            fail(f"{name} has a bank number the plan does not hold")
            continue
        box = rect(inst.getBBox())
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"{name} is {inst.getPlacementStatus()}, not fixed")
        if inst.getOrient() != slot["orient"]:
            fail(f"{name} is {inst.getOrient()}, the plan has {slot['orient']} (pins toward the channel)")
        if abs(box[0] / um - slot["x"]) > POSITION_TOLERANCE_UM or abs(box[1] / um - slot["y"]) > POSITION_TOLERANCE_UM:
            fail(f"{name} is at ({box[0] / um}, {box[1] / um}), the plan has ({slot['x']}, {slot['y']})")
        if box[0] < core.xMin() or box[1] < core.yMin() or box[2] > core.xMax() or box[3] > core.yMax():
            fail(f"{name} lies outside the core")
        origin = inst.getLocation()
        if grid and (origin[0] % grid or origin[1] % grid):
            fail(f"{name} is off the manufacturing grid")
        boxes.append((name, box))
    expected = {plan["masters"]["bank"]: len(plan["banks"]), plan["masters"]["cov"]: 1}
    if counts != expected:
        fail(f"macros {counts}, the plan has {expected}")

    # Outer rows flush with the core edge.
    tops = [b for n, b in boxes if b[3] == core.yMax()]
    bottoms = [b for n, b in boxes if b[1] == core.yMin()]
    if len(tops) != 2 or len(bottoms) != 3:
        fail(f"{len(tops)} macros flush with the north core edge and {len(bottoms)} with the south, the plan has 2 and 3")

    # Keep-outs: no overlap, a halo of free space, a hard blockage over each halo.
    core_box = rect(core)
    for i, (name, box) in enumerate(boxes):
        for other_name, other in boxes[i + 1:]:
            if overlap(grow(box, halo - 1), other):
                fail(f"{name} and {other_name} are closer than the {plan['halo_um']} um halo")
        keep_out = (max(box[0] - halo, core_box[0]), max(box[1] - halo, core_box[1]),
                    min(box[2] + halo, core_box[2]), min(box[3] + halo, core_box[3]))
        covered = False
        for blockage in block.getBlockages():
            area = rect(blockage.getBBox())
            if not blockage.isSoft() and area[0] <= keep_out[0] and area[1] <= keep_out[1] \
                    and area[2] >= keep_out[2] and area[3] >= keep_out[3]:
                covered = True
        if not covered:
            fail(f"{name} has no hard placement blockage over its halo")
    intruders = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = rect(inst.getBBox())
        for name, box in boxes:
            if overlap(cell, grow(box, halo)):
                intruders.setdefault(name, []).append(plain(inst.getName()))
    for name, cells in intruders.items():
        if legalized:
            fail(f"{len(cells)} cells inside the keep-out of {name}, such as {cells[0]}")
        else:
            note(f"{len(cells)} cells inside the keep-out of {name} before legalization")
    return boxes


# SUPPLY
def check_supply(block, plan):
    vias = {"VDD": [], "VSS": []}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        name = net.getName()
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                    if layers & {"TopMetal2"}:
                        fail(f"{name} has a via to TopMetal2")
                    if layers == {"Metal4", "Metal5"} and name in vias:
                        vias[name].append(rect(shape))
                else:
                    layer = shape.getTechLayer().getName()
                    if layer not in ALLOWED_GRID_LAYERS:
                        fail(f"{name} has a stripe on {layer}")
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer().getName() != "TopMetal1":
                        fail(f"supply pin {bterm.getName()} lies on {box.getTechLayer().getName()}, not TopMetal1")
    if not all(vias.values()):
        fail("the grid has no Metal4 to Metal5 vias on VDD and VSS")
    unconnected = 0
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            if iterm.getNet() is None:
                unconnected += 1
                if unconnected <= 3:
                    fail(f"supply pin {plain(inst.getName())}/{iterm.getMTerm().getName()} is on no net")
                continue
            if not inst.getMaster().isBlock() or iterm.getMTerm().getName() not in SUPPLY_PINS:
                continue
            shapes = [rect(box) for layer, box in iterm.getGeometries() if layer.getName() == "Metal4"]
            reached = any(overlap(s, v) for s in shapes for v in vias.get(iterm.getNet().getName(), []))
            if not reached:
                fail(f"{plain(inst.getName())}/{iterm.getMTerm().getName()} does not reach the Metal5 grid")
    if unconnected > 3:
        fail(f"{unconnected} supply pins are on no net")


# PINS
def expected_side(name, plan):
    for edge in ("west", "east", "north"):
        for pattern, interval in plan["pins"][edge].items():
            if fnmatch.fnmatchcase(name, pattern):
                return edge, interval
    return None, None


def check_pins(block, plan):
    um = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = plain(bterm.getName())
        edge, interval = expected_side(name, plan)
        pins = bterm.getBPins()
        if not pins:
            fail(f"port {name} has no pin")
            continue
        box = rect(pins[0].getBBox())
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        sides = {"west": box[0] <= die.xMin(), "east": box[2] >= die.xMax(),
                 "north": box[3] >= die.yMax(), "south": box[1] <= die.yMin()}
        actual = [side for side, on in sides.items() if on]
        if edge not in actual:
            fail(f"port {name} is on the {'/'.join(actual) or 'inside'} edge, the plan has {edge}")
            continue
        along = (y if edge in ("west", "east") else x) / um
        if not interval[0] - 1 <= along <= interval[1] + 1:
            fail(f"port {name} is at {along:.1f} um along the {edge} edge, outside {interval}")
        layer = pins[0].getBoxes()[0].getTechLayer()
        if layer.getRoutingLevel() > block.getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel():
            fail(f"port {name} lies on {layer.getName()}, above {TOP_SIGNAL_LAYER}")


# SCAN CHAINS
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_buffer(inst):
    name = inst.getMaster().getName()
    return name.startswith("sg13g2_buf_") or name.startswith("sg13g2_inv_") or name.startswith("sg13g2_dlygate")


def buffer_output(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def scan_loads(net, seen=None):
    """SCD pins and scan outputs fed by the net, through buffers and inverters."""
    seen = seen or set()
    if net is None or net.getId() in seen:
        return [], []
    seen.add(net.getId())
    pins = []
    ports = [plain(b.getName()) for b in net.getBTerms() if plain(b.getName()).startswith("scan_out")]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SCD":
            pins.append(inst)
        elif is_buffer(inst):
            more_pins, more_ports = scan_loads(buffer_output(inst), seen)
            pins += more_pins
            ports += more_ports
    return pins, ports


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            break
        if net.getBTerms():
            return plain(net.getBTerms()[0].getName())
        source = driver(net)
        if source is None:
            break
        inst = source.getInst()
        master = inst.getMaster().getName()
        if "lgcp" in master:
            net = inst.findITerm("CLK").getNet()
        elif is_buffer(inst):
            net = inst.findITerm("A").getNet()
        else:
            return f"{plain(inst.getName())} ({master})"
    return "no port"


def spare_unused(inst):
    """A spare cell whose inputs all sit on its own set's tie cells."""
    if not inst.getName().startswith("spare_"):
        return False
    prefix = inst.getName().rsplit("_", 1)[0]
    for iterm in inst.getITerms():
        if not iterm.isInputSignal():
            continue
        net = iterm.getNet()
        if net is None or not net.getName().startswith(prefix + "_tie_"):
            return False
    return True


def check_scan(block, plan):
    flops = {inst.getName(): inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith("sg13g2_sdf") and not spare_unused(inst)}
    plain_flops = [plain(inst.getName()) for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_df")]
    if plain_flops:
        fail(f"{len(plain_flops)} flops have no scan input, such as {plain_flops[0]}")
    if not flops:
        fail("no scan flops")
        return
    ports = {plain(b.getName()): b for b in block.getBTerms()}
    enable = ports.get("scan_en")
    enabled = set()
    if enable is not None and enable.getNet() is not None:
        stack = [enable.getNet()]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            for iterm in net.getITerms():
                if iterm.isInputSignal() and iterm.getMTerm().getName() == "SCE":
                    enabled.add(iterm.getInst().getName())
                elif iterm.isInputSignal() and is_buffer(iterm.getInst()):
                    stack.append(buffer_output(iterm.getInst()))
    missing = [name for name in flops if name not in enabled]
    if missing:
        fail(f"{len(missing)} scan flops have no scan enable from scan_en, such as {plain(missing[0])}")
    gates = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_slgcp_1"]
    ungated = [name for name in gates if name not in enabled]
    if ungated:
        fail(f"{len(ungated)} of {len(gates)} clock gates take SCE from elsewhere than scan_en, such as {plain(ungated[0])}")

    covered = set()
    for chain in range(CHAINS):
        port_in = ports.get(f"scan_in[{chain}]")
        port_out = f"scan_out[{chain}]"
        if port_in is None or port_out not in ports:
            fail(f"chain {chain} has no scan_in or scan_out port")
            continue
        members = []
        net = port_in.getNet()
        end = None
        while True:
            pins, outs = scan_loads(net)
            if len(pins) + len(outs) != 1:
                where = plain(members[-1].getName()) if members else f"scan_in[{chain}]"
                fail(f"chain {chain} forks or stops after {where}: {len(pins)} scan inputs and ports {outs}")
                break
            if outs:
                end = outs[0]
                break
            inst = pins[0]
            if inst.getName() in covered or inst in members:
                fail(f"chain {chain} reaches {plain(inst.getName())} a second time")
                break
            members.append(inst)
            net = inst.findITerm("Q").getNet()
        if end is None:
            continue
        if end != port_out:
            fail(f"chain {chain} ends at {end}, not {port_out}")
        covered.update(inst.getName() for inst in members)
        clock = "cfg_clk" if chain == CFG_CHAIN else "core_clk"
        wrong = [plain(i.getName()) for i in members if clock_port(i.findITerm("CLK")) != clock]
        if wrong:
            fail(f"chain {chain} is for {clock}, but {len(wrong)} of its flops are not, such as {wrong[0]}")
        if not members:
            fail(f"chain {chain} holds no flop")
            continue
        last = plain(members[-1].getName())
        if any(last.startswith(prefix + "/") for prefix in plan["synchronizers"]):
            fail(f"chain {chain} ends on the synchronizer flop {last}")
        note(f"chain {chain}: {len(members)} flops on {clock}, ends at {last}")
    missing = len(flops) - len(covered)
    if missing:
        fail(f"{missing} scan flops are on no chain")


# SPARES
def spare_sets(block):
    sets = {}
    for inst in block.getInsts():
        name = inst.getName()
        if name.startswith("spare_"):
            sets.setdefault(name.rsplit("_", 1)[0], []).append(inst)
    return sets


def check_spares(block, plan):
    """Every planned set in place, fixed, tied and open, and every row point within reach."""
    spares = plan.get("spares")
    if not spares:
        fail("the plan has no spare sets")
        return
    um = block.getDbUnitsPerMicron()
    roles = [cell for row in spares["rows"] for cell in row]
    sets = spare_sets(block)
    if len(sets) != len(spares["sets"]):
        fail(f"{len(sets)} spare sets in the database, {len(spares['sets'])} planned")
    boxes = []
    used = []
    for index, (x, y) in enumerate(spares["sets"]):
        prefix = f"spare_{index:02d}"
        cells = sets.get(prefix, [])
        if sorted(i.getMaster().getName() for i in cells) != sorted(roles):
            fail(f"{prefix} holds {sorted(i.getMaster().getName() for i in cells)}")
            continue
        box = (min(i.getBBox().xMin() for i in cells), min(i.getBBox().yMin() for i in cells),
               max(i.getBBox().xMax() for i in cells), max(i.getBBox().yMax() for i in cells))
        boxes.append(box)
        if abs(box[0] - x * um) > 1 or abs(box[1] - y * um) > 1:
            fail(f"{prefix} lies at {box[0] / um:.2f} {box[1] / um:.2f} um, planned at {x} {y}")
        for inst in cells:
            if inst.getPlacementStatus() != "FIRM":
                fail(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed (FIRM)")
            master = inst.getMaster().getName()
            if master != "sg13g2_sdfrbpq_1" and not inst.isDoNotTouch():
                fail(f"{inst.getName()} is not dont_touch")
            if master.startswith("sg13g2_tie"):
                continue
            if spare_unused(inst):
                outputs = [t for t in inst.getITerms() if t.isOutputSignal() and t.getNet() is not None]
                if outputs:
                    fail(f"the unused spare {inst.getName()} drives {outputs[0].getNet().getName()}")
            else:
                used.append(inst.getName())
    if used:
        note(f"spares in use: {len(used)} cells ({', '.join(sorted(used)[:8])})")

    # Row points on a grid, outside the macros and their halos.
    reach = spares["reach_um"] * um
    step = 10 * um
    rows = block.getRows()
    keepouts = [grow(rect(i.getBBox()), int(plan["halo_um"] * um)) for i in block.getInsts() if i.getMaster().isBlock()]
    worst = 0
    worst_point = None
    for row in rows[::2]:
        row_box = rect(row.getBBox())
        y = (row_box[1] + row_box[3]) // 2
        x = row_box[0] + step // 2
        while x < row_box[2]:
            if not any(k[0] <= x < k[2] and k[1] <= y < k[3] for k in keepouts):
                distance = min(max(b[0] - x, x - b[2], 0) + max(b[1] - y, y - b[3], 0) for b in boxes) if boxes else float("inf")
                if distance > worst:
                    worst, worst_point = distance, (x, y)
            x += step
    if worst > reach:
        fail(f"the row point at {worst_point[0] / um:.1f} {worst_point[1] / um:.1f} um lies {worst / um:.1f} um from "
             f"the nearest spare set, over {spares['reach_um']:.0f} um")
    note(f"spares: {len(sets)} sets, {sum(overlap(c, c) for c in map(rect, (i.getBBox() for cells in sets.values() for i in cells))) / um / um:.0f} um2, "
         f"farthest row point {worst / um:.1f} um from a set")
    for name, entry in plan["regions"].items():
        box = tuple(int(round(v * um)) for v in entry["box"])
        inside = [b for b in boxes if center_in(b, box)]
        if inside:
            note(f"spares: region {name} holds {len(inside)} sets")


# REGIONS
def check_regions(block, plan, macros):
    """Density and members of each unit region; members are found by name."""
    um = block.getDbUnitsPerMicron()
    blocked = [rect(b.getBBox()) for b in block.getBlockages()] + [box for _, box in macros]
    cells = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        # Fill cells take every free site of a routed block; they are no load.
        if inst.getMaster().getType() == "CORE_SPACER":
            continue
        cells.append((plain(inst.getName()), rect(inst.getBBox())))
    for name, entry in plan["regions"].items():
        box = tuple(int(round(v * um)) for v in entry["box"])
        free = (box[2] - box[0]) * (box[3] - box[1])
        shared = [tuple(max(box[k], o[k]) if k < 2 else min(box[k], o[k]) for k in range(4))
                  for o in blocked if overlap(box, o)]
        free -= sum(overlap(box, s) for s in shared)
        free += sum(overlap(a, b) for i, a in enumerate(shared) for b in shared[i + 1:])
        area = sum(overlap(c, c) for _, c in cells if center_in(c, box))
        units = [re.compile(unit) for unit in entry["units"]]
        members = [c for n, c in cells if any(unit.search(n) for unit in units) and not ADDED_CELL.search(n)]
        margin = int(REGION_MARGIN_UM * um)
        outside = [c for c in members if not center_in(c, grow(box, margin))]
        density = area / free if free > 0 else float("inf")
        note(f"region {name}: {len(members)} members, {len(outside)} outside, density {100 * density:.1f}%")
        if not members:
            fail(f"region {name} holds no instance")
        elif len(outside) > OUTSIDE_REGION_LIMIT * len(members):
            fail(f"region {name}: {len(outside)} of {len(members)} members lie outside it")
        if density > plan["max_region_density"]:
            fail(f"region {name} is {100 * density:.1f}% full, over {100 * plan['max_region_density']:.0f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--synth-report", required=True)
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/ihp-sg13g2")
    parser.add_argument("--stage", choices=("global", "detailed"), default="detailed",
                        help="placement step of the database; cells inside keep-outs fail only once legalized")
    args = parser.parse_args()

    try:
        settings = read_config(args.config)
        with open(args.pdn) as handle:
            pdn_text = handle.read()
        with open(args.plan) as handle:
            plan = json.load(handle)
        cell_area = synth_cell_area(args.synth_report, plan["masters"].values(), args.platform)
        db = odb.dbDatabase.create()
        if odb.read_db(db, args.odb) is None or db.getChip() is None:
            raise ValueError(f"cannot read {args.odb}")
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot run: {error}")
        sys.exit(1)

    block = db.getChip().getBlock()
    check_config(settings, pdn_text)
    check_outline(block, plan, cell_area)
    macros = check_macros(block, plan, args.stage == "detailed")
    check_supply(block, plan)
    check_pins(block, plan)
    check_scan(block, plan)
    check_spares(block, plan)
    check_regions(block, plan, macros)

    if failures:
        print(f"check_floorplan: {len(failures)} failures in {args.odb}")
        sys.exit(1)
    print(f"check_floorplan: PASS {args.odb}")


if __name__ == "__main__":
    main()
