#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PERIOD_NS = 8.695
MIN_BITS = 4

# Liberty and layout figures that the sign-off table does not give per group:
# the energy of one D-pin transition of sg13g2_sdfrbpq_1 and the load a gate's
# clock pin adds to the free tree (5 fF at 1.2 V).
D_TOGGLE_FJ = 20.0
TREE_LOAD_FJ = 5.0 * 1.2 * 1.2
REGISTERED_ENABLE_FJ = 25.0

# Groups that keep their multiplexers whatever the budget says
KEPT = [
    (re.compile(r"^gen_lane"), "MAC lane and accumulate loop"),
    (re.compile(r"^u_ens_buf\.ready_q$|^u_ens_buf\.enable_28$"), "``iq_`` port stage"),
    (re.compile(r"^u_est\.u_result_fifo\.head_load$"), "``res_`` output stage"),
    (re.compile(r"^u_regs\.status_load$"), "loaded on a synchronized crossing event"),
    (re.compile(r"^u_regs\.fetch_take$"), "loaded on a synchronized crossing event"),
]

# Phase groups: registers loaded on every cycle that only the schedule keeps busy,
# with the share of a rank-2 line (41,698 cycles) in which they must be clocked.
PHASES = {
    "u_cov": ("covariance phase", 19_982 / 41_698),
    "u_eigen": ("eigen phase", 3_497 / 41_698),
    "u_proj": ("projection phase", 18_215 / 41_698),
    "u_ens_buf": ("SRAM reads, bounded by the two read phases", (19_982 + 18_215) / 41_698),
    "u_est": ("rotations in flight, bounded by the projection phase", 18_215 / 41_698),
}


def fail(message):
    print(f"gating_budget: FAIL ({message})")
    sys.exit(1)


def read_tsv(path):
    if not path.is_file():
        fail(f"missing {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        fail(f"unparsed {what} '{text}'")


def calibrate(instances, activity):
    # Held and stopped flip-flops, and gates open on some and on no cycles
    held_units = ("u_est/", "u_cov/")
    held = [number(row["total_w"], "power") for row in instances
            if row["cell"] == "sg13g2_sdfrbpq_1" and row["instance"].startswith(held_units)]
    stopped = [number(row["total_w"], "power") for row in instances
               if row["cell"] == "sg13g2_sdfrbpq_1" and re.match(r"u_eigen/(v1|v2)\[", row["instance"])]
    gates = {row["instance"].replace("/u_cell", "").replace("/", "."): number(row["total_w"], "power")
             for row in instances if row["cell"] == "sg13g2_slgcp_1"}
    duties = {}
    for row in activity:
        clock = row["clock"]
        if clock.startswith("gated:"):
            duties[clock[len("gated:"):]] = number(row["gate_duty"], "gate duty")
    if len(held) < 100 or len(stopped) < 10 or not gates:
        fail(f"too few instances to calibrate ({len(held)} held, {len(stopped)} stopped, {len(gates)} gates)")
    closed = [power for name, power in gates.items() if duties.get(name, 1.0) < 0.001]
    open_gates = [(duties[name], power) for name, power in gates.items() if duties.get(name, 0.0) > 0.05]
    if not closed or not open_gates:
        fail("no closed or no open gate to calibrate")
    to_fj = PERIOD_NS * 1e6
    hold_fj = statistics.median(held) * to_fj
    stop_fj = statistics.median(stopped) * to_fj
    closed_fj = statistics.median(closed) * to_fj
    slope = statistics.mean((power * to_fj - closed_fj) / duty for duty, power in open_gates)
    return hold_fj, stop_fj, closed_fj, slope


def unit_power(instances):
    # Cells outside the units are the clock tree, hold and repair buffers, the
    # spares and the top's own logic.
    units = {}
    for row in instances:
        name = row["instance"]
        unit = name.split("/")[0] if "/" in name else "top and tree"
        if re.match(r"^(clkbuf|clkload|clknet|clk_|hold|split|rebuffer|wire|input|output|spare_)", unit):
            unit = "top and tree"
        cells, flops, flop_w, total_w = units.get(unit, (0, 0, 0.0, 0.0))
        power = number(row["total_w"], "power")
        is_flop = row["cell"].startswith("sg13g2_sdf")
        units[unit] = (cells + 1, flops + is_flop, flop_w + (power if is_flop else 0.0), total_w + power)
    return sorted(units.items(), key=lambda item: -item[1][3])


def budget(groups, activity, instances):
    """The calibration and the load-enable, phase and kept rows of the budget."""
    hold_fj, stop_fj, closed_fj, open_fj = calibrate(instances, activity)
    save_fj = hold_fj - stop_fj
    load_rows = []
    phase_rows = []
    kept_rows = []
    for row in groups:
        unit, enable = row["unit"], row["enable"]
        bits = int(number(row["bits"], "bits"))
        duty = number(row["enable_duty"], "duty")
        reason = next((why for pattern, why in KEPT if pattern.search(enable) or pattern.search(unit)), None)
        if enable == "-":
            if reason is None and unit in PHASES:
                name, share = PHASES[unit]
                toggles = number(row["q_toggles_per_cycle_per_bit"], "toggles")
                gross = bits * (1 - share) * save_fj
                cost = closed_fj + TREE_LOAD_FJ + open_fj * share + REGISTERED_ENABLE_FJ
                net = gross - bits * (1 - share) * toggles * D_TOGGLE_FJ - cost
                phase_rows.append((unit, name, bits, share, toggles, gross, cost, net))
            continue
        if reason is not None:
            kept_rows.append((unit, enable, bits, duty, reason))
            continue
        toggles = number(row["d_toggles_per_stopped_cycle_per_bit"], "D toggles")
        gross = bits * (1 - duty) * save_fj
        d_cost = bits * (1 - duty) * toggles * D_TOGGLE_FJ
        cost = closed_fj + TREE_LOAD_FJ + open_fj * duty
        net = gross - d_cost - cost
        gated = bits >= MIN_BITS and net > 0
        if bits < MIN_BITS:
            kept_rows.append((unit, enable, bits, duty, f"under {MIN_BITS} bits"))
            continue
        load_rows.append((unit, enable, bits, duty, toggles, gross, d_cost, cost, net, gated,
                          row["enable_expression"]))
    return (hold_fj, stop_fj, closed_fj, open_fj), load_rows, phase_rows, kept_rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", type=Path, default=ROOT / "build" / "gating" / "groups.tsv")
    parser.add_argument("--activity", type=Path, default=ROOT / "build" / "gating" / "activity.tsv")
    parser.add_argument("--instances", type=Path, required=True,
                        help="power/instances.tsv of a sign-off run on the same RTL's build")
    parser.add_argument("--run", required=True, help="name of that build, for the table's caption")
    parser.add_argument("--rtl", required=True, help="commit whose RTL make gating-activity ran on")
    parser.add_argument("--out", type=Path, default=ROOT / "doc" / "gating_budget.inc")
    args = parser.parse_args()

    groups = read_tsv(args.groups)
    activity = read_tsv(args.activity)
    instances = read_tsv(args.instances)
    (hold_fj, stop_fj, closed_fj, open_fj), load_rows, phase_rows, kept_rows = budget(groups, activity, instances)
    save_fj = hold_fj - stop_fj
    print(f"gating_budget: held flop {hold_fj:.1f} fJ, stopped {stop_fj:.1f} fJ, "
          f"gate closed {closed_fj:.1f} fJ plus {open_fj:.1f} fJ per open cycle")

    to_mw = 1e-15 / (PERIOD_NS * 1e-9) * 1e3

    # TABLES
    out = [f".. Generated by scripts/gating_budget.py from make gating-activity on the RTL of {args.rtl}",
           f".. and {args.run}'s per-instance power table. Do not edit.", ""]
    out += [".. load start", "", ".. list-table::", "   :header-rows: 1", "",
            "   * - unit", "     - enable", "     - bits", "     - duty", "     - D toggles",
            "     - gross uW", "     - D and gate uW", "     - net uW"]
    total_net = 0.0
    total_bits = 0
    for unit, enable, bits, duty, toggles, gross, d_cost, cost, net, gated, expression in \
            sorted(load_rows, key=lambda item: -item[8]):
        if not gated:
            continue
        total_net += net
        total_bits += bits
        shown = expression if len(expression) <= 60 else enable
        out += [f"   * - ``{unit}``", f"     - ``{shown}``", f"     - {bits}", f"     - {duty:.4f}",
                f"     - {toggles:.3f}", f"     - {gross * to_mw * 1e3:.1f}", f"     - {(d_cost + cost) * to_mw * 1e3:.1f}",
                f"     - {net * to_mw * 1e3:.1f}"]
    out += ["", ".. load end", "", ".. phase start", "", ".. list-table::", "   :header-rows: 1", "",
            "   * - unit", "     - phase", "     - bits", "     - clocked", "     - Q toggles",
            "     - gross uW", "     - gate uW", "     - net uW"]
    phase_net = 0.0
    phase_bits = 0
    for unit, name, bits, share, toggles, gross, cost, net in phase_rows:
        phase_net += net
        phase_bits += bits
        out += [f"   * - ``{unit}``", f"     - {name}", f"     - {bits}", f"     - {share:.3f}",
                f"     - {toggles:.3f}", f"     - {gross * to_mw * 1e3:.1f}", f"     - {cost * to_mw * 1e3:.1f}",
                f"     - {net * to_mw * 1e3:.1f}"]
    out += ["", ".. phase end", "", ".. kept start", "", ".. list-table::", "   :header-rows: 1", "",
            "   * - unit", "     - enable", "     - bits", "     - duty", "     - reason"]
    for unit, enable, bits, duty, reason in sorted(kept_rows, key=lambda item: (item[0], -item[2])):
        if bits < MIN_BITS and reason.startswith("under"):
            continue
        out += [f"   * - ``{unit}``", f"     - ``{enable}``", f"     - {bits}", f"     - {duty:.4f}",
                f"     - {reason}"]
    small = sum(bits for _, _, bits, _, reason in kept_rows if reason.startswith("under"))
    out += ["", ".. kept end", "", ".. units start", "", ".. list-table::", "   :header-rows: 1", "",
            "   * - unit", "     - cells", "     - flip-flops", "     - flip-flop mW", "     - other mW", "     - total mW"]
    for unit, (cells, flops, flop_w, total_w) in unit_power(instances):
        out += [f"   * - ``{unit}``", f"     - {cells}", f"     - {flops}", f"     - {flop_w * 1e3:.2f}",
                f"     - {(total_w - flop_w) * 1e3:.2f}", f"     - {total_w * 1e3:.2f}"]
    out += ["", ".. units end", "", ".. figures start", "",
            f"- Held flip-flop {hold_fj:.1f} fJ a cycle, stopped flip-flop {stop_fj:.1f} fJ, so a stopped cycle "
            f"saves {save_fj:.1f} fJ. A closed gate takes {closed_fj:.1f} fJ a cycle and {open_fj:.1f} fJ more "
            f"in each open cycle.",
            f"- Load-enable groups: {total_bits} bits, net {total_net * to_mw:.2f} mW.",
            f"- Phase groups: {phase_bits} bits, net {phase_net * to_mw:.2f} mW.",
            f"- Bits left on multiplexers in groups under {MIN_BITS} bits: {small}.",
            "", ".. figures end", ""]
    args.out.write_text("\n".join(out))
    print(f"gating_budget: load-enable {total_bits} bits, net {total_net * to_mw:.2f} mW; "
          f"phase {phase_bits} bits, net {phase_net * to_mw:.2f} mW; written {args.out}")


if __name__ == "__main__":
    main()
