#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CLOCK_GATE = "sg13g2_slgcp_1"

# Ports at their functional-mode value. Every other port is left free.
MODE = {"scan_en": 0, "test_mode": 0}

# Largest number of input variables of one load's cone that is enumerated.
VARIABLE_LIMIT = 22

GATES = {
    "$_BUF_": lambda p, m: p["A"],
    "$_NOT_": lambda p, m: ~p["A"] & m,
    "$_AND_": lambda p, m: p["A"] & p["B"],
    "$_OR_": lambda p, m: p["A"] | p["B"],
    "$_XOR_": lambda p, m: p["A"] ^ p["B"],
    "$_XNOR_": lambda p, m: ~(p["A"] ^ p["B"]) & m,
    "$_NAND_": lambda p, m: ~(p["A"] & p["B"]) & m,
    "$_NOR_": lambda p, m: ~(p["A"] | p["B"]) & m,
    "$_ANDNOT_": lambda p, m: p["A"] & ~p["B"] & m,
    "$_ORNOT_": lambda p, m: (p["A"] | ~p["B"]) & m,
    "$_MUX_": lambda p, m: (p["A"] & ~p["S"] | p["B"] & p["S"]) & m,
    "$_NMUX_": lambda p, m: ~(p["A"] & ~p["S"] | p["B"] & p["S"]) & m,
    "$_AOI3_": lambda p, m: ~(p["A"] & p["B"] | p["C"]) & m,
    "$_OAI3_": lambda p, m: ~((p["A"] | p["B"]) & p["C"]) & m,
    "$_AOI4_": lambda p, m: ~(p["A"] & p["B"] | p["C"] & p["D"]) & m,
    "$_OAI4_": lambda p, m: ~((p["A"] | p["B"]) & (p["C"] | p["D"])) & m,
}
NO_RESET = re.compile(r"^\$_DFFE?_([NP])([NP]?)_$")
ASYNC_RESET = re.compile(r"^\$_DFFE?_([NP])([NP])([01])([NP]?)_$")
OTHER_FLOP = re.compile(r"^\$_(S?DFF|DFFSR|ALDFF|DLATCH|SR)")


def fail(message):
    print(f"reset_load: FAIL ({message})")
    sys.exit(1)


def elaborate(sources, top, build):
    if shutil.which("yosys") is None:
        fail("yosys not found")
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    design = json.loads((ROOT / "design.json").read_text())
    libraries = [kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += [kit / "sg13g2_sram" / "lib" / f"{macro}_typ_1p20V_25C.lib" for macro in design["macros"]]
    for path in libraries:
        if not path.is_file():
            fail(f"missing {path}")
    netlist = build / "flat.json"
    netlist.unlink(missing_ok=True)
    script = "".join(f"read_liberty -lib {path}; " for path in libraries)
    script += f"read_slang {' '.join(str(path) for path in sources)} --top {top}; "
    script += (f"hierarchy -top {top}; proc; flatten; memory; opt_expr; opt_clean; opt_dff; opt_clean; "
               f"techmap; opt_expr; opt_clean; write_json {netlist}")
    log = build / "yosys.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], cwd=ROOT, capture_output=True,
                            text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not netlist.is_file():
        fail(f"yosys stopped, see {log}")
    modules = json.loads(netlist.read_text())["modules"]
    if top not in modules:
        fail(f"no module {top} in the elaborated netlist")
    return modules[top]


class Design:
    def __init__(self, module):
        self.ports = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input" and not isinstance(bit, str):
                    self.ports[bit] = (name, index)
        self.names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, str):
                    self.names.setdefault(bit, f"{name}[{index}]" if len(net["bits"]) > 1 else name)
        self.driver = {}
        self.readers = {}
        self.flops = []
        self.gates = {}
        for name, cell in module["cells"].items():
            kind = cell["type"]
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions.get(port, "input") == "output" or (kind.startswith("$_") and port in ("Q", "Y")):
                        self.driver[bit] = (name, kind, port)
                    else:
                        self.readers.setdefault(bit, []).append((name, kind, port))
            if NO_RESET.match(kind) or ASYNC_RESET.match(kind):
                self.flops.append(name)
            elif OTHER_FLOP.match(kind):
                self.flops.append(name)
            elif kind == CLOCK_GATE:
                self.gates[name] = cell
            elif kind not in GATES and kind.startswith("$"):
                fail(f"cell {name} of type {kind} is not understood")
        self.cells = module["cells"]

    def pin(self, cell, port):
        bits = self.cells[cell]["connections"].get(port)
        if not bits or len(bits) != 1:
            fail(f"cell {cell} has no single {port} pin")
        return bits[0]

    def describe(self, bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        return self.names.get(bit, f"net {bit}")

    # CLOCK ROOT
    # The clock pin is traced through clock gates to a port. The enables of the
    # gates on the way are part of the register's load.
    def clock(self, cell):
        bit = self.pin(cell, "C")
        enables = []
        for _ in range(8):
            if bit in self.ports:
                return self.ports[bit][0], enables
            source = self.driver.get(bit)
            if source is None or source[1] != CLOCK_GATE:
                return self.describe(bit), enables
            enables.append(self.pin(source[0], "GATE"))
            bit = self.pin(source[0], "CLK")
        fail(f"clock of {cell} passes more than eight gates")

    # ASYNCHRONOUS RESET
    def reset(self, cell):
        match = ASYNC_RESET.match(self.cells[cell]["type"])
        if match is None:
            return None
        return self.pin(cell, "R"), match.group(2), int(match.group(3))

    def enable(self, cell):
        match = NO_RESET.match(self.cells[cell]["type"])
        if match is None or not match.group(2):
            return None
        return self.pin(cell, "E"), match.group(2)

    # FAN-OUT
    # The flip-flops that read a bit through logic, and through the enable of a
    # clock gate the flip-flops behind that gate.
    def fanout(self, bits):
        seen = set()
        stack = [bit for bit in bits if not isinstance(bit, str)]
        flops = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for name, kind, port in self.readers.get(bit, []):
                if name in self.gates:
                    if port == "GATE":
                        stack.append(self.pin(name, "GCLK"))
                    elif port == "GCLK" or port == "CLK":
                        continue
                elif kind in GATES:
                    stack.append(self.pin(name, "Y"))
                elif name in self.flops:
                    flops.add(name)
        return flops

    # LOAD CONE
    def cone(self, bits):
        order = []
        leaves = set()
        state = {}
        for start in bits:
            stack = [(start, False)]
            while stack:
                bit, done = stack.pop()
                if isinstance(bit, str):
                    continue
                if done:
                    if state.get(bit) != 2:
                        state[bit] = 2
                        order.append(bit)
                    continue
                if bit in state:
                    continue
                source = self.driver.get(bit)
                if source is None or source[1] not in GATES:
                    state[bit] = 2
                    leaves.add(bit)
                    continue
                state[bit] = 1
                stack.append((bit, True))
                for port, pins in self.cells[source[0]]["connections"].items():
                    if port != "Y":
                        stack.append((pins[0], False))
        return order, leaves

    def evaluate(self, order, values, mask):
        values = dict(values)
        for bit in order:
            if bit in values:
                continue
            name, kind, _ = self.driver[bit]
            pins = {}
            for port, connection in self.cells[name]["connections"].items():
                if port == "Y":
                    continue
                source = connection[0]
                if isinstance(source, str):
                    if source not in ("0", "1"):
                        fail(f"cell {name} input {port} is {source}")
                    pins[port] = mask if source == "1" else 0
                else:
                    pins[port] = values[source]
            values[bit] = GATES[kind](pins, mask)
        return values


def pattern(index, count):
    # Bit j of the result is bit index of j, over 2^count assignments.
    block = 1 << index
    value = ((1 << block) - 1) << block
    width = 2 * block
    while width < 1 << count:
        value |= value << width
        width *= 2
    return value


def check_register(design, name, cells, loads, reset_bit, reset_level):
    enables = [bit for bit, _ in loads]
    order, leaves = design.cone(enables)
    cleared = []
    free = []
    for leaf in sorted(leaves):
        source = design.driver.get(leaf)
        if source is not None and source[0] in design.flops:
            reset = design.reset(source[0])
            if reset is not None and reset[0] == reset_bit and reset[1] == reset_level:
                cleared.append((leaf, reset[2]))
                continue
        free.append(leaf)
    fixed = {}
    for leaf in list(free):
        if leaf in design.ports and design.ports[leaf][0] in MODE:
            fixed[leaf] = MODE[design.ports[leaf][0]]
            free.remove(leaf)
    count = 2 * len(cleared) + len(free)
    if count > VARIABLE_LIMIT:
        return f"undecided: the load of {name} has {count} input variables, over {VARIABLE_LIMIT}"
    size = 1 << count
    mask = (1 << size) - 1
    before = {}
    after = {}
    moved = 0
    differs = []
    for index, (leaf, level) in enumerate(cleared):
        change = pattern(2 * index, count)
        clear = pattern(2 * index + 1, count)
        start = change if level == 0 else ~change & mask
        before[leaf] = start
        after[leaf] = start ^ (change & clear)
        moved |= change
        differs.append((change, clear))
    for index, leaf in enumerate(free):
        value = pattern(2 * len(cleared) + index, count)
        before[leaf] = value
        after[leaf] = value
    for leaf, level in fixed.items():
        before[leaf] = mask if level else 0
        after[leaf] = before[leaf]

    def load(values):
        result = design.evaluate(order, values, mask)
        total = mask
        for bit, polarity in loads:
            value = mask if bit == "1" else 0 if isinstance(bit, str) else result[bit]
            total &= value if polarity == "P" else ~value & mask
        return total

    load_before = load(before)
    load_after = load(after)
    raised = load_after & ~load_before & mask
    held = load_before & ~moved & mask
    for problem, what in ((raised, "a partial clear raises the load"),
                          (held, "the load is on with every cleared input at its reset value")):
        if problem:
            case = (problem & -problem).bit_length() - 1
            words = []
            for (leaf, level), (change, clear) in zip(cleared, differs):
                value = level ^ ((change >> case) & 1)
                state = "cleared" if (change >> case) & (clear >> case) & 1 else "not yet cleared"
                words.append(f"{design.describe(leaf)}={value} {state}")
            for leaf in free:
                words.append(f"{design.describe(leaf)}={(before[leaf] >> case) & 1}")
            return f"{what}: " + ", ".join(words)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "reset_load")
    parser.add_argument("--patch", type=Path, help="patch applied to a copy of the RTL first")
    args = parser.parse_args()
    build = args.build.absolute()
    build.mkdir(parents=True, exist_ok=True)

    # SOURCES
    setup = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in setup["files"]]
    for path in sources:
        if not path.is_file():
            fail(f"missing {path}")
    if args.patch is not None:
        if not args.patch.is_file():
            fail(f"no patch {args.patch}")
        if shutil.which("patch") is None:
            fail("patch not found")
        copy = build / "src"
        shutil.rmtree(copy, ignore_errors=True)
        for path in sources:
            target = copy / path.relative_to(ROOT)
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(path, target)
        result = subprocess.run(["patch", "-p1", "-s", "-d", str(copy), "-i", str(args.patch.absolute())],
                                capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"patch {args.patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
        sources = [copy / path.relative_to(ROOT) for path in sources]
        print(f"reset_load: RTL patched with {args.patch}")

    design = Design(elaborate(sources, setup["top"], build))

    # HOLDING REGISTERS
    # A register without a reset whose value is read by a flip-flop on another
    # clock outlives the reset of its own domain. Its load (the flip-flop's
    # enable and the enables of the clock gates before it) must not be raised
    # while that reset clears the flip-flops the load is formed from, in any
    # order, and must be off once they are all cleared.
    registers = {}
    for cell in design.flops:
        if not NO_RESET.match(design.cells[cell]["type"]):
            continue
        clock, gate_enables = design.clock(cell)
        enable = design.enable(cell)
        loads = [(bit, "P") for bit in gate_enables]
        if enable is not None:
            loads.append(enable)
        readers = design.fanout([design.pin(cell, "Q")])
        other = sorted({design.clock(reader)[0] for reader in readers} - {clock})
        if not other:
            continue
        register = re.sub(r"\[\d+\]$", "", design.describe(design.pin(cell, "Q")))
        entry = registers.setdefault(register, {"cells": [], "loads": set(), "clock": clock, "readers": set()})
        entry["cells"].append(cell)
        entry["loads"].add(tuple(loads))
        entry["readers"].update(other)
    if not registers:
        fail("no register without a reset is read on another clock")

    failures = 0
    for register, entry in sorted(registers.items()):
        for loads in sorted(entry["loads"], key=str):
            if not loads:
                print(f"reset_load: {register} ({entry['clock']}, read on {', '.join(sorted(entry['readers']))}) "
                      f"loads on every cycle")
                continue
            order, leaves = design.cone([bit for bit, _ in loads])
            resets = set()
            for leaf in leaves:
                source = design.driver.get(leaf)
                if source is not None and source[0] in design.flops:
                    reset = design.reset(source[0])
                    if reset is not None:
                        resets.add(reset[:2])
            if not resets:
                print(f"reset_load: {register} load is formed from no flip-flop with an asynchronous reset")
                continue
            for reset_bit, reset_level in sorted(resets, key=str):
                problem = check_register(design, register, entry["cells"], list(loads), reset_bit, reset_level)
                label = (f"{register} ({len(entry['cells'])} bits, {entry['clock']}, read on "
                         f"{', '.join(sorted(entry['readers']))}) under reset {design.describe(reset_bit)}")
                if problem is None:
                    print(f"reset_load: pass {label}: the reset never raises the load")
                else:
                    print(f"reset_load: FAIL {label}: {problem}")
                    failures += 1
    if failures:
        fail(f"{failures} holding register load(s) can be raised by a reset")
    print(f"reset_load: PASS ({len(registers)} holding registers)")


if __name__ == "__main__":
    main()
