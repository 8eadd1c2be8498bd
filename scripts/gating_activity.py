#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ELABORATE = ROOT / "scripts" / "gating_activity_yosys.py"
BENCH = ROOT / "tb" / "chickadee_tb.sv"
TEST = "workload"
PERIOD_NS = 8.695
RESETS = {"core_clk": "core_rst_n", "cfg_clk": "cfg_rst_n"}

VERILATOR_FLAGS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
    "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
    "--cc", "--main", "--exe", "--top-module", "chickadee_tb", "--x-initial", "unique", "--x-assign", "unique",
]


def fail(message):
    print(f"gating_activity: FAIL ({message})")
    sys.exit(1)


def note(message):
    print(f"gating_activity: {message}")


def run(command, log, cwd=ROOT, env=None):
    with open(log, "w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n")
        handle.flush()
        return subprocess.run([str(part) for part in command], cwd=cwd, env=env, stdout=handle,
                              stderr=subprocess.STDOUT).returncode


def need_file(path):
    if not Path(path).is_file():
        fail(f"missing {path}")
    return Path(path)


def need_tool(name):
    if shutil.which(name) is None:
        fail(f"{name} not found")


# COUNTERS
def counter_code(cells, gates, counts_path):
    lines = ["", "  // GATING ACTIVITY COUNTERS"]
    domains = sorted({cell["domain"] for cell in cells} | {gate["domain"] for gate in gates})
    for domain in domains:
        lines.append(f"  longint unsigned gating_cycles_{domain} = 0;")
    for gate in gates:
        lines.append(f"  longint unsigned gating_on_{gate['index']} = 0;")
    for cell in cells:
        index, width = cell["index"], cell["width"]
        lines.append(f"  longint unsigned gating_qt_{index} = 0;")
        lines.append(f"  logic [{width - 1}:0] gating_qp_{index};")
        if cell["load"]:
            lines.append(f"  longint unsigned gating_load_{index} = 0;")
            lines.append(f"  longint unsigned gating_dt_{index} = 0;")
            lines.append(f"  logic [{width - 1}:0] gating_dp_{index};")

    for domain in domains:
        reset = RESETS[domain]
        lines += ["", f"  always @(posedge {domain}) begin", f"    if ({reset}) begin",
                  f"      gating_cycles_{domain} <= gating_cycles_{domain} + 1;"]
        for gate in gates:
            if gate["domain"] == domain:
                lines.append(f"      if ({gate['tap']}) gating_on_{gate['index']} <= gating_on_{gate['index']} + 1;")
        for cell in cells:
            if cell["domain"] != domain:
                continue
            index = cell["index"]
            if cell["load"]:
                load = " | ".join(term["tap"] if term["active"] else f"!{term['tap']}" for term in cell["load"])
                lines.append(f"      if ({load}) gating_load_{index} <= gating_load_{index} + 1;")
                lines.append(f"      else gating_dt_{index} <= gating_dt_{index} + "
                             f"64'($countones(gating_d_{index} ^ gating_dp_{index}));")
            lines.append(f"      gating_qt_{index} <= gating_qt_{index} + "
                         f"64'($countones(gating_q_{index} ^ gating_qp_{index}));")
        lines.append("    end")
        for cell in cells:
            if cell["domain"] == domain:
                index = cell["index"]
                if cell["load"]:
                    lines.append(f"    gating_dp_{index} <= gating_d_{index};")
                lines.append(f"    gating_qp_{index} <= gating_q_{index};")
        lines.append("  end")

    # One line per cell: index, cycles, loads, D toggles while held, Q toggles, gate-on cycles
    lines += ["", "  final begin : gating_dump", "    integer gating_file;",
              f'    gating_file = $fopen("{counts_path}", "w");']
    for cell in cells:
        index = cell["index"]
        cycles = f"gating_cycles_{cell['domain']}"
        load = f"gating_load_{index}" if cell["load"] else cycles
        toggles = f"gating_dt_{index}" if cell["load"] else "64'd0"
        if cell["gate"] is None:
            lines.append(f'    $fwrite(gating_file, "%0d %0d %0d %0d %0d -\\n", {index}, {cycles}, {load}, '
                         f"{toggles}, gating_qt_{index});")
        else:
            lines.append(f'    $fwrite(gating_file, "%0d %0d %0d %0d %0d %0d\\n", {index}, {cycles}, {load}, '
                         f"{toggles}, gating_qt_{index}, gating_on_{cell['gate']});")
    lines += ["    $fclose(gating_file);", "  end", ""]
    return "\n".join(lines)


def instrument(netlist, cells, gates, counts_path, output):
    text = netlist.read_text()
    start = re.search(r"^module chickadee\s*\(", text, re.M)
    if start is None:
        fail(f"no module chickadee in {netlist}")
    end = re.compile(r"^endmodule\b", re.M).search(text, start.end())
    if end is None:
        fail(f"module chickadee in {netlist} has no endmodule")
    present = set(re.findall(r"\bgating_\w+", text[start.start():end.start()]))
    for cell in cells:
        for tap in [cell["d_tap"], cell["q_tap"]] + [term["tap"] for term in cell["load"]]:
            if tap not in present:
                fail(f"tap {tap} is missing from {netlist}")
    for gate in gates:
        if gate["tap"] not in present:
            fail(f"tap {gate['tap']} is missing from {netlist}")
    code = counter_code(cells, gates, counts_path)
    output.write_text(text[:end.start()] + code + text[end.start():])


# COUNTS
def read_counts(path, cells):
    if not path.is_file():
        fail(f"missing count file {path}")
    counts = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if len(fields) != 6:
                raise ValueError
            index, cycles, loads, d_toggles, q_toggles = (int(field) for field in fields[:5])
            gate_on = None if fields[5] == "-" else int(fields[5])
        except ValueError:
            fail(f"{path} line {number} cannot be read: {line!r}")
        if index in counts or not 0 <= index < len(cells):
            fail(f"{path} line {number} names cell {index} again or out of range")
        if (gate_on is None) != (cells[index]["gate"] is None):
            fail(f"{path} line {number} disagrees with cells.json on the clock gate of cell {index}")
        if cycles <= 0:
            fail(f"{path} line {number}: cycle count is {cycles}")
        if not 0 <= loads <= cycles or (gate_on is not None and not 0 <= gate_on <= cycles):
            fail(f"{path} line {number}: more loads than cycles")
        counts[index] = {"cycles": cycles, "loads": loads, "d_toggles": d_toggles, "q_toggles": q_toggles,
                         "gate_on": gate_on}
    if len(counts) != len(cells):
        fail(f"{path} has {len(counts)} cells, cells.json {len(cells)}")
    domains = defaultdict(set)
    for cell in cells:
        domains[cell["domain"]].add(counts[cell["index"]]["cycles"])
    for domain, values in domains.items():
        if len(values) != 1:
            fail(f"{path} gives {len(values)} different cycle counts for {domain}")
    return counts


def compact(members):
    # Bit slices of one register, as opt_dff leaves them, are listed as one range.
    ranges = defaultdict(list)
    names = []
    for register, width in members:
        match = re.match(r"^(.*)\[(\d+)(?::(\d+))?\]$", register)
        if match is None:
            names.append(register)
            continue
        high = int(match.group(2))
        low = int(match.group(3)) if match.group(3) is not None else high
        if high - low + 1 != width:
            names.append(register)
            continue
        ranges[match.group(1)].append((low, high))
    for base, spans in ranges.items():
        spans.sort()
        merged = [list(spans[0])]
        for low, high in spans[1:]:
            if low == merged[-1][1] + 1:
                merged[-1][1] = high
            else:
                merged.append([low, high])
        names += [f"{base}[{high}]" if low == high else f"{base}[{high}:{low}]" for low, high in merged]
    return sorted(names)


def figure(value, digits=4):
    return "-" if value is None else f"{value:.{digits}f}"


def write_tables(cells, counts, build):
    activity = build / "activity.tsv"
    with open(activity, "w") as handle:
        handle.write("unit\tregister\twidth\tclock\treset\tenable\tfeedback_bits\tenable_duty\tgate_duty\t"
                     "d_toggles_held_per_cycle\tq_toggles_per_cycle\ttype\n")
        for cell in cells:
            count = counts[cell["index"]]
            cycles = count["cycles"]
            gate_duty = None if count["gate_on"] is None else count["gate_on"] / cycles
            handle.write("\t".join([
                cell["unit"], cell["register"], str(cell["width"]), cell["clock"], cell["reset"],
                cell["enable"] or "-", str(cell["feedback_bits"]), figure(count["loads"] / cycles), figure(gate_duty),
                figure(count["d_toggles"] / cycles), figure(count["q_toggles"] / cycles), cell["type"],
            ]) + "\n")

    groups = defaultdict(list)
    for cell in cells:
        if cell["clock"] == "core_clk":
            groups[(cell["unit"], cell["enable"] or "-")].append(cell)
    rows = []
    for (unit, enable), members in groups.items():
        first = counts[members[0]["index"]]
        cycles = first["cycles"]
        loads = first["loads"]
        if any(counts[member["index"]]["loads"] != loads for member in members):
            fail(f"cells of enable {enable} in {unit} disagree on their load count")
        bits = sum(member["width"] for member in members)
        stopped = cycles - loads
        d_toggles = sum(counts[member["index"]]["d_toggles"] for member in members)
        q_toggles = sum(counts[member["index"]]["q_toggles"] for member in members)
        rows.append({
            "unit": unit, "enable": enable, "bits": bits, "duty": loads / cycles,
            "d_per_bit": d_toggles / (stopped * bits) if stopped else None,
            "q_per_cycle": q_toggles / cycles, "q_per_bit": q_toggles / (cycles * bits),
            "expression": members[0].get("enable_expression") or "-",
            "cells": len(members),
            "members": compact([(member["register"], member["width"]) for member in members]),
        })
    rows.sort(key=lambda row: (-row["bits"], row["unit"], row["enable"]))
    grouped = build / "groups.tsv"
    with open(grouped, "w") as handle:
        handle.write("unit\tenable\tbits\tcells\tenable_duty\td_toggles_per_stopped_cycle_per_bit\t"
                     "q_toggles_per_cycle\tq_toggles_per_cycle_per_bit\tenable_expression\tmembers\n")
        for row in rows:
            handle.write("\t".join([
                row["unit"], row["enable"], str(row["bits"]), str(row["cells"]), figure(row["duty"]),
                figure(row["d_per_bit"]), figure(row["q_per_cycle"]), figure(row["q_per_bit"]),
                row["expression"], " ".join(row["members"]),
            ]) + "\n")
    return activity, grouped, rows


def summary(cells, counts):
    units = defaultdict(lambda: defaultdict(int))
    for cell in cells:
        count = counts[cell["index"]]
        width = cell["width"]
        for unit in (cell["unit"], "total"):
            row = units[unit]
            row["bits"] += width
            row["gated" if cell["gate"] is not None else cell["clock"]] += width
            if cell["load"]:
                row["enable"] += width
            elif cell["gate"] is None:
                row["every"] += width
            # A gated cell with an enable of its own loads at most as often as the rarer of the two.
            loads = count["loads"] if count["gate_on"] is None else min(count["loads"], count["gate_on"])
            row["load_bits"] += width * loads / count["cycles"]
    header = ("unit", "bits", "core_clk", "cfg_clk", "gated", "enable", "every cycle", "mean duty")
    print("  ".join(f"{name:>18}" if position == 0 else f"{name:>11}" for position, name in enumerate(header)))
    for unit in sorted(units, key=lambda name: (name == "total", name)):
        row = units[unit]
        values = [row["bits"], row["core_clk"], row["cfg_clk"], row["gated"], row["enable"], row["every"]]
        print(f"{unit:>18}  " + "  ".join(f"{value:>11}" for value in values) +
              f"  {row['load_bits'] / row['bits']:>11.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "gating")
    parser.add_argument("--counts", type=Path,
                        help="read this count file against the build's cells.json instead of simulating")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    build = args.build.absolute()
    started = time.monotonic()

    if args.counts is not None:
        cells_json = need_file(build / "cells.json")
        elaborated = json.loads(cells_json.read_text())
        counts_path = args.counts.absolute()
    else:
        elaborated, counts_path = elaborate_and_simulate(build, args)

    cells = elaborated["flops"]
    counts = read_counts(counts_path, cells)
    activity, grouped, rows = write_tables(cells, counts, build)
    cycles = {cell["domain"]: counts[cell["index"]]["cycles"] for cell in cells}
    note(f"{len(cells)} flip-flop cells, {sum(cell['width'] for cell in cells)} bits, cycles counted out of reset: "
         + ", ".join(f"{domain} {value}" for domain, value in sorted(cycles.items())))
    summary(cells, counts)
    feedback = [cell for cell in cells if cell["feedback_bits"]]
    if feedback:
        note(f"{sum(cell['feedback_bits'] for cell in feedback)} bits in {len(feedback)} cells can still select Q "
             "through a multiplexer, an enable opt_dff did not take (feedback_bits in activity.tsv)")
    note(f"wrote {activity} and {grouped} ({len(rows)} core_clk groups) in {time.monotonic() - started:.0f} s")


def elaborate_and_simulate(build, args):
    # INPUTS
    for tool in ("yosys", "verilator", "make"):
        need_tool(tool)
    design = json.loads(need_file(ROOT / "design.json").read_text())
    for name in design["files"]:
        need_file(ROOT / name)
    need_file(BENCH)
    need_file(ELABORATE)
    for name in design["bench"]["data"]:
        if not (ROOT / name).is_dir():
            fail(f"missing {ROOT / name}")
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    kit = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    cell_models = [need_file(kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"),
                   need_file(kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v")]
    macro_models = [need_file(kit / "sg13g2_sram" / "verilog" / f"{macro}.v") for macro in design["macros"]]
    macro_models.append(need_file(kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))

    build.mkdir(parents=True, exist_ok=True)
    cells_json = build / "cells.json"
    flat = build / "chickadee_flat.v"
    netlist = build / "chickadee_gating.sv"
    counts_path = build / "counts.txt"
    for stale in (cells_json, flat, netlist, counts_path, build / "activity.tsv", build / "groups.tsv"):
        stale.unlink(missing_ok=True)

    # ELABORATE
    start = time.monotonic()
    env = dict(os.environ, TMPDIR="/tmp", GATING_ROOT=str(ROOT), GATING_BUILD=str(build), GATING_KIT=str(kit))
    log = build / "yosys.log"
    if run(["yosys", "-q", "-l", log, "-y", ELABORATE], build / "yosys.out", env=env) != 0:
        fail(f"yosys stopped, see {log} and {build / 'yosys.out'}")
    for path in (cells_json, flat):
        need_file(path)
    elaborated = json.loads(cells_json.read_text())
    note(f"elaborated in {time.monotonic() - start:.0f} s")

    # INSTRUMENT
    instrument(flat, elaborated["flops"], elaborated["gates"], counts_path, netlist)

    # COMPILE
    start = time.monotonic()
    objects = build / "obj_dir"
    shutil.rmtree(objects, ignore_errors=True)
    includes = ["-I" + str(ROOT / name) for name in design["bench"]["inc"]] + ["-I" + str(ROOT / "tb")]
    models = cell_models + macro_models
    command = (["verilator"] + VERILATOR_FLAGS + ["-Mdir", objects] + includes + models + [BENCH, netlist])
    if run(command, build / "verilate.log") != 0:
        fail(f"verilator stopped, see {build / 'verilate.log'}")
    if run(["make", "-j", str(args.jobs), "-C", objects, "-f", "Vchickadee_tb.mk"], build / "make.log") != 0:
        fail(f"the C++ build failed, see {build / 'make.log'}")
    note(f"compiled in {time.monotonic() - start:.0f} s")

    # SIMULATE
    start = time.monotonic()
    sim_log = build / "sim.log"
    code = run([objects / "Vchickadee_tb", f"+verilator+seed+{args.seed}", f"+test={TEST}",
                f"+period_ns={PERIOD_NS}"], sim_log)
    output = sim_log.read_text()
    verdict = [line for line in output.splitlines() if line.startswith("BENCH ")]
    for line in output.splitlines():
        if line.startswith(("BENCH", "FIGURE")):
            print(line)
    if code != 0 or verdict != ["BENCH PASS"]:
        fail(f"the bench did not pass (exit code {code}), see {sim_log}")
    cycles = re.search(r"^FIGURE cycles (\d+)", output, re.M)
    if cycles is None or int(cycles.group(1)) == 0:
        fail(f"no cycle count in {sim_log}")
    note(f"simulated {cycles.group(1)} bench cycles in {time.monotonic() - start:.0f} s")
    return elaborated, counts_path


if __name__ == "__main__":
    main()
