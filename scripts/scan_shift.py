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
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build" / "flow" / "results" / "ihp-sg13g2" / "chickadee" / "base"
CHAINS = 8
MARGIN = 128          # pattern bits compared beyond the longest chain
PERIOD_NS = 40.0

# Inputs held in shift mode. Every other input is driven low.
SHIFT_INPUTS = {"scan_en": 1, "test_mode": 1, "core_rst_n": 1, "cfg_rst_n": 1}

BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
SCAN_FLOP = re.compile(r"sg13g2_sdf")

# The Liberty models leave the clock gates out, since their enable latch has
# no function there. In shift mode SCE is high and the gate passes CLK.
CLOCK_GATE_MODELS = """\
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE;
  input CLK;
  reg enable;
  always @(CLK or GATE)
    if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.S | re.X)


def fail(message):
    print(f"scan_shift: FAIL ({message})")
    sys.exit(1)


def run(command, log, cwd=None):
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True)
    log.write_text(" ".join(str(part) for part in command) + "\n" + result.stdout + result.stderr)
    return result


# NETLIST
class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}                   # name -> (direction, width)
        self.instances = {}               # name -> (cell, {pin: net})
        self.aliases = {}                 # net -> net, from assign statements


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = "\\" + value[1:]
        yield kind, value


def parse_netlist(path):
    stream = list(tokens(path.read_text()))
    netlist = Netlist()
    position = 0

    def peek():
        return stream[position][1] if position < len(stream) else None

    def take(expected=None):
        nonlocal position
        kind, value = stream[position]
        if expected is not None and value != expected:
            raise ValueError(f"expected '{expected}' but found '{value}' in {path}")
        position += 1
        return kind, value

    def statement_end():
        nonlocal position
        while stream[position][1] != ";":
            position += 1
        position += 1

    def net_reference():
        kind, value = take()
        if value == "{":
            depth = 1
            while depth:
                depth += {"{": 1, "}": -1}.get(take()[1], 0)
            return None
        if kind in ("constant", "number"):
            return None
        if peek() == "[":
            take("[")
            index = take()[1]
            if peek() == ":":
                while take()[1] != "]":
                    pass
                return None
            take("]")
            return f"{value}[{index}]"
        return value

    while position < len(stream):
        kind, value = take()
        if value == "module":
            if netlist.module is not None:
                raise ValueError(f"{path} holds more than one module, so it is not flat")
            netlist.module = take()[1]
            statement_end()
        elif value in ("input", "output", "inout"):
            width = 1
            if peek() == "[":
                take("[")
                high = int(take()[1])
                take(":")
                low = int(take()[1])
                take("]")
                width = abs(high - low) + 1
            while True:
                netlist.ports[take()[1]] = (value, width)
                if take()[1] == ";":
                    break
        elif value in ("wire", "supply0", "supply1", "tri"):
            statement_end()
        elif value == "assign":
            target = net_reference()
            take("=")
            source = net_reference()
            take(";")
            if target is not None and source is not None:
                netlist.aliases[target] = source
        elif value == "endmodule":
            continue
        elif kind in ("name", "escaped"):
            cell = value
            name = take()[1]
            pins = {}
            take("(")
            while peek() != ")":
                take(".")
                pin = take()[1]
                take("(")
                if peek() == ")":
                    net = None
                else:
                    net = net_reference()
                take(")")
                if net is not None:
                    pins[pin] = net
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances[name.lstrip("\\")] = (cell, pins)
        else:
            raise ValueError(f"cannot read '{value}' in {path}")
    return netlist


def pin_directions(paths):
    directions = defaultdict(dict)
    module = None
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);")
    for path in paths:
        for line in path.read_text().splitlines():
            start = re.match(r"\s*module\s+(\w+)", line)
            if start:
                module = start.group(1)
                continue
            found = declaration.match(line)
            if found and module is not None:
                for pin in found.group(2).split(","):
                    directions[module][pin.strip()] = found.group(1)
    return directions


# CONNECTIVITY
class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.parent = {}
        for target, source in netlist.aliases.items():
            self.join(target, source)
        self.driver = {}
        self.loads = defaultdict(list)
        self.out_ports = defaultdict(list)
        for name, (cell, pins) in netlist.instances.items():
            for pin, net in pins.items():
                net = self.find(net)
                direction = directions.get(cell, {}).get(pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        for port, (direction, width) in netlist.ports.items():
            for bit in port_bits(port, width):
                if direction == "input":
                    self.driver[self.find(bit)] = (None, bit)
                elif direction == "output":
                    self.out_ports[self.find(bit)].append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def cell(self, name):
        return self.netlist.instances[name][0]

    def pin_net(self, name, pin):
        net = self.netlist.instances[name][1].get(pin)
        return None if net is None else self.find(net)

    def scan_targets(self, net, inverted, seen):
        found = [("port", port, inverted) for port in self.out_ports.get(net, [])
                 if port.startswith("scan_out[")]
        for name, pin in self.loads.get(net, []):
            cell = self.cell(name)
            if SCAN_FLOP.match(cell) and pin == "SCD":
                found.append(("flop", name, inverted))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and name not in seen:
                seen.add(name)
                output = self.pin_net(name, "Y" if INVERTER.match(cell) else "X")
                if output is not None:
                    found += self.scan_targets(output, inverted ^ bool(INVERTER.match(cell)), seen)
        return found

    def clock_port(self, net):
        seen = set()
        while True:
            driver = self.driver.get(net)
            if driver is None:
                return f"undriven net {net}"
            name, pin = driver
            if name is None:
                return pin
            if name in seen:
                return f"loop at {name}"
            seen.add(name)
            cell = self.cell(name)
            if CLOCK_GATE.match(cell):
                net = self.pin_net(name, "CLK")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pin_net(name, "A")
            else:
                return f"{cell} {name}"
            if net is None:
                return f"open input of {name}"


def port_bits(port, width):
    return [port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)]


def trace_chain(graph, chain):
    net = graph.find(f"scan_in[{chain}]")
    flops = []
    members = set()
    inverted = False
    while True:
        targets = graph.scan_targets(net, inverted, set())
        where = flops[-1] if flops else f"scan_in[{chain}]"
        if not targets:
            return flops, inverted, f"broken after {where}: no scan input or scan_out takes it"
        if len(targets) > 1:
            names = ", ".join(target[1] for target in targets[:4])
            return flops, inverted, f"forks after {where} into {names}"
        kind, name, inverted = targets[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return flops, inverted, f"ends at {name} after {len(flops)} flops"
            return flops, inverted, None
        if name in members:
            return flops, inverted, f"reaches {name} a second time"
        flops.append(name)
        members.add(name)
        net = graph.pin_net(name, "Q")
        if net is None:
            return flops, inverted, f"scan flop {name} has no Q net"


# SIMULATION
def write_bench(path, netlist, clocks, cycles, stimulus_file):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;"]
    connections = []
    for port, (direction, width) in sorted(netlist.ports.items()):
        vector = "" if width == 1 else f"[{width - 1}:0] "
        kind = "reg" if direction == "input" and port not in clocks else "wire"
        lines.append(f"  {kind} {vector}{port};")
        connections.append(f"    .{port}({port})")
    chains = netlist.ports["scan_in"][1]
    lines += [
        "  reg clock;",
        f"  reg [{chains - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle;",
        "",
    ]
    lines += [f"  assign {clock} = clock;" for clock in sorted(clocks)]
    lines += ["", f"  {netlist.module} dut (", ",\n".join(connections), "  );", "", "  initial begin"]
    lines.append(f"    $readmemb(\"{stimulus_file}\", stimulus);")
    lines.append("    clock = 1'b0;")
    for port, (direction, width) in sorted(netlist.ports.items()):
        if direction == "input" and port not in clocks:
            lines.append(f"    {port} = {width}'d{SHIFT_INPUTS.get(port, 0)};")
    half = PERIOD_NS / 2.0
    lines += [
        f"    #{half / 2.0};",
        f"    for (cycle = 0; cycle <= {cycles}; cycle = cycle + 1) begin",
        "      $display(\"SCAN %0d %b\", cycle, scan_out);",
        f"      if (cycle < {cycles}) scan_in = stimulus[cycle];",
        f"      #{half / 2.0} clock = 1'b1;",
        f"      #{half} clock = 1'b0;",
        f"      #{half / 2.0};",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def emerged_after(samples, pattern, inverted, cycles):
    for delay in range(1, cycles - MARGIN + 1):
        if all(samples[cycle] == str(pattern[cycle - delay] ^ inverted)
               for cycle in range(delay, cycles + 1)):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--odb", type=Path, help="stitched database (default 3_place.odb of the flow)")
    source.add_argument("--netlist", type=Path, help="stitched Verilog netlist")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "dft" / "scan_shift")
    parser.add_argument("--seed", type=int, default=1)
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

    # NETLIST FROM THE DATABASE
    if args.netlist:
        netlist_path = args.netlist.absolute()
        if not netlist_path.is_file():
            fail(f"missing {netlist_path}")
    else:
        odb = (args.odb or RESULTS / "3_place.odb").absolute()
        if not odb.is_file():
            fail(f"missing {odb}")
        netlist_path = args.build / "stitched.v"
        netlist_path.unlink(missing_ok=True)
        script = args.build / "write_netlist.tcl"
        # Fill cells of a routed block have no function and no model.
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
    print(f"scan_shift: netlist {netlist_path}")

    # CELL MODELS
    # The kit's cell models change Q in the active region, so a flop whose
    # clock passes more cells relies on event order to see its neighbour's
    # old value. Models written from the Liberty functions update by
    # nonblocking assignment, so every flop samples before any Q changes.
    cell_models = args.build / "cells.v"
    result = run(["yosys", "-q", "-p",
                  f"read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch {liberty}; "
                  f"write_verilog -noattr {cell_models}"], args.build / "cells.log")
    if result.returncode != 0 or not cell_models.is_file():
        fail(f"yosys could not write cell models, see {args.build / 'cells.log'}")
    gate_models = args.build / "clock_gates.v"
    gate_models.write_text(CLOCK_GATE_MODELS)
    models = [cell_models, gate_models] + macro_models
    directions = pin_directions(models)

    # TRACE
    try:
        netlist = parse_netlist(netlist_path)
    except (ValueError, IndexError) as error:
        fail(f"cannot read the netlist: {error}")
    unknown = sorted({cell for cell, _ in netlist.instances.values()} - set(directions))
    if unknown:
        fail(f"no model for {', '.join(unknown[:5])}")
    for port in ("scan_in", "scan_out", "scan_en", "test_mode", "core_rst_n", "cfg_rst_n"):
        if port not in netlist.ports:
            fail(f"no port {port}")
    for port in ("scan_in", "scan_out"):
        if netlist.ports[port][1] != CHAINS:
            fail(f"{port} has {netlist.ports[port][1]} bits, expected {CHAINS}")
    graph = Graph(netlist, directions)

    errors = []
    chains = []
    for chain in range(CHAINS):
        flops, inverted, error = trace_chain(graph, chain)
        clocks = sorted({graph.clock_port(graph.pin_net(flop, "CLK")) for flop in flops})
        if error is None and not flops:
            error = "holds no flop"
        if error is None and len(clocks) != 1:
            error = f"mixes clocks {', '.join(clocks)}"
        if error is not None:
            errors.append(f"chain {chain} {error}")
        chains.append((flops, inverted, clocks, error))

    # A spare flip-flop whose clock is still on its set's tie cell is on no chain.
    def spare_unused(name, pins):
        return name.startswith("spare_") and str(pins.get("CLK", "")).startswith(name.rsplit("_", 1)[0] + "_tie_")

    scan_flops = {name for name, (cell, pins) in netlist.instances.items()
                  if SCAN_FLOP.match(cell) and not spare_unused(name, pins)}
    stitched = set()
    for flops, _, _, _ in chains:
        stitched.update(flops)
    loose = sorted(scan_flops - stitched)
    if loose:
        errors.append(f"{len(loose)} scan flops are on no chain, such as {loose[0]}")

    print(f"scan_shift: {len(scan_flops)} scan flops")
    print(f"{'chain':>5}  {'clock':<10} {'length':>6}  {'inverted':<8}  last flop")
    for chain, (flops, inverted, clocks, error) in enumerate(chains):
        last = flops[-1] if flops else "-"
        state = "" if error is None else "  (traced to a fault)"
        print(f"{chain:>5}  {','.join(clocks) or '-':<10} {len(flops):>6}  {'yes' if inverted else 'no':<8}  {last}{state}")
    traced = time.monotonic() - started

    # SHIFT
    # Broken chains are simulated too, so that the report shows what their
    # outputs do. A fault found by the trace fails the check in any case.
    lengths = [len(flops) for flops, _, _, _ in chains]
    cycles = max(lengths) + MARGIN
    generator = random.Random(args.seed)
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAINS)]
    stimulus = args.build / "stimulus.mem"
    stimulus.write_text("".join(
        "".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n"
        for cycle in range(cycles)))
    clock_ports = sorted({clock for _, _, clocks, _ in chains for clock in clocks if clock in netlist.ports})
    if not clock_ports:
        fail("no chain is clocked from a port: " + "; ".join(errors))
    bench = args.build / "scan_shift_tb.v"
    write_bench(bench, netlist, set(clock_ports), cycles, stimulus)

    command_file = args.build / "timescale.f"
    command_file.write_text("+timescale+1ns/1ps\n")
    image = args.build / "scan_shift.vvp"
    image.unlink(missing_ok=True)
    start = time.monotonic()
    result = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(image),
                  "-c", str(command_file), str(bench), str(netlist_path)] + [str(path) for path in models],
                 args.build / "compile.log")
    if result.returncode != 0 or not image.is_file():
        fail(f"iverilog stopped with code {result.returncode}, see {args.build / 'compile.log'}")
    compiled = time.monotonic() - start
    start = time.monotonic()
    result = run(["vvp", "-n", str(image)], args.build / "sim.log", cwd=args.build)
    simulated = time.monotonic() - start
    if result.returncode != 0:
        fail(f"vvp stopped with code {result.returncode}, see {args.build / 'sim.log'}")

    samples = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "SCAN":
            samples[int(fields[1])] = fields[2]
    if sorted(samples) != list(range(cycles + 1)):
        fail(f"the bench printed {len(samples)} of {cycles + 1} samples, see {args.build / 'sim.log'}")

    for chain, (flops, inverted, _, error) in enumerate(chains):
        output = [samples[cycle][CHAINS - 1 - chain].lower() for cycle in range(cycles + 1)]
        delay = emerged_after(output, patterns[chain], int(inverted), cycles)
        if delay == len(flops):
            seen = f"emerged after {delay} cycles"
        elif delay is None:
            tail = "".join(output[-16:])
            seen = f"did not emerge (last bits {tail})"
            errors.append(f"chain {chain}: the pattern did not emerge at scan_out[{chain}]")
        else:
            seen = f"emerged after {delay} cycles"
            errors.append(f"chain {chain}: the pattern emerged after {delay} cycles, traced length {len(flops)}")
        print(f"scan_shift: chain {chain}: {len(flops)} flops, pattern {seen}")

    print(f"scan_shift: trace {traced:.1f} s, compile {compiled:.1f} s, simulation {simulated:.1f} s "
          f"({cycles} shift cycles)")
    for error in errors:
        print(f"scan_shift: {error}")
    if errors:
        fail(f"{len(errors)} fault{'s' if len(errors) > 1 else ''}")
    print(f"scan_shift: PASS ({CHAINS} chains, {sum(lengths)} flops)")


if __name__ == "__main__":
    main()
