#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift
from scan_shift import BUFFER, CHAINS, INVERTER, PERIOD_NS, SCAN_FLOP, run

ROOT = scan_shift.ROOT
GATE = "u_bm_pipe.u_gate_s2"
GATE_CELL = re.compile(r"sg13g2_slgcp_")
PORTS = ("scan_in", "scan_out", "scan_en", "test_mode", "core_rst_n", "cfg_rst_n", "core_clk", "cfg_clk")
CLOCKS = ("core_clk", "cfg_clk")


def fail(message):
    print(f"scan_capture: FAIL ({message})")
    sys.exit(1)


# GATE AND ITS REGISTERS
def find_gate(netlist, wanted):
    if wanted in netlist.instances:
        if not GATE_CELL.match(netlist.instances[wanted][0]):
            fail(f"{wanted} is a {netlist.instances[wanted][0]}, not an sg13g2_slgcp clock gate")
        return wanted
    parts = [part for part in wanted.split(".") if part]
    found = sorted(name for name, (cell, _) in netlist.instances.items()
                   if GATE_CELL.match(cell) and all(part in name for part in parts))
    if not found:
        fail(f"no sg13g2_slgcp cell matches {wanted}")
    if len(found) > 1:
        fail(f"{len(found)} clock gates match {wanted}, such as {found[0]} and {found[1]}")
    return found[0]


def enable_register(graph, gate):
    net = graph.pin_net(gate, "GATE")
    inverted = False
    seen = set()
    while True:
        if net is None:
            fail(f"{gate} has an open GATE input")
        driver = graph.driver.get(net)
        if driver is None:
            fail(f"GATE of {gate} is on undriven net {net}")
        name, pin = driver
        if name is None:
            fail(f"GATE of {gate} comes from port {pin}, not from a register")
        cell = graph.cell(name)
        if SCAN_FLOP.match(cell) and pin == "Q":
            return name, inverted
        if name in seen or not (BUFFER.match(cell) or INVERTER.match(cell)):
            fail(f"GATE of {gate} is driven by {cell} {name}, not by a scan flop through buffers and inverters")
        seen.add(name)
        inverted ^= bool(INVERTER.match(cell))
        net = graph.pin_net(name, "A")


def gated_registers(graph, gate):
    registers = []
    pending = [graph.pin_net(gate, "GCLK")]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None:
            continue
        for name, pin in graph.loads.get(net, []):
            cell = graph.cell(name)
            if BUFFER.match(cell) and name not in seen:
                seen.add(name)
                pending.append(graph.pin_net(name, "X"))
            elif SCAN_FLOP.match(cell) and pin == "CLK":
                registers.append(name)
            else:
                fail(f"GCLK of {gate} reaches {cell} {name} pin {pin}, which is neither a buffer nor a scan flop clock")
    return sorted(set(registers))


def scan_positions(graph, chain, flops):
    # Inversion from scan_in to each scan input, and to scan_out as the last entry.
    inversions = []
    net = graph.find(f"scan_in[{chain}]")
    inverted = False
    for flop in flops:
        targets = [target for target in graph.scan_targets(net, inverted, set()) if target[1] == flop]
        inverted = targets[0][2]
        inversions.append(inverted)
        net = graph.pin_net(flop, "Q")
    targets = graph.scan_targets(net, inverted, set())
    inversions.append(targets[0][2])
    return inversions


def move_sce(source, target, gate, cell, net):
    text = source.read_text()
    start = re.compile(r"^\s*" + re.escape(cell) + r"\s+\\?" + re.escape(gate) + r"\s*\(", re.M).search(text)
    if start is None:
        fail(f"cannot find {gate} in {source}")
    end = text.index(";", start.end())
    statement, count = re.subn(r"\.SCE\s*\([^()]*\)", f".SCE({net})", text[start.start():end])
    if count != 1:
        fail(f"{gate} in {source} has {count} SCE connections")
    target.write_text(text[:start.start()] + statement + text[end:])


# TESTBENCH
def write_bench(path, netlist, shift_cycles, depth, enable, gate, registers):
    lines = ["`timescale 1ns/1ps", "", "module scan_capture_tb;"]
    connections = []
    for port, (direction, width) in sorted(netlist.ports.items()):
        vector = "" if width == 1 else f"[{width - 1}:0] "
        kind = "reg" if direction == "input" and port not in CLOCKS else "wire"
        lines.append(f"  {kind} {vector}{port};")
        connections.append(f"    .{port}({port})")
    lines += [
        "  reg clock;",
        f"  reg [{CHAINS - 1}:0] stimulus [0:{shift_cycles - 1}];",
        "  reg [8*1024-1:0] stimulus_file;",
        "  integer cycle;",
        "",
    ]
    lines += [f"  assign {clock} = clock;" for clock in CLOCKS]
    lines += ["", f"  {netlist.module} dut (", ",\n".join(connections), "  );", ""]

    def reference(name, pin):
        return f"dut.\\{name} .{pin}"

    quarter = PERIOD_NS / 4.0
    lines += [
        "  task pulse;",
        "    begin",
        f"      #{quarter / 2.0} clock = 1'b1;",
        f"      #{2 * quarter} clock = 1'b0;",
        f"      #{quarter};",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        "    if (!$value$plusargs(\"stimulus=%s\", stimulus_file)) begin",
        "      $display(\"NO STIMULUS\");",
        "      $finish;",
        "    end",
        "    $readmemb(stimulus_file, stimulus);",
        "    clock = 1'b0;",
    ]
    for port, (direction, width) in sorted(netlist.ports.items()):
        if direction == "input" and port not in CLOCKS:
            lines.append(f"    {port} = {width}'d{scan_shift.SHIFT_INPUTS.get(port, 0)};")
    lines += [
        f"    #{quarter};",
        "",
        "    // SHIFT IN",
        f"    for (cycle = 0; cycle < {shift_cycles}; cycle = cycle + 1) begin",
        "      scan_in = stimulus[cycle];",
        f"      #{quarter / 2.0};",
        "      pulse;",
        "    end",
        "",
        "    // CAPTURE",
        f"    scan_in = {CHAINS}'d0;",
        "    scan_en = 1'b0;",
        f"    #{quarter / 2.0};",
        f"    $display(\"GATE %b %b %b\", {reference(enable, 'Q')}, {reference(gate, 'GATE')}, {reference(gate, 'SCE')});",
    ]
    # scan_en falls while the clock is low, so the gate latch already holds
    # GATE | SCE for the capture edge when the pins are sampled.
    lines += [f"    $display(\"PIN {index} %b%b\", {reference(name, 'D')}, {reference(name, 'Q')});"
              for index, name in enumerate(registers)]
    lines += [
        "    pulse;",
        "",
        "    // SHIFT OUT",
        "    scan_en = 1'b1;",
        f"    for (cycle = 0; cycle < {depth}; cycle = cycle + 1) begin",
        f"      #{quarter / 2.0};",
        "      $display(\"OUT %0d %b\", cycle, scan_out);",
        "      pulse;",
        "    end",
        "    $display(\"DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def read_samples(text, registers, depth):
    gate = None
    pins = {}
    out = {}
    done = False
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "GATE":
            gate = tuple(field.lower() for field in fields[1:])
        elif len(fields) == 3 and fields[0] == "PIN" and len(fields[2]) == 2:
            pins[int(fields[1])] = fields[2].lower()
        elif len(fields) == 3 and fields[0] == "OUT" and len(fields[2]) == CHAINS:
            out[int(fields[1])] = fields[2].lower()
        elif fields == ["DONE"]:
            done = True
    if gate is None or sorted(pins) != list(range(len(registers))) or sorted(out) != list(range(depth)) or not done:
        return None
    return gate, pins, out


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--odb", type=Path, help="stitched database (default 3_place.odb of the flow)")
    source.add_argument("--netlist", type=Path, help="stitched Verilog netlist")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "dft" / "scan_capture")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--gate", default=GATE, help=f"clock gate instance, or its hierarchy with dots (default {GATE})")
    parser.add_argument("--sce-on-test-mode", action="store_true",
                        help="move the gate's SCE to test_mode in a copy of the netlist, for which the check must fail")
    args = parser.parse_args()
    args.build = args.build.absolute()
    args.build.mkdir(parents=True, exist_ok=True)

    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    liberty = kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    design = json.loads((ROOT / "design.json").read_text())
    macro_models = [kit / "sg13g2_sram" / "verilog" / f"{macro}.v" for macro in design["macros"]]
    macro_models.append(kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for path in [liberty] + macro_models:
        if not path.is_file():
            fail(f"missing {path}")
    tools = ["yosys", "iverilog", "vvp"] + ([] if args.netlist else ["openroad"])
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    started = time.monotonic()

    # NETLIST
    if args.netlist:
        netlist_path = args.netlist.absolute()
        if not netlist_path.is_file():
            fail(f"missing {netlist_path}")
    else:
        odb = (args.odb or scan_shift.RESULTS / "3_place.odb").absolute()
        if not odb.is_file():
            fail(f"missing {odb}")
        netlist_path = args.build / "stitched.v"
        netlist_path.unlink(missing_ok=True)
        script = args.build / "write_netlist.tcl"
        script.write_text(
            f"read_db {{{odb}}}\n"
            "set fill {}\n"
            "foreach lib [[ord::get_db] getLibs] {\n"
            "  foreach master [$lib getMasters] {\n"
            "    if {[$master getType] eq \"CORE_SPACER\"} { lappend fill [$master getName] }\n"
            "  }\n"
            "}\n"
            f"write_verilog -remove_cells $fill {{{netlist_path}}}\n")
        result = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                     args.build / "write_netlist.log")
        if result.returncode != 0 or not netlist_path.is_file():
            fail(f"openroad could not write the netlist from {odb}, see {args.build / 'write_netlist.log'}")

    # CELL MODELS
    cell_models = args.build / "cells.v"
    cell_models.unlink(missing_ok=True)
    result = run(["yosys", "-q", "-p",
                  f"read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch {liberty}; "
                  f"write_verilog -noattr {cell_models}"], args.build / "cells.log")
    if result.returncode != 0 or not cell_models.is_file():
        fail(f"yosys could not write cell models, see {args.build / 'cells.log'}")
    gate_models = args.build / "clock_gates.v"
    gate_models.write_text(scan_shift.CLOCK_GATE_MODELS)
    models = [cell_models, gate_models] + macro_models
    directions = scan_shift.pin_directions(models)

    def read(path):
        try:
            netlist = scan_shift.parse_netlist(path)
        except (ValueError, IndexError) as error:
            fail(f"cannot read the netlist: {error}")
        unknown = sorted({cell for cell, _ in netlist.instances.values()} - set(directions))
        if unknown:
            fail(f"no model for {', '.join(unknown[:5])}")
        for port in PORTS:
            if port not in netlist.ports:
                fail(f"no port {port}")
        for port in ("scan_in", "scan_out"):
            if netlist.ports[port][1] != CHAINS:
                fail(f"{port} has {netlist.ports[port][1]} bits, expected {CHAINS}")
        return netlist

    netlist = read(netlist_path)
    gate = find_gate(netlist, args.gate)

    # A copy with the gate held open in test, for the negative test.
    if args.sce_on_test_mode:
        moved = args.build / "stitched_sce_test_mode.v"
        move_sce(netlist_path, moved, gate, netlist.instances[gate][0], "test_mode")
        netlist_path = moved
        netlist = read(netlist_path)
    print(f"scan_capture: netlist {netlist_path}")
    graph = scan_shift.Graph(netlist, directions)

    # TRACE
    chains = []
    where = {}
    for chain in range(CHAINS):
        flops, _, error = scan_shift.trace_chain(graph, chain)
        if error is None and not flops:
            error = "holds no flop"
        if error is not None:
            fail(f"chain {chain} {error}")
        for flop in flops:
            clock = graph.clock_port(graph.pin_net(flop, "CLK"))
            if clock not in CLOCKS:
                fail(f"chain {chain} flop {flop} is clocked from {clock}")
        inversions = scan_positions(graph, chain, flops)
        for position, flop in enumerate(flops):
            where[flop] = (chain, position)
        chains.append((flops, inversions))
    lengths = [len(flops) for flops, _ in chains]

    gate_clock = graph.clock_port(graph.pin_net(gate, "CLK"))
    if gate_clock not in CLOCKS:
        fail(f"CLK of {gate} comes from {gate_clock}")
    sce_source = graph.clock_port(graph.pin_net(gate, "SCE")) if graph.pin_net(gate, "SCE") else "nothing"
    enable, enable_inverted = enable_register(graph, gate)
    registers = gated_registers(graph, gate)
    if not registers:
        fail(f"{gate} clocks no register")
    for name in [enable] + registers:
        if name not in where:
            fail(f"{name} is on no scan chain")
    depth = max(lengths[where[name][0]] - where[name][1] for name in registers)
    traced = time.monotonic() - started

    chain, position = where[enable]
    print(f"scan_capture: gate {gate} ({netlist.instances[gate][0]}, CLK from {gate_clock}, SCE from {sce_source})")
    print(f"scan_capture: enable register {enable}, chain {chain} position {position}"
          f"{', inverted to GATE' if enable_inverted else ''}")
    print(f"scan_capture: {len(registers)} gated registers, such as {registers[0]}")

    # PATTERNS
    # Run 0 scans the enable to 0 and run 1 scans it to 1. Both share one
    # compiled image and run side by side.
    shift_cycles = max(lengths)
    generator = random.Random(args.seed)
    runs = []
    for value in (0, 1):
        patterns = [[generator.getrandbits(1) for _ in range(shift_cycles)] for _ in range(CHAINS)]
        chain, position = where[enable]
        patterns[chain][shift_cycles - 1 - position] = value ^ enable_inverted ^ chains[chain][1][position]
        stimulus = args.build / f"stimulus_{value}.mem"
        stimulus.write_text("".join(
            "".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n"
            for cycle in range(shift_cycles)))
        old = {}
        for name in registers:
            chain, position = where[name]
            old[name] = patterns[chain][shift_cycles - 1 - position] ^ chains[chain][1][position]
        runs.append((value, stimulus, old))

    # SIMULATION
    bench = args.build / "scan_capture_tb.v"
    write_bench(bench, netlist, shift_cycles, depth, enable, gate, registers)
    command_file = args.build / "timescale.f"
    command_file.write_text("+timescale+1ns/1ps\n")
    image = args.build / "scan_capture.vvp"
    image.unlink(missing_ok=True)
    start = time.monotonic()
    result = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_capture_tb", "-o", str(image),
                  "-c", str(command_file), str(bench), str(netlist_path)] + [str(path) for path in models],
                 args.build / "compile.log")
    if result.returncode != 0 or not image.is_file():
        fail(f"iverilog stopped with code {result.returncode}, see {args.build / 'compile.log'}")
    compiled = time.monotonic() - start

    start = time.monotonic()
    processes = []
    for value, stimulus, _ in runs:
        log = args.build / f"sim_enable{value}.log"
        command = ["vvp", "-n", str(image), f"+stimulus={stimulus}"]
        processes.append((log, command, subprocess.Popen(command, cwd=args.build, stdout=subprocess.PIPE,
                                                         stderr=subprocess.STDOUT, text=True)))
    outputs = []
    for log, command, process in processes:
        text, _ = process.communicate()
        log.write_text(" ".join(command) + "\n" + text)
        if process.returncode != 0:
            fail(f"vvp stopped with code {process.returncode}, see {log}")
        samples = read_samples(text, registers, depth)
        if samples is None:
            fail(f"cannot read the simulation output in {log}")
        outputs.append(samples)
    simulated = time.monotonic() - start

    # COMPARE
    errors = []
    rows = []
    for (value, _, old), (sampled_gate, pins, out) in zip(runs, outputs):
        label = f"enable {value}"
        faults = []
        expected_q = str(value ^ enable_inverted)
        if sampled_gate[0] != expected_q or sampled_gate[1] != str(value):
            faults.append(f"enable register Q {sampled_gate[0]} and GATE {sampled_gate[1]} after shift, "
                          f"expected {expected_q} and {value}")
        unset = []
        wrong = []
        changed = 0
        movable = 0
        for index, name in enumerate(registers):
            chain, position = where[name]
            data, before = pins[index]
            shifted = str(old[name])
            bit = out[lengths[chain] - 1 - position][CHAINS - 1 - chain]
            if bit in "01":
                bit = str(int(bit) ^ chains[chain][1][position] ^ chains[chain][1][-1])
            if before != shifted:
                unset.append(name)
            if data in "01" and data != shifted:
                movable += 1
            if bit in "01" and bit != shifted:
                changed += 1
            expected = shifted if value == 0 else data
            if expected in "01" and bit != expected:
                wrong.append(name)
        action = "hold" if value == 0 else "load D"
        if unset:
            faults.append(f"{len(unset)} gated registers did not take their shifted-in value, such as {unset[0]}")
        if wrong:
            faults.append(f"{len(wrong)} of {len(registers)} gated registers did not {action}, such as {wrong[0]}")
        if movable == 0:
            faults.append(f"no gated register has D unlike its Q, so a {action.split()[0]} cannot be seen")
        rows.append((value, sampled_gate, changed, movable, "FAIL" if faults else "PASS"))
        errors += [f"{label}: {fault}" for fault in faults]

    print(f"{'enable':>6}  {'Q GATE SCE':<10}  {'changed':>7}  {'D unlike Q':>10}  result")
    for value, sampled_gate, changed, movable, verdict in rows:
        print(f"{value:>6}  {' '.join(sampled_gate):<10}  {changed:>7}  {movable:>10}  {verdict}")
    print(f"scan_capture: netlist and trace {traced:.1f} s, compile {compiled:.1f} s, simulation {simulated:.1f} s "
          f"({shift_cycles} shift-in, 1 capture, {depth} shift-out cycles)")
    for error in errors:
        print(f"scan_capture: {error}")
    if errors:
        fail(f"{len(errors)} fault{'s' if len(errors) > 1 else ''}")
    print(f"scan_capture: PASS ({gate}, {len(registers)} registers hold at enable 0 and load at enable 1)")


if __name__ == "__main__":
    main()
