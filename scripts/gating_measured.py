#!/usr/bin/env python3
"""The gating budget against sign-off's per-instance power, gate by gate.

For each clock gate of the gated build's final netlist, the registers below it
are found by following its GCLK net through the clock buffers. Their power in
the ungated build (the budget's per-instance table) less their power in the
gated build is the measured flip-flop saving; the gate cell and the buffers of
its sub-tree are its measured cost. The budget's net for the same registers
is taken from the budget groups that hold them, in proportion to the bits
shared. Like the budget, the comparison leaves out the free clock tree and the
multiplexers that went; the free tree and each unit's power are given apart.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gating_budget as budget  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
GATE_CELL = "sg13g2_slgcp_1"


def fail(message):
    print(f"gating_measured: FAIL ({message})")
    sys.exit(1)


def base_name(instance):
    """An instance name without the synthesis cell suffix, in RTL form."""
    name = instance.replace("\\", "").strip()
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return name.replace("/", ".")


def rtl_register(name):
    """The RTL register that a flip-flop's base name is a bit of."""
    return re.sub(r"(\[\d+\])+$", "", name)


def budget_group(name, group_of):
    """The budget group of a flip-flop: its name with trailing bit indices taken
    off one at a time until an RTL register (or memory word) of a group matches."""
    while True:
        if name in group_of:
            return group_of[name]
        shorter = re.sub(r"\[\d+\]$", "", name)
        if shorter == name:
            return None
        name = shorter


def read_netlist(path):
    """Instances of the top module: name -> (cell, {pin: net})."""
    if not path.is_file():
        fail(f"missing {path}")
    text = path.read_text()
    instances = {}
    statement = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for chunk in text.split(";"):
        match = statement.match(chunk)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {p: n.strip() for p, n in pin.findall(body)}
        instances[name.replace("\\", "").strip()] = (cell, pins)
    if not instances:
        fail(f"no cell instance read from {path}")
    return instances


def gate_trees(instances):
    """Each gate -> (flip-flops, buffers) below its GCLK."""
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin_name in ("A", "CLK"):
            if pin_name in pins:
                loads[pins[pin_name]].append((name, cell, pin_name))
    trees = {}
    for name, (cell, pins) in instances.items():
        if cell != GATE_CELL:
            continue
        if "GCLK" not in pins:
            fail(f"gate {name} has no GCLK net")
        flops, buffers = [], []
        pending = [pins["GCLK"]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, load_cell, pin_name in loads.get(net, []):
                if load_cell.startswith("sg13g2_sdf") and pin_name == "CLK":
                    flops.append(load)
                elif load_cell.startswith("sg13g2_buf") and pin_name == "A":
                    buffers.append(load)
                    pending.append(instances[load][1]["X"])
                elif load_cell == GATE_CELL:
                    fail(f"gate {load} hangs below gate {name}")
        trees[name] = (flops, buffers)
    if not trees:
        fail("no clock gate in the netlist")
    return trees


def power_table(path):
    rows = budget.read_tsv(path)
    return {row["instance"]: budget.number(row["total_w"], "power") for row in rows}, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", type=Path, required=True, help="groups.tsv of make gating-activity (budget RTL)")
    parser.add_argument("--activity", type=Path, required=True, help="activity.tsv of the same run")
    parser.add_argument("--before", type=Path, required=True, help="per-instance power of the ungated build")
    parser.add_argument("--after", type=Path, required=True, help="per-instance power of the gated build")
    parser.add_argument("--netlist", type=Path, required=True, help="final netlist of the gated build")
    parser.add_argument("--before-netlist", type=Path, required=True, help="final netlist of the ungated build")
    parser.add_argument("--before-run", required=True)
    parser.add_argument("--after-run", required=True)
    parser.add_argument("--out", type=Path, default=ROOT / "doc" / "gating_measured.inc")
    args = parser.parse_args()

    netlist = read_netlist(args.netlist)
    trees = gate_trees(netlist)
    gated_before = {base_name(flop) for flops, _ in gate_trees(read_netlist(args.before_netlist)).values()
                    for flop in flops}
    groups = budget.read_tsv(args.groups)
    activity = budget.read_tsv(args.activity)
    before, before_rows = power_table(args.before)
    after, after_rows = power_table(args.after)
    _, load_rows, phase_rows, _ = budget.budget(groups, activity, before_rows)
    to_uw = 1e-15 / (budget.PERIOD_NS * 1e-9) * 1e6

    # Budget net per bit of each RTL register, from the group that holds it.
    group_of = {}
    for row in groups:
        for member in row["members"].split():
            group_of[re.sub(r"\[\d+:\d+\]$", "", member)] = (row["unit"], row["enable"])
    net_per_bit = {}
    for unit, enable, bits, _, _, _, _, _, net, gated, _ in load_rows:
        if gated:
            net_per_bit[(unit, enable)] = net * to_uw / bits
    for unit, _, bits, _, _, _, _, net in phase_rows:
        net_per_bit[(unit, "-")] = net * to_uw / bits

    before_by_base = {}
    for name, power in before.items():
        before_by_base[base_name(name)] = before_by_base.get(base_name(name), 0.0) + power

    rows = []
    unmatched = 0
    unbudgeted = []
    already = 0
    new_saving = 0.0
    for gate, (flops, buffers) in sorted(trees.items()):
        if gate not in after:
            fail(f"gate {gate} is not in {args.after}")
        flop_after = 0.0
        flop_before = 0.0
        planned = 0.0
        for flop in flops:
            if flop not in after:
                fail(f"flip-flop {flop} is not in {args.after}")
            flop_after += after[flop]
            name = base_name(flop)
            if name in before_by_base:
                flop_before += before_by_base[name]
                if name not in gated_before:
                    new_saving += before_by_base[name] - after[flop]
            else:
                unmatched += 1
            if name in gated_before:
                already += 1
                continue
            key = budget_group(name, group_of)
            if key in net_per_bit:
                planned += net_per_bit[key]
            else:
                unbudgeted.append(rtl_register(name))
        tree_after = sum(after.get(buffer, 0.0) for buffer in buffers)
        gate_after = after[gate]
        saving = (flop_before - flop_after) * 1e6
        rows.append((gate, len(flops), len(buffers), planned, saving, gate_after * 1e6, tree_after * 1e6,
                     saving - gate_after * 1e6))

    # By unit, and the whole block's cells by kind, before and after.
    def units(rows_in):
        return {unit: values for unit, values in budget.unit_power(rows_in)}
    units_before = units(before_rows)
    units_after = units(after_rows)

    out = [f".. Generated by scripts/gating_measured.py from {args.before_run}'s and {args.after_run}'s",
           f".. per-instance power tables and {args.after_run}'s final netlist. Do not edit.", ""]
    out += [".. gates start", "", ".. list-table::", "   :header-rows: 1", "",
            "   * - gate", "     - flip-flops", "     - budget net uW", "     - flip-flops before less after uW",
            "     - gate uW", "     - measured net uW", "     - sub-tree buffers (uW)"]
    totals = [0, 0, 0.0, 0.0, 0.0, 0.0, 0.0]
    for gate, flops, buffers, planned, saving, gate_uw, tree_uw, net in sorted(rows, key=lambda item: -item[4]):
        out += [f"   * - ``{gate.replace('/u_cell', '')}``", f"     - {flops}", f"     - {planned:.1f}",
                f"     - {saving:.1f}", f"     - {gate_uw:.1f}", f"     - {net:.1f}",
                f"     - {buffers} ({tree_uw:.1f})"]
        for index, value in enumerate((flops, buffers, planned, saving, gate_uw, tree_uw, net)):
            totals[index] += value
    out += ["", ".. gates end", "", ".. units start", "", ".. list-table::", "   :header-rows: 1", "",
            "   * - unit", f"     - {args.before_run} mW", f"     - {args.after_run} mW", "     - change mW",
            f"     - {args.before_run} flip-flops mW", f"     - {args.after_run} flip-flops mW"]
    for unit in sorted(set(units_before) | set(units_after), key=lambda name: -units_before.get(name, (0, 0, 0, 0))[3]):
        b = units_before.get(unit, (0, 0, 0.0, 0.0))
        a = units_after.get(unit, (0, 0, 0.0, 0.0))
        out += [f"   * - ``{unit}``", f"     - {b[3] * 1e3:.2f}", f"     - {a[3] * 1e3:.2f}",
                f"     - {(a[3] - b[3]) * 1e3:+.2f}", f"     - {b[2] * 1e3:.2f}", f"     - {a[2] * 1e3:.2f}"]
    flops, buffers, planned, saving, gate_uw, tree_uw, net = totals
    out += ["", ".. units end", "", ".. figures start", "",
            f"- {len(rows)} gates over {flops} flip-flops; budget net for those flip-flops {planned / 1e3:.2f} mW, "
            f"measured {net / 1e3:.2f} mW ({saving / 1e3:.2f} mW off the flip-flops, {gate_uw / 1e3:.2f} mW in the gates).",
            f"- The gates' sub-trees hold {buffers} buffers, {tree_uw / 1e3:.2f} mW in {args.after_run}.",
            f"- {already} of the flip-flops were behind a gate in {args.before_run} already, and are not in the "
            f"budget; the other {flops - already} lost {new_saving * 1e3:.2f} mW.",
            f"- Flip-flops without a namesake in {args.before_run}: {unmatched}. Newly gated flip-flops whose "
            f"register is in no budget group (renamed in the gated RTL): {len(unbudgeted)}"
            + (f", in {', '.join(sorted(set(unbudgeted)))}." if unbudgeted else "."),
            "", ".. figures end", ""]
    args.out.write_text("\n".join(out))
    print(f"gating_measured: {len(rows)} gates, {flops} flip-flops, budget {planned / 1e3:.2f} mW, "
          f"measured {net / 1e3:.2f} mW; {unmatched} unmatched, {already} gated before, {len(unbudgeted)} unbudgeted; written {args.out}")


if __name__ == "__main__":
    main()
