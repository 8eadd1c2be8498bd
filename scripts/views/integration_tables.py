import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
CLOCK_CELL = re.compile(r"sg13g2_(buf|inv|s?lgcp)_")


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def section(name, caption, lines):
    return [f".. {name} start", "", caption, ""] + lines + ["", f".. {name} end", ""]


# PINS
def edge_of(box, die):
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    return "inside"


def pin_rows(block, units):
    die = block.getDieArea()
    groups = defaultdict(list)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            raise SystemExit(f"integration_tables: {bterm.getName()} has {len(boxes)} shapes, expected one")
        box = boxes[0]
        edge = edge_of(box, die)
        along = (box.yMin() + box.yMax()) / 2 if edge in ("west", "east") else (box.xMin() + box.xMax()) / 2
        base = re.sub(r"\[\d+\]$", "", bterm.getName())
        groups[(edge, base)].append((along / units, box.getTechLayer().getName(), bterm.getIoType()))
    order = {"north": 0, "east": 1, "south": 2, "west": 3, "inside": 4}
    rows = []
    for (edge, base), pins in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(p[0] for p in item[1]))):
        layers = "/".join(sorted({layer for _, layer, _ in pins}))
        directions = "/".join(sorted({io.lower() for _, _, io in pins}))
        name = f"``{base}``" if len(pins) == 1 else f"``{base}[{len(pins) - 1}:0]``"
        span = f"{min(p[0] for p in pins):.2f}" if len(pins) == 1 else \
            f"{min(p[0] for p in pins):.2f} to {max(p[0] for p in pins):.2f}"
        rows.append([edge, name, directions, layers, str(len(pins)), span])
    return rows


def supply_rows(block, units):
    die = block.getDieArea()
    rows = []
    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        layers = "/".join(sorted({box.getTechLayer().getName() for box in boxes}))
        full = sorted({box.xMin() for box in boxes if box.yMin() == die.yMin() and box.yMax() == die.yMax()})
        partial = {box.xMin() for box in boxes if box.xMin() not in full}
        width = {box.xMax() - box.xMin() for box in boxes}
        pitch = {b - a for a, b in zip(full, full[1:])}
        rows.append([name, layers, str(len(full)), str(len(partial)),
                     "/".join(f"{value / units:g}" for value in sorted(width)),
                     "/".join(f"{value / units:g}" for value in sorted(pitch)),
                     f"{full[0] / units:.2f}", f"{full[-1] / units:.2f}", str(len(boxes))])
    return rows


# SCAN CHAINS
def driven(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def output_net(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    return outputs[0].getNet() if len(outputs) == 1 else None


def clock_port(net, depth=0):
    if depth > 40:
        return "?"
    bterms = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    if bterms:
        return bterms[0].getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if not CLOCK_CELL.match(inst.getMaster().getName()):
                return "?"
            source = inst.findITerm("CLK") or inst.findITerm("A")
            if source is None or source.getNet() is None:
                return "?"
            return clock_port(source.getNet(), depth + 1)
    return "?"


def next_on_chain(net, chain, depth=6):
    """The scan flop or the scan_out port that net reaches through buffers and inverters."""
    waiting, seen = [(net, 0)], set()
    while waiting:
        net, level = waiting.pop(0)
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        if any(bterm.getName() == f"scan_out[{chain}]" for bterm in net.getBTerms()):
            return "port", None
        for iterm in driven(net):
            if iterm.getMTerm().getName() == "SCD":
                return "flop", iterm.getInst()
        if level < depth:
            for iterm in driven(net):
                master = iterm.getInst().getMaster().getName()
                if (BUFFER.match(master) or INVERTER.match(master)) and output_net(iterm.getInst()) is not None:
                    waiting.append((output_net(iterm.getInst()), level + 1))
    return None, None


def chain_rows(block):
    rows, total = [], 0
    for chain in range(64):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        if scan_in is None:
            break
        net, flops, clocks = scan_in.getNet(), [], set()
        while True:
            kind, flop = next_on_chain(net, chain)
            if kind != "flop":
                break
            if flop.getName() in flops:
                raise SystemExit(f"integration_tables: chain {chain} loops at {flop.getName()}")
            flops.append(flop.getName())
            clocks.add(clock_port(flop.findITerm("CLK").getNet()))
            net = flop.findITerm("Q").getNet()
        if kind != "port":
            raise SystemExit(f"integration_tables: chain {chain} ends after {len(flops)} flops short of scan_out[{chain}]")
        total += len(flops)
        rows.append([str(chain), "/".join(sorted(clocks)), str(len(flops)), f"``scan_in[{chain}]``",
                     f"``scan_out[{chain}]``"])
    # The spare sets' flip-flops are on no clock and no chain.
    scan_flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")
                     and not inst.getName().startswith("spare_"))
    if total != scan_flops:
        raise SystemExit(f"integration_tables: the chains hold {total} of {scan_flops} scan flops")
    return rows


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|"[^"]*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_groups(path):
    """The groups of a Liberty file as (kind, name, attributes, children)."""
    tokens = [token for token in LIBERTY_TOKEN.findall(Path(path).read_text())
              if token.strip() and not token.startswith("/*") and token != "\\"]
    position = 0

    def group():
        nonlocal position
        kind, args = tokens[position], []
        position += 2
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(tokens[position].strip('"'))
            position += 1
        position += 1
        attributes, children = {}, []
        if tokens[position] != "{":
            return kind, args, attributes, children
        position += 1
        while tokens[position] != "}":
            if tokens[position + 1] == "(":
                child = group()
                if child[3] is not None:
                    children.append(child)
                if tokens[position] == ";":
                    position += 1
            elif tokens[position + 1] == ":":
                attributes[tokens[position]] = tokens[position + 2].strip('"')
                position += 4 if tokens[position + 3] == ";" else 3
            else:
                position += 1
        position += 1
        return kind, args, attributes, children

    return group()


def liberty_pins(path):
    library = liberty_groups(path)
    cells = [child for child in library[3] if child[0] == "cell"]
    pins = {}

    def collect(groups):
        for kind, args, attributes, children in groups:
            if kind == "pin":
                pins[args[0]] = children
            elif kind == "bus":
                collect(children)

    collect(cells[0][3])
    return pins


def arcs(pin_groups):
    found = []
    for kind, _, attributes, children in pin_groups:
        if kind != "timing":
            continue
        values = {}
        for table_kind, _, _, table_children in children:
            index = next((args for name, args, _, _ in table_children if name == "index_1"), None)
            numbers = next(args for name, args, _, _ in table_children if name == "values")
            values[table_kind] = (None if index is None else [float(v) for v in index[0].split(",")],
                                  [float(v) for v in numbers[0].split(",")])
        found.append((attributes.get("related_pin"), attributes["timing_type"], values))
    return found


def at_load(entry, load):
    index, values = entry
    if index is None:
        return values[0]
    for (x0, y0), (x1, y1) in zip(zip(index, values), zip(index[1:], values[1:])):
        if x0 <= load <= x1:
            return y0 + (y1 - y0) * (load - x0) / (x1 - x0)
    raise SystemExit(f"integration_tables: load {load} pF outside the table {index}")


def arc_value(pins, pin, related, kind, table_name, load=0.0):
    if pin not in pins:
        raise SystemExit(f"integration_tables: no pin {pin} in the Liberty view")
    for arc_related, arc_kind, values in arcs(pins[pin]):
        if arc_related == related and arc_kind == kind and table_name in values:
            return at_load(values[table_name], load)
    raise SystemExit(f"integration_tables: no {kind} {table_name} arc on {pin} from {related}")


KEY_ARCS = [
    ("``core_clk`` insertion, latest", "core_clk", None, "max_clock_tree_path", "cell_rise", 0.0),
    ("``core_clk`` insertion, earliest", "core_clk", None, "min_clock_tree_path", "cell_rise", 0.0),
    ("``cfg_clk`` insertion, latest", "cfg_clk", None, "max_clock_tree_path", "cell_rise", 0.0),
    ("``res_data[0]`` clock to output, 10 fF", "res_data[0]", "core_clk", "rising_edge", "cell_rise", 0.010),
    ("``bm_out_data[0]`` clock to output, 20 fF", "bm_out_data[0]", "core_clk", "rising_edge", "cell_rise", 0.020),
    ("``cfg_rdata[0]`` clock to output, 10 fF", "cfg_rdata[0]", "cfg_clk", "rising_edge", "cell_rise", 0.010),
    ("``iq_data[0]`` setup", "iq_data[0]", "core_clk", "setup_rising", "rise_constraint", 0.0),
    ("``iq_data[0]`` hold", "iq_data[0]", "core_clk", "hold_rising", "rise_constraint", 0.0),
    ("``bm_in_data[0]`` setup", "bm_in_data[0]", "core_clk", "setup_rising", "rise_constraint", 0.0),
    ("``cfg_wdata[0]`` setup", "cfg_wdata[0]", "cfg_clk", "setup_rising", "rise_constraint", 0.0),
]


def arc_rows(views):
    slow, fast = liberty_pins(views / "chickadee_slow.lib"), liberty_pins(views / "chickadee_fast.lib")
    rows = []
    for label, pin, related, kind, table_name, load in KEY_ARCS:
        low = arc_value(slow, pin, related, kind, table_name, load)
        high = arc_value(fast, pin, related, kind, table_name, load)
        ratio = f"{high / low:.2f}" if abs(low) > 0.05 else "-"
        rows.append([label, f"{low:.3f}", f"{high:.3f}", f"{high - low:+.3f}", ratio])
    return rows


# CLOCKS AND BUDGETS
def clock_arrivals(views, mode, corner):
    means, srams = {}, []
    for line in (views / "logs" / f"{mode}_{corner}.clocks.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "mean":
            means[fields[1]] = float(fields[2])
        elif fields[0] == "sram":
            srams.append((fields[1], float(fields[2]), float(fields[3])))
    if not means or not srams:
        raise SystemExit(f"integration_tables: no clock arrivals for {mode} at {corner}")
    return means, srams


def clock_rows(views):
    rows = []
    for corner in CORNERS:
        means, srams = clock_arrivals(views, "func", corner)
        earliest = min(early for _, early, _ in srams)
        latest = max(late for _, _, late in srams)
        leads = [means["core_clk"] - (early + late) / 2 for _, early, late in srams]
        rows.append([CORNERS[corner], f"{means['core_clk']:.3f}", f"{means['cfg_clk']:.3f}",
                     f"{earliest:.3f} to {latest:.3f}", f"{min(leads):.2f} to {max(leads):.2f}"])
    return rows


def bus_ranges(names):
    """iq_data[*] stays, and the bits of a bus in a row become name[high:low]."""
    bits, out = defaultdict(list), []
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            if match.group(1) not in bits:
                out.append(match.group(1))
            bits[match.group(1)].append(int(match.group(2)))
        else:
            out.append(name)
    result = []
    for name in out:
        if name not in bits:
            result.append(name)
            continue
        indices = sorted(bits[name])
        if indices == list(range(indices[0], indices[-1] + 1)) and len(indices) > 1:
            result.append(f"{name}[{indices[-1]}:{indices[0]}]")
        else:
            result.extend(f"{name}[{index}]" for index in indices)
    return result


DELAY = re.compile(r"^set_(input|output)_delay -clock (\S+) -max (\S+)(?: -add_delay)? \[get_ports \{(.*)\}\]$")


def budget_rows(views):
    values = defaultdict(dict)
    latency = {}
    for corner in CORNERS:
        text = (views / f"chickadee_func_{corner}.sdc").read_text()
        for clock, early, late in re.findall(r"^#   (\S+)\s+early (\S+) ns, late (\S+) ns", text, re.M):
            latency[(corner, clock)] = (float(early), float(late))
        for line in re.sub(r"\\\n\s*", "", text).splitlines():
            match = DELAY.match(line)
            if match:
                direction, clock, delay, ports = match.groups()
                values[(direction, clock, ports)][corner] = float(delay)
    if not values:
        raise SystemExit("integration_tables: no port delays in the resolved SDC")
    rows = []
    for (direction, clock, ports), by_corner in values.items():
        early, late = latency[("slow", clock)]
        budget = by_corner["slow"] - late if direction == "input" else by_corner["slow"] + late
        names = ", ".join(f"``{name}``" for name in bus_ranges(ports.split()))
        rows.append([names, direction, clock, f"{budget:.3f}"] + [f"{by_corner[corner]:.3f}" for corner in CORNERS])
    return rows


# POWER AND DROP
def power_rows(report):
    figures = report["figures"]
    rows = [[label, f"{figures[key]:.2f}"] for label, key in (
        ("total", "power_mw"), ("clock network", "clock_power_mw"), ("sequential", "sequential_power_mw"),
        ("combinational", "combinational_power_mw"), ("SRAM macros", "macro_power_mw"),
        ("leakage", "leakage_power_mw"))]
    return rows


def drop_rows(report):
    rows = []
    for item in report["checks"]["ir"]["items"]:
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", item["text"])
        if not match:
            raise SystemExit(f"integration_tables: cannot read the drop item {item['text']!r}")
        rows.append([item["name"].split("/")[-1], f"{float(match.group(1)):.3f}", match.group(2), match.group(3)])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--build-name", required=True)
    parser.add_argument("--signoff-run", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    report = json.loads(args.report.read_text())
    power_item = next(item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total")
    build, run = args.build_name, args.signoff_run

    lines = [f".. Generated by scripts/views/integration_tables.py (make integration-tables) from the {build} "
             f"build and the {run} run, do not edit.", ""]
    lines += section("pins", f"Signal pins by edge ({build}, routed database). Positions are pin centres in um, "
                     "along the edge from the south-west corner.",
                     table(["edge", "pins", "dir", "layer", "count", "position"], pin_rows(block, units)))
    lines += section("supply", f"Supply pins ({build}, routed database). Widths, pitches and positions in um.",
                     table(["net", "layer", "full stripes", "partial", "width", "pitch", "first x", "last x",
                            "shapes"], supply_rows(block, units)))
    lines += section("clocks", f"Clock arrival at the registers (mean) and at the SRAM clock pins, in ns, "
                     f"func mode with derates, sign-off parasitics ({build}, {run} extraction).",
                     table(["corner", "core_clk mean", "cfg_clk mean", "SRAM A_CLK", "SRAM lead"], clock_rows(args.views)))
    lines += section("arcs", f"Key arcs of the two timing models in ns ({build}, {run} extraction).",
                     table(["arc", "slow", "fast", "fast - slow", "fast / slow"], arc_rows(args.views)))
    lines += section("budgets", f"Port budgets of func and their resolved delays in ns ({build}, {run} "
                     "extraction). The budget counts from the mean register clock; the resolved delays "
                     "count from the clock at its port.",
                     table(["ports", "dir", "clock", "budget", "slow", "typ", "fast"], budget_rows(args.views)))
    lines += section("chains", f"Scan chains of the routed netlist ({build}).",
                     table(["chain", "clock", "flops", "in", "out"], chain_rows(block)))
    lines += section("power", f"Power in mW, {power_item} ({build}, {run}).",
                     table(["part", "mW"], power_rows(report)))
    lines += section("drop", f"Static drop per rail ({build}, {run}).",
                     table(["rail", "drop %", "limit %", "mV"], drop_rows(report)))
    args.out.write_text("\n".join(lines))
    print(f"integration_tables: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
