#!/usr/bin/env python3

import argparse
import json
import math
import os
import re
import sys

import numpy

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")

DIE_W = 2578.08                 # outline fixed at RTL freeze
DIE_H = 1288.98
UTILIZATION = 0.53              # (cells at synthesis + macros) / core, planned
UTILIZATION_TOLERANCE = 0.005
ROW = 3.78                      # CoreSite height
SITE = 0.48                     # CoreSite width
MARGIN_X = 9.6                  # die edge to core, east and west
MARGIN_Y = 7.56                 # die edge to core, north and south
SPINE = 60.0                    # west spine width
HALO = 10.0                     # placement keep-out around each macro
BANK_GAP = 2 * HALO             # between the two banks of a row
MIN_CHANNEL = 200.0             # narrowest channel the plan accepts
REACH = 100.0                   # pass-through stages from their pins
GROWTH = 1.3                    # scan flops, repair and hold buffers over synthesis
REGION_DENSITY = 0.55           # planned placed density of a channel region
MAX_DENSITY = 0.60              # placed density no region may exceed
MIN_REGION = 150.0              # shortest channel region
PIN_STRIP = 25.0                # capture registers along a macro pin edge
GAP = 2.0                       # between two regions
NORTH_BAND = 30.0               # register port below the north pins, before final4
SPARE_REACH = 150.0             # Manhattan distance from any row point to a spare set
SPARE_PLAN_REACH = 145.0        # planned reach, leaving room for the snap to rows and sites
SPARE_SAMPLE = 10.0             # grid of row points the reach is planned on
# East region boxes sized from final8's routed database (runs/final8.rst):
# cell area whose centre lies in each box, clock and hold buffers included,
# in um^2. The eigen and projection box leaves out the projection unit's x
# buffer (384 flip-flops and their tie cells, 27,173 um^2 in final8), which
# now sits in the channels. Every band is sized at the density that the four
# boxes have together, and the eigen and projection units take what the
# bands leave.
ROUTED_AREA = {"cov": 80530.0, "bm_stage2": 9898.0, "eigen_proj": 492956.0, "regs": 13949.0}

BANK = "RM_IHPSG13_1P_512x64_c2_bm_bist"
COV = "RM_IHPSG13_1P_256x48_c2_bm_bist"
MACRO_COUNT = {BANK: 6, COV: 1}

# Bank b sits in a row and column. R0 puts its pins on the south edge and MX
# on the north edge, so that every pin edge faces a channel.
BANK_SLOTS = {
    0: ("top", 0, "R0"),
    1: ("top", 1, "R0"),
    4: ("middle", 0, "MX"),
    5: ("middle", 1, "R0"),
    2: ("bottom", 0, "MX"),
    3: ("bottom", 1, "MX"),
}

# Unit regions: instance names (as regular expressions on the flat name)
# that each region should hold.
# The projection unit's x buffer is loaded straight from the capture
# registers, two firings from each bank, so each half goes to the mouth of
# the channel that its three banks face: banks 0, 1 and 4 face channel A,
# banks 2, 3 and 5 channel B.
REGION_UNITS = {
    "loader": [r"^u_ens_buf/(?!gen_bank)"],
    "bm_stage1": [r"^u_bm_pipe/(s1_|u_gate_s1/)"],
    "eigen_proj": [r"^u_eigen/", r"^u_proj/(?!lane\[\d+\]\.x_buffer\[)"],
    "est_fifo": [r"^u_est/", r"^u_proj/lane\[\d+\]\.x_buffer\[(4|5|6|7|10|11)\]"],
    "lanes_seq": [r"^gen_lane\[\d+\]\.u_lane/", r"^u_seq/", r"^u_proj/lane\[\d+\]\.x_buffer\[(0|1|2|3|8|9)\]"],
    # The covariance box holds the SRAM, so the cells of its wrapper (the
    # tie cells on its pins) go with it.
    "cov": [r"^u_cov/"],
    "regs": [r"^u_regs/"],
    "bm_stage2": [r"^u_bm_pipe/(out_|u_gate_s2/)"],
}
for bank in BANK_SLOTS:
    REGION_UNITS[f"capture{bank}"] = [rf"^u_ens_buf/gen_bank\[{bank}\]\.capture_q"]


def snap(value, step):
    return round(round(value / step) * step, 4)


def floor_to(value, step):
    return round(math.floor(value / step + 1e-9) * step, 4)


def lef_size(name):
    path = os.path.join(PLATFORM, "lef", name + ".lef")
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not found:
        sys.exit(f"floorplan: no SIZE in {path}")
    return float(found.group(1)), float(found.group(2))


def liberty_area(name):
    path = os.path.join(PLATFORM, "lib", name + "_typ_1p20V_25C.lib")
    with open(path) as handle:
        found = re.search(r"\barea\s*:\s*([\d.]+)", handle.read())
    if not found:
        sys.exit(f"floorplan: no area in {path}")
    return float(found.group(1))


def synth_areas(report):
    """Standard-cell area, macro counts and each module's own area."""
    with open(report) as handle:
        text = handle.read()
    totals = re.findall(r"Chip area for top module '\\?chickadee':\s*([\d.]+)", text)
    if not totals:
        sys.exit(f"floorplan: no chip area for chickadee in {report}")
    counts = {}
    for name in MACRO_COUNT:
        # The last listing is the whole design's.
        rows = re.findall(r"^\s*(\d+)\s+\S+\s+" + name + r"\s*$", text, re.M)
        if not rows:
            sys.exit(f"floorplan: {name} not found in {report}")
        counts[name] = int(rows[-1])
    # Yosys counts the macros at their Liberty area.
    cells = float(totals[-1]) - sum(counts[name] * liberty_area(name) for name in MACRO_COUNT)
    modules = {name: float(area) for name, area in re.findall(r"Chip area for module '\\?(\S+)':\s*([\d.]+)", text)}
    # A module's own area counts its macros too; only standard cells are
    # placed in a region.
    for section in re.split(r"^=== ", text, flags=re.M)[1:]:
        module = section.split(" ===", 1)[0].lstrip("\\")
        for name in MACRO_COUNT:
            for count in re.findall(r"^\s*(\d+)\s+\S+\s+" + name + r"\s*$", section, re.M):
                if module in modules:
                    modules[module] -= int(count) * liberty_area(name)
    return cells, counts, modules


def hierarchy(netlist):
    """Instance path and module of every kept module instance."""
    modules = {}
    current = None
    with open(netlist) as handle:
        for line in handle:
            found = re.match(r"\s*module\s+(\\\S+|\S+?)\s*\(", line)
            if found:
                current = found.group(1).lstrip("\\")
                modules[current] = []
                continue
            found = re.match(r"\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($", line)
            if found and current:
                modules[current].append((found.group(1).lstrip("\\"), found.group(2).lstrip("\\")))
    paths = {}
    leaves = {}

    def walk(module, prefix):
        for child, name in modules.get(module, []):
            path = f"{prefix}/{name}" if prefix else name
            if child not in modules:
                leaves[path] = child
                continue
            paths[path] = child
            walk(child, path)

    walk("chickadee", "")
    return paths, leaves


def cell_areas():
    """Area of every standard cell, from the typical Liberty."""
    path = os.path.join(PLATFORM, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    with open(path) as handle:
        text = handle.read()
    areas = {name: float(area) for name, area in
             re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\barea\s*:\s*([\d.]+)", text)}
    if not areas:
        sys.exit(f"floorplan: no cell areas in {path}")
    return areas


# SPARE SETS
# Two rows of cells, lower-left at the set's origin; flow/spares.tcl places
# them in this order.
SPARE_ROWS = [
    ["sg13g2_sdfrbpq_1", "sg13g2_mux2_1", "sg13g2_nand2_1", "sg13g2_a21oi_1", "sg13g2_inv_1",
     "sg13g2_buf_4", "sg13g2_tielo", "sg13g2_tiehi"],
    ["sg13g2_sdfrbpq_1", "sg13g2_mux2_1", "sg13g2_nor2_1", "sg13g2_o21ai_1", "sg13g2_xor2_1",
     "sg13g2_inv_1", "sg13g2_tielo", "sg13g2_tielo"],
]


def lef_cell_widths():
    path = os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")
    with open(path) as handle:
        text = handle.read()
    return {name: float(width) for name, width in
            re.findall(r"MACRO\s+(\w+).*?SIZE\s+([\d.]+)\s+BY", text, re.S)}


def spare_sets(core, keepouts):
    """Set origins chosen greedily until every row point lies within reach of a set."""
    widths = lef_cell_widths()
    set_w = max(sum(widths[cell] for cell in row) for row in SPARE_ROWS)
    set_h = ROW * len(SPARE_ROWS)
    cx0, cy0, cx1, cy1 = core

    def blocked(x, y, w, h):
        return any(x < k[2] and x + w > k[0] and y < k[3] and y + h > k[1] for k in keepouts)

    # Row points, and candidate origins on a coarser grid of legal spots.
    points = []
    y = cy0 + ROW
    while y < cy1:
        x = cx0 + SPARE_SAMPLE / 2
        while x < cx1:
            if not blocked(x, y, 0.001, 0.001):
                points.append((x, y))
            x += SPARE_SAMPLE
        y += 2 * ROW
    candidates = []
    y = cy0
    while y <= cy1 - set_h:
        x = cx0
        while x <= cx1 - set_w:
            if not blocked(x, y, set_w, set_h):
                candidates.append((round(x, 4), round(y, 4)))
            x = round(x + 20 * SITE, 4)
        y = round(y + 4 * ROW, 4)
    points = numpy.array(points)
    spots = numpy.array(candidates)

    # Distance from a point to the nearest point of a set's outline.
    def reach_of(spot):
        dx = numpy.maximum(numpy.maximum(spot[0] - points[:, 0], points[:, 0] - spot[0] - set_w), 0)
        dy = numpy.maximum(numpy.maximum(spot[1] - points[:, 1], points[:, 1] - spot[1] - set_h), 0)
        return dx + dy <= SPARE_PLAN_REACH

    cover = numpy.array([reach_of(spot) for spot in spots])
    missed = numpy.ones(len(points), dtype=bool)
    chosen = []

    # Staggered grid first: rows one reach apart, sets two reaches apart in a
    # row, every other row shifted by one reach. Grid points over a macro are
    # left to the greedy pass.
    reach = SPARE_PLAN_REACH + min(set_w, set_h) / 2
    centres = spots + numpy.array([set_w / 2, set_h / 2])
    row = 0
    while cy0 + row * reach <= cy1:
        y = cy0 + set_h / 2 + row * reach
        x = cx1 - set_w / 2 - (row % 2) * reach
        while x >= cx0:
            if not blocked(x, y, 0.001, 0.001):
                near = numpy.abs(centres[:, 0] - x) + numpy.abs(centres[:, 1] - y)
                best = int(near.argmin())
                if near[best] < reach / 4 and best not in chosen:
                    chosen.append(best)
                    missed &= ~cover[best]
            x -= 2 * reach
        row += 1
    while missed.any():
        gains = (cover & missed).sum(axis=1)
        best = int(gains.argmax())
        if gains[best] == 0:
            sys.exit("floorplan: some row points lie out of reach of every spare spot")
        chosen.append(best)
        missed &= ~cover[best]

    # A set that every one of its points shares with others is dropped.
    for index in sorted(chosen, key=lambda i: cover[i].sum()):
        others = [i for i in chosen if i != index]
        if cover[others].any(axis=0).all():
            chosen = others
    sets = [tuple(float(v) for v in spots[i]) for i in chosen]
    area = sum(widths[cell] for row in SPARE_ROWS for cell in row) * ROW
    return sorted(sets, key=lambda spot: (spot[1], spot[0])), set_w, set_h, area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="synth_stat.txt from the flow")
    parser.add_argument("--netlist", required=True, help="1_2_yosys.v from the flow")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    args = parser.parse_args()

    bank_w, bank_h = lef_size(BANK)
    cov_w, cov_h = lef_size(COV)
    cell_area, counts, module_areas = synth_areas(args.report)
    for name, count in MACRO_COUNT.items():
        if counts[name] != count:
            sys.exit(f"floorplan: {count} instances of {name} planned, synthesis has {counts[name]}")
    instances, leaves = hierarchy(args.netlist)
    areas = cell_areas()
    macro_area = counts[BANK] * bank_w * bank_h + counts[COV] * cov_w * cov_h

    # CORE AND DIE
    # The outline is the specification's, so the core follows from the die
    # and the margins, and the synthesized area must still fit it as planned.
    die_w, die_h = DIE_W, DIE_H
    core_w = round(die_w - 2 * MARGIN_X, 4)
    core_h = round(die_h - 2 * MARGIN_Y, 4)
    utilization = (cell_area + macro_area) / (core_w * core_h)
    if utilization > UTILIZATION + UTILIZATION_TOLERANCE:
        sys.exit(f"floorplan: utilization {utilization:.3f} in the fixed outline, over the planned {UTILIZATION}")
    cx0, cy0 = MARGIN_X, MARGIN_Y
    cx1, cy1 = round(cx0 + core_w, 4), round(cy0 + core_h, 4)

    # MACROS
    col_x = [snap(cx0 + SPINE, SITE), snap(cx0 + SPINE + bank_w + BANK_GAP, SITE)]
    row_y = {
        "top": round(cy1 - bank_h, 4),
        "middle": round(cy0 + floor_to((core_h - bank_h) / 2, ROW), 4),
        "bottom": cy0,
    }
    banks = {}
    for bank, (row, col, orient) in BANK_SLOTS.items():
        banks[bank] = {"x": col_x[col], "y": row_y[row], "orient": orient, "w": bank_w, "h": bank_h}
    east_x = round(col_x[1] + bank_w + HALO, 4)
    cov = {"x": round(floor_to(cx1 - cov_w, 0.005), 4), "y": cy0, "orient": "MX", "w": cov_w, "h": cov_h}

    channel_a = (round(row_y["middle"] + bank_h + HALO, 4), round(row_y["top"] - HALO, 4))
    channel_b = (round(row_y["bottom"] + bank_h + HALO, 4), round(row_y["middle"] - HALO, 4))
    for name, (low, high) in (("A", channel_a), ("B", channel_b)):
        if high - low < MIN_CHANNEL:
            sys.exit(f"floorplan: channel {name} is {high - low:.1f} um, under {MIN_CHANNEL} um")

    # REGIONS
    # Boxes as (x0, y0, x1, y1) in microns. The eigen unit and the projection
    # unit share about 1,650 wires (the vectors and their scaled copies), more
    # than the horizontal tracks across a channel's 327 um, so both take the
    # east region together. The lanes with the sequencer and the estimator with
    # its FIFO take the east ends of channels A and B, each as long as its
    # synthesized area needs at the planned density. Channel B also carries the
    # pass-through bus, so the lanes, whose own wiring is the densest, take
    # channel A.
    # A unit is a module, or single cells of a module that belongs elsewhere.
    def unit_area(name):
        units = REGION_UNITS[name]
        modules = [path for path in instances if any(re.search(unit, path + "/") for unit in units)]
        area = sum(module_areas.get(instances[path], 0.0) for path in modules)
        for path, cell in leaves.items():
            if any(path.startswith(module + "/") for module in modules):
                continue
            if any(re.search(unit, path) for unit in units):
                area += areas.get(cell, 0.0)
        return area

    inner_a = (round(channel_a[0] + PIN_STRIP + GAP, 4), round(channel_a[1] - PIN_STRIP - GAP, 4))
    inner_b = (round(channel_b[0] + PIN_STRIP + GAP, 4), round(channel_b[1] - PIN_STRIP - GAP, 4))

    def channel_start(name, inner):
        length = unit_area(name) * GROWTH / (REGION_DENSITY * (inner[1] - inner[0]))
        longest = east_x - col_x[0] - 2 * REACH
        if length > longest:
            print(f"floorplan: warning: region {name} needs {length:.0f} um of its channel, which offers {longest:.0f} um")
        length = min(max(length, MIN_REGION), longest)
        return round(floor_to(east_x - length, SITE), 4)

    # The east region from south to north: the covariance logic on the SRAM's
    # pin edge beside the second pass-through stage, the eigen and projection
    # units, and the register port under the north pins. The eigen and
    # projection box abuts the bands above and below it, without the gap that
    # other regions keep: in final4 it was the densest region.
    east_x0 = round(east_x + GAP, 4)
    # The covariance box runs from the core's south edge and holds the
    # covariance SRAM, whose pins face north into it: the box takes the
    # corner west of the SRAM as well as the band above it, an area that
    # belonged to no region before (runs/final6.rst). The SRAM sits at the
    # box's east edge, so that no part of it lies outside the box; the second
    # pass-through stage takes a column on the core's east edge beside it,
    # at least REACH wide. Each box gets its routed area (ROUTED_AREA) at
    # band_density, the density that the four east boxes have together.
    cov_y0 = round(cov["y"] + cov_h + HALO, 4)
    blocked = (cov_w + 2 * HALO) * (cov_y0 - cy0)
    east_free = (cx1 - east_x0) * (cy1 - cy0) - blocked
    band_density = sum(ROUTED_AREA.values()) / east_free
    print(f"floorplan: east region {east_free:.0f} um2 free, bands sized at {100 * band_density:.1f}%")
    bm2_w = REACH
    for _ in range(5):
        east_x1 = round(cx1 - bm2_w - GAP, 4)
        height = snap((ROUTED_AREA["cov"] / band_density + blocked) / (east_x1 - east_x0), ROW)
        bm2_w = max(REACH, snap(ROUTED_AREA["bm_stage2"] / (band_density * height), 2 * SITE))
    east_x1 = round(cx1 - bm2_w - GAP, 4)
    cov_y1 = round(cy0 + height, 4)
    cov["x"] = floor_to(east_x1 - HALO - cov_w, SITE)
    if cov["x"] - HALO < east_x0:
        sys.exit(f"floorplan: the covariance box ({east_x1 - east_x0:.1f} um) is narrower than the covariance SRAM")
    regs_y0 = round(cy1 - math.ceil(ROUTED_AREA["regs"] / (band_density * (cx1 - east_x0)) / ROW) * ROW, 4)

    # Other units' cells stay out of a region, so the capture registers get a
    # strip of their own along each bank's pin edge.
    regions = {
        "loader": (cx0, round(channel_b[1] + GAP, 4), round(col_x[0] - HALO - GAP, 4), cy1),
        "bm_stage1": (cx0, inner_b[0], round(cx0 + REACH, 4), inner_b[1]),
        "lanes_seq": (channel_start("lanes_seq", inner_a), inner_a[0], east_x, inner_a[1]),
        "est_fifo": (channel_start("est_fifo", inner_b), inner_b[0], east_x, inner_b[1]),
        "cov": (east_x0, cy0, east_x1, cov_y1),
        "bm_stage2": (round(cx1 - bm2_w, 4), cy0, cx1, cov_y1),
        "eigen_proj": (east_x0, cov_y1, cx1, regs_y0),
        "regs": (east_x0, regs_y0, cx1, cy1),
    }
    for bank, slot in sorted(banks.items()):
        if slot["orient"] == "R0":
            low = round(slot["y"] - HALO - PIN_STRIP, 4)
        else:
            low = round(slot["y"] + bank_h + HALO, 4)
        regions[f"capture{bank}"] = (slot["x"], low, round(slot["x"] + bank_w, 4), round(low + PIN_STRIP, 4))

    # A box's free area leaves out the macros and their halos inside it.
    keepouts = [(s["x"] - HALO, s["y"] - HALO, s["x"] + s["w"] + HALO, s["y"] + s["h"] + HALO)
                for s in list(banks.values()) + [cov]]

    def free_area(box):
        area = (box[2] - box[0]) * (box[3] - box[1])
        for k in keepouts:
            width = min(box[2], k[2]) - max(box[0], k[0])
            height = min(box[3], k[3]) - max(box[1], k[1])
            if width > 0 and height > 0:
                area -= width * height
        return area

    # A macro that lies inside a region's box joins the region, so that the
    # placer counts it as the region's fixed area; otherwise it spreads the
    # region's cells over the macro as if it were free (the covariance box
    # holds the covariance SRAM).
    macro_units = {f"^u_ens_buf/gen_bank\\[{bank}\\]\\.u_bank/": keepouts[i] for i, bank in enumerate(banks)}
    macro_units["^u_cov/u_cov_sram/"] = keepouts[-1]
    region_macros = {name: [unit for unit, k in macro_units.items()
                            if min(box[2], k[2]) > max(box[0], k[0]) and min(box[3], k[3]) > max(box[1], k[1])]
                     for name, box in regions.items()}

    # SPARES
    spares, spare_w, spare_h, spare_area = spare_sets((cx0, cy0, cx1, cy1), keepouts)
    print(f"floorplan: {len(spares)} spare sets of {spare_area:.1f} um2, {len(spares) * spare_area:.0f} um2")

    def spares_in(box):
        return sum(1 for x, y in spares if box[0] <= x + spare_w / 2 < box[2] and box[1] <= y + spare_h / 2 < box[3])

    planned = {}
    for name, box in regions.items():
        area = unit_area(name)
        count = spares_in(box)
        if area > 1000 and name != "loader":
            planned[name] = (area * GROWTH + count * spare_area) / free_area(box)
            print(f"floorplan: region {name} {box[2] - box[0]:.0f} x {box[3] - box[1]:.0f} um, "
                  f"units {area:.0f} um2 at synthesis, {count} spare sets, "
                  f"{100 * planned[name]:.0f}% planned after placement")
    crowded = [name for name, density in planned.items() if density > MAX_DENSITY]
    if crowded:
        sys.exit(f"floorplan: regions {crowded} would pass {100 * MAX_DENSITY:.0f}% after placement")

    # PINS
    # Intervals along each edge in die coordinates. The result stream leaves
    # level with the estimator, and the pass-through level with its second stage.
    pins = {
        "west": {
            "iq_*": (channel_a[0], channel_a[1]),
            "bm_in_*": (channel_b[0], channel_b[1]),
        },
        "east": {
            "res_*": (cov_y1, channel_b[1]),
            "bm_out_*": (cy0, cov_y1),
        },
        "north": {
            "*": (east_x, cx1),
        },
    }

    plan = {
        "utilization": UTILIZATION,
        "aspect": round(DIE_W / DIE_H, 4),
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "die": [0.0, 0.0, die_w, die_h],
        "core": [cx0, cy0, cx1, cy1],
        "halo_um": HALO,
        "spine_um": SPINE,
        "east_x": east_x,
        "channels": {"A": channel_a, "B": channel_b},
        "banks": {str(bank): slot for bank, slot in sorted(banks.items())},
        "cov": cov,
        "masters": {"bank": BANK, "cov": COV},
        "regions": {name: {"box": box, "units": REGION_UNITS[name]} for name, box in regions.items()},
        "pins": pins,
        "max_region_density": MAX_DENSITY,
        "spares": {"sets": spares, "width": spare_w, "height": spare_h, "area_um2": round(spare_area, 2),
                   "reach_um": SPARE_REACH, "rows": SPARE_ROWS},
        "synchronizers": sorted(path for path, module in instances.items()
                                if module.split("$")[0] in ("cfp_sync", "cfp_reset_sync")),
    }
    if not plan["synchronizers"]:
        sys.exit(f"floorplan: no cfp_sync or cfp_reset_sync instance in {args.netlist}")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "plan.json"), "w") as handle:
        json.dump(plan, handle, indent=2)

    with open(os.path.join(args.out, "die.tcl"), "w") as handle:
        handle.write(f"set ::env(DIE_AREA) {{0 0 {die_w} {die_h}}}\n")
        handle.write(f"set ::env(CORE_AREA) {{{cx0} {cy0} {cx1} {cy1}}}\n")

    with open(os.path.join(args.out, "plan.tcl"), "w") as handle:
        handle.write(f"set ::plan(core) {{{cx0} {cy0} {cx1} {cy1}}}\n")
        handle.write(f"set ::plan(halo) {HALO}\n")
        for edge, groups in pins.items():
            for pattern, (low, high) in groups.items():
                handle.write(f"lappend ::plan(pins,{edge}) {{{pattern}}} {{{low} {high}}}\n")
        handle.write(f"set ::plan(synchronizers) {{{' '.join(plan['synchronizers'])}}}\n")
        # The clock trunk runs along the east region's west edge; a sink west
        # of it joins the channel on its side of the middle bank row.
        handle.write(f"set ::plan(east_x) {east_x}\n")
        handle.write(f"set ::plan(channel,A) {{{channel_a[0]} {channel_a[1]}}}\n")
        handle.write(f"set ::plan(channel,B) {{{channel_b[0]} {channel_b[1]}}}\n")
        handle.write(f"set ::plan(clock_split_y) {round(row_y['middle'] + bank_h / 2, 4)}\n")
        handle.write(f"set ::plan(spare_sets) {{{' '.join(f'{{{x} {y}}}' for x, y in spares)}}}\n")
        for name, box in regions.items():
            units = " ".join("{" + unit + "}" for unit in REGION_UNITS[name])
            handle.write(f"set ::plan(region,{name}) {{{{{' '.join(str(v) for v in box)}}} {{{units}}}}}\n")
            if region_macros[name]:
                macros = " ".join("{" + unit + "}" for unit in region_macros[name])
                handle.write(f"set ::plan(region_macros,{name}) {{{macros}}}\n")

    with open(os.path.join(args.out, "macros.tcl"), "w") as handle:
        handle.write("set block [ord::get_db_block]\n")
        slots = " ".join(f"{bank} {{{slot['x']} {slot['y']} {slot['orient']}}}" for bank, slot in sorted(banks.items()))
        handle.write(f"set bank_slots {{{slots}}}\n")
        handle.write("\n")
        handle.write(
            "# ENSEMBLE BANKS\n"
            "# Places are exact: the default snap of the pins to the tracks moves the\n"
            "# macros by up to half a track, and the covariance SRAM then leaves the core.\n"
            "foreach inst [$block getInsts] {\n"
            f"  if {{[[$inst getMaster] getName] ne \"{BANK}\"}} continue\n"
            "  if {![regexp {gen_bank\\[(\\d+)\\]} [string map {\\\\ {}} [$inst getName]] -> bank]} {\n"
            "    error \"bank number not found in [$inst getName]\"\n"
            "  }\n"
            "  lassign [dict get $bank_slots $bank] x y orient\n"
            "  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact\n"
            "}\n\n"
            "# COVARIANCE MEMORY\n"
            "foreach inst [$block getInsts] {\n"
            f"  if {{[[$inst getMaster] getName] ne \"{COV}\"}} continue\n"
            f"  place_macro -macro_name [$inst getName] -location {{{cov['x']} {cov['y']}}} -orientation {cov['orient']} -exact\n"
            "}\n"
        )

    print(f"floorplan: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"core {core_w} x {core_h} um, die {die_w} x {die_h} um, "
          f"utilization {utilization:.3f}")


if __name__ == "__main__":
    main()
