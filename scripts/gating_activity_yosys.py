import json
import os
import re
import sys
from pathlib import Path

from pyosys import libyosys as ys

ROOT = Path(os.environ["GATING_ROOT"])
BUILD = Path(os.environ["GATING_BUILD"])
KIT = Path(os.environ["GATING_KIT"])

FLOPS = ("$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce",
         "$aldff", "$aldffe", "$dffsr", "$dffsre")
LATCHES = ("$dlatch", "$adlatch", "$dlatchsr", "$sr")
GATE_CELL = "sg13g2_slgcp_1"
CLOCK_PORTS = ("core_clk", "cfg_clk")
LABEL_DEPTH = 5
LABEL_LIMIT = 200
RESET_LIMIT = 60
ATOM = re.compile(r"^[\w.\[\]:']+$")

UNARY = {"$not": "~"}
BITWISE = {"$and": "&", "$or": "|", "$xor": "^", "$xnor": "~^"}
REDUCE = {"$logic_not": "!", "$reduce_or": "|", "$reduce_bool": "|", "$reduce_and": "&", "$reduce_xor": "^"}
COMPARE = {"$eq": "==", "$ne": "!=", "$lt": "<", "$le": "<=", "$gt": ">", "$ge": ">=",
           "$logic_and": "&&", "$logic_or": "||"}
COMBINATIONAL = set(UNARY) | set(BITWISE) | set(REDUCE) | set(COMPARE) | {
    "$pos", "$buf", "$mux", "$pmux", "$bmux", "$demux", "$shiftx", "$shl", "$shr", "$sshl", "$sshr",
    "$add", "$sub", "$neg", "$mul", "$reduce_xnor"}


def fail(message):
    print(f"gating_activity_yosys: FAIL ({message})")
    sys.exit(1)


def ident(name):
    return ys.IdString(name if name[0] in "\\$" else "\\" + name)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def bit_key(bit):
    if bit.wire is None:
        return ("", str(bit.data)[-1])
    return (bit.wire.name.str(), bit.offset)


def literal(values):
    return f"{len(values)}'b" + "".join(values)


class Netlist:
    def __init__(self, module, registers):
        self.module = module
        self.registers = registers
        self.parent = {}
        self.wires = {wire.name.str(): wire for wire in module.wires_.values()}
        for left, right in module.connections():
            for a, b in zip(left.bits(), right.bits()):
                self.union(bit_key(a), bit_key(b))
        self.members = {}
        for name, wire in self.wires.items():
            for offset in range(wire.width):
                key = (name, offset)
                self.members.setdefault(self.find(key), []).append(key)
        self.drivers = {}
        for cell in module.cells_.values():
            for port, signal in cell.connections().items():
                if not cell.output(port):
                    continue
                for index, bit in enumerate(signal.bits()):
                    if bit.wire is not None:
                        self.drivers[self.find(bit_key(bit))] = (cell, port.str(), index)
        self.shapes = {}
        self.shape_of = {}
        self.visiting = set()

    def find(self, key):
        path = []
        while self.parent.get(key, key) != key:
            path.append(key)
            key = self.parent[key]
        for step in path:
            self.parent[step] = key
        return key

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # Constants must stay the root so that a tied bit reads as a constant.
            if b[0] == "":
                a, b = b, a
            self.parent[b] = a

    def root(self, bit):
        return self.find(bit_key(bit))

    def roots(self, signal):
        return [self.root(bit) for bit in signal.bits()]

    # NAMES
    def best_name(self, root):
        # Register variables first, then ports, then the shortest public name
        if root[0] == "":
            return None
        candidates = []
        for name, offset in self.members.get(root, [root]):
            wire = self.wires[name]
            if not name.startswith("\\"):
                continue
            if name in self.registers:
                rank = 0
            elif wire.port_input or wire.port_output:
                rank = 1
            else:
                rank = 2
            candidates.append((rank, name.count("."), len(name), name, offset))
        if not candidates:
            return None
        _, _, _, name, offset = min(candidates)
        return name, offset

    def bit_name(self, root):
        if root[0] == "":
            return "1'b" + root[1]
        best = self.best_name(root)
        if best is None:
            return None
        name, offset = best
        if self.wires[name].width == 1:
            return plain(name)
        return f"{plain(name)}[{offset + self.wires[name].start_offset}]"

    def vector_name(self, roots, depth=None):
        parts = self.vector_parts(roots, depth)
        if parts is None:
            return None
        return parts[0] if len(parts) == 1 else "{" + ",".join(parts) + "}"

    def vector_parts(self, roots, depth=None):
        # Runs of one wire become ranges and runs of constants literals, MSB first.
        # Bits without a name are described to the given depth, or None.
        parts = []
        for root in roots:
            if root[0] == "":
                if parts and parts[-1][0] == "":
                    parts[-1][1].append(root[1])
                else:
                    parts.append(["", [root[1]]])
                continue
            best = self.best_name(root)
            if best is None:
                if depth is None:
                    parts.append([None, f"{plain(root[0])}[{root[1]}]"])
                    continue
                text = self.expression(root, depth)
                if text is None:
                    return None
                parts.append([None, text])
                continue
            name, offset = best
            if parts and parts[-1][0] == name and parts[-1][2] == offset - 1:
                parts[-1][2] = offset
            else:
                parts.append([name, offset, offset])
        text = []
        for part in parts:
            if part[0] == "":
                text.append(literal(part[1][::-1]))
            elif part[0] is None:
                text.append(part[1])
            else:
                name, low, high = part
                wire = self.wires[name]
                base = wire.start_offset
                if low == 0 and high == wire.width - 1:
                    text.append(plain(name))
                elif low == high:
                    text.append(f"{plain(name)}[{low + base}]")
                else:
                    text.append(f"{plain(name)}[{high + base}:{low + base}]")
        return text[::-1]

    def signal_name(self, signal):
        return self.vector_name(self.roots(signal))

    # EXPRESSIONS
    def operand(self, cell, port, index):
        # Bit of a bitwise cell's operand, extended to the result width
        signal = self.roots(cell.getPort(ident(port)))
        if index < len(signal):
            return signal[index]
        signed = cell.hasParam(ident(f"{port}_SIGNED")) and cell.getParam(ident(f"{port}_SIGNED")).as_bool()
        return signal[-1] if signed and signal else ("", "0")

    def expression(self, root, depth):
        name = self.bit_name(root)
        if name is not None:
            return name
        driver = self.drivers.get(root)
        if driver is None or depth <= 0 or not driver[0].type.str().startswith("$"):
            return None
        cell, port, index = driver
        kind = cell.type.str()

        def bit(port_name):
            return self.expression(self.operand(cell, port_name, index), depth - 1)

        def vector(port_name):
            return self.vector_name(self.roots(cell.getPort(ident(port_name))), depth - 1)

        if kind in UNARY:
            inner = bit("A")
            return None if inner is None else f"{UNARY[kind]}{wrap(inner)}"
        if kind in BITWISE:
            left, right = bit("A"), bit("B")
            return None if None in (left, right) else f"{wrap(left)} {BITWISE[kind]} {wrap(right)}"
        if kind == "$mux":
            select = self.expression(self.root(first_bit(cell.getPort(ident("S")))), depth - 1)
            low, high = bit("A"), bit("B")
            if None in (select, low, high):
                return None
            if low == high:
                return low
            if (low, high) == ("1'b0", "1'b1"):
                return select
            if (low, high) == ("1'b1", "1'b0"):
                return f"!{wrap(select)}"
            return f"{wrap(select)} ? {wrap(high)} : {wrap(low)}"
        zero = kind in ("$eq", "$ne") and all(root == ("", "0") for root in self.roots(cell.getPort(ident("B"))))
        if kind in ("$reduce_or", "$reduce_bool", "$reduce_and", "$logic_not") or zero:
            terms = self.vector_parts(self.roots(cell.getPort(ident("A"))), depth - 1)
            if terms is None:
                return None
            if kind == "$reduce_and":
                return "&{" + ",".join(terms) + "}" if len(terms) > 1 else f"&{wrap(terms[0])}"
            if len(terms) == 1 and cell.getPort(ident("A")).size() > 1:
                joined = f"|{wrap(terms[0])}"
            else:
                joined = " | ".join(map(wrap, terms))
            return f"!({joined})" if kind in ("$logic_not", "$eq") else joined
        if kind in COMPARE:
            left, right = vector("A"), vector("B")
            return None if None in (left, right) else f"{wrap(left)} {COMPARE[kind]} {wrap(right)}"
        return None

    # STRUCTURE
    def shape(self, root):
        # Bits built from the same cells on the same inputs share one number,
        # so that copies of one enable (one per memory bit, say) compare equal.
        if root in self.shape_of:
            return self.shape_of[root]
        # A word-level cell can feed its own input through other bits, so a
        # bit met again on the way down is taken as a leaf.
        driver = self.drivers.get(root)
        if root in self.visiting:
            driver = None
        self.visiting.add(root)
        if root[0] == "" or driver is None or driver[0].type.str() not in COMBINATIONAL:
            form = ("leaf", root)
        else:
            cell, port, index = driver
            kind = cell.type.str()
            if kind in UNARY or kind in ("$pos", "$buf"):
                inner = self.shape(self.operand(cell, "A", index))
                form = ("same", inner) if kind in ("$pos", "$buf") else (kind, inner)
            elif kind in BITWISE:
                form = (kind,) + tuple(sorted((self.shape(self.operand(cell, "A", index)),
                                               self.shape(self.operand(cell, "B", index)))))
            elif kind == "$mux":
                low = self.shape(self.operand(cell, "A", index))
                high = self.shape(self.operand(cell, "B", index))
                select = self.shape(self.root(first_bit(cell.getPort(ident("S")))))
                if low == high:
                    form = ("same", low)
                elif (low, high) == (self.shape(("", "0")), self.shape(("", "1"))):
                    form = ("same", select)
                else:
                    form = (kind, low, high, select)
            else:
                inputs = tuple((name.str(), tuple(self.shape(self.root(bit)) for bit in signal.bits()))
                               for name, signal in sorted(cell.connections().items(), key=lambda item: item[0].str())
                               if not cell.output(name))
                params = tuple(sorted((name.str(), str(value.as_string())) for name, value in cell.parameters.items()))
                form = (kind, params, inputs, port, index)
        if form[0] == "same":
            number = form[1]
        else:
            number = self.shapes.setdefault(form, len(self.shapes))
        self.shape_of[root] = number
        self.visiting.discard(root)
        return number

    def feeds_back(self, start, target):
        # True if a path of multiplexer data inputs leads from start to target
        stack = [start]
        seen = set()
        while stack:
            root = stack.pop()
            if root == target:
                return True
            if root in seen:
                continue
            seen.add(root)
            driver = self.drivers.get(root)
            if driver is None:
                continue
            cell, port, index = driver
            kind = cell.type.str()
            if kind in ("$mux", "$pos", "$buf"):
                stack += [self.operand(cell, name, index) for name in ("A", "B") if cell.hasPort(ident(name))]
            elif kind == "$pmux":
                width = cell.getParam(ident("WIDTH")).as_int()
                cases = self.roots(cell.getPort(ident("B")))
                stack.append(self.roots(cell.getPort(ident("A")))[index])
                stack += cases[index::width]
        return False

    def clock_of(self, bit, seen=()):
        root = self.root(bit)
        name = self.bit_name(root)
        if name in CLOCK_PORTS:
            return name, None
        driver = self.drivers.get(root)
        if driver is None or plain(driver[0].type.str()) != GATE_CELL or driver[1] != "\\GCLK":
            fail(f"clock {name or root} is neither a clock port nor a clock gate output")
        gate = driver[0]
        if gate.name.str() in seen:
            fail(f"clock gate loop at {plain(gate.name.str())}")
        domain, _ = self.clock_of(first_bit(gate.getPort(ident("CLK"))), seen + (gate.name.str(),))
        return domain, gate


def wrap(text):
    return text if ATOM.match(text) else f"({text})"


def expression_of(loads, netlist, expressions):
    terms = []
    for _, root, active in loads:
        text = expressions[netlist.shape(root)] or "?"
        terms.append(text if active and len(loads) == 1 else ("" if active else "!") + wrap(text))
    return " | ".join(terms) or None


def first_bit(signal):
    return list(signal.bits())[0]


def unit_of(register):
    head = register.split(",")[0]
    parts = head.split(".")
    if len(parts) == 1:
        return "top"
    if parts[0].startswith("gen_") and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def gate_label(gate):
    name = plain(gate.name.str())
    return name[:-len(".u_cell")] if name.endswith(".u_cell") else name


def add_tap(module, name, signal):
    wire = module.addWire(ident(name), signal.size())
    wire.set_bool_attribute(ident("keep"), True)
    module.connect(ys.SigSpec(wire), signal)
    return name


def main():
    design = ys.Design()
    setup = json.loads((ROOT / "design.json").read_text())

    # BLACKBOXES
    ys.run_pass(f"read_liberty -lib {KIT / 'sg13g2_stdcell' / 'lib' / 'sg13g2_stdcell_typ_1p20V_25C.lib'}", design)
    for macro in setup["macros"]:
        ys.run_pass(f"read_liberty -lib {KIT / 'sg13g2_sram' / 'lib' / f'{macro}_typ_1p20V_25C.lib'}", design)

    # ELABORATE
    files = " ".join(str(ROOT / name) for name in setup["files"])
    includes = " ".join(f"-I {ROOT / name}" for name in setup.get("inc") or [])
    ys.run_pass(f"read_slang --top {setup['top']} {includes} {files}", design)
    ys.run_pass(f"hierarchy -top {setup['top']}", design)
    ys.run_pass("proc", design)
    ys.run_pass("flatten", design)
    ys.run_pass("memory", design)
    module = design.top_module()
    if module is None or plain(module.name.str()) != setup["top"]:
        fail(f"no top module {setup['top']}")
    registers = set()
    for cell in module.cells_.values():
        if cell.type.str() in FLOPS:
            registers.update(bit.wire.name.str() for bit in cell.getPort(ident("Q")).bits() if bit.wire is not None)
    ys.run_pass("opt_expr", design)
    ys.run_pass("opt_clean", design)
    ys.run_pass("opt_dff", design)
    ys.run_pass("opt_clean", design)
    netlist = Netlist(module, registers)

    # CELLS
    flops = []
    gate_cells = []
    latches = []
    for cell in module.cells_.values():
        kind = cell.type.str()
        if kind in FLOPS:
            flops.append(cell)
        elif kind in LATCHES:
            latches.append(cell)
        elif plain(kind) == GATE_CELL:
            gate_cells.append(cell)
        elif kind.startswith("$mem"):
            fail(f"memory {plain(cell.name.str())} was not mapped to flip-flops")
    if latches:
        fail("latches in the design: " + ", ".join(plain(cell.name.str()) for cell in latches[:5]))
    if not flops:
        fail("no flip-flops found")

    # GATES
    gates = []
    gate_index = {}
    for cell in sorted(gate_cells, key=lambda cell: cell.name.str()):
        domain, _ = netlist.clock_of(first_bit(cell.getPort(ident("CLK"))))
        index = len(gates)
        gate_index[cell.name.str()] = index
        gates.append({
            "index": index,
            "name": gate_label(cell),
            "domain": domain,
            "enable": netlist.signal_name(cell.getPort(ident("GATE"))),
            "tap": add_tap(module, f"gating_gate_{index}", cell.getPort(ident("GATE"))),
        })

    # ENABLES
    # A $sdffe takes its reset whatever the enable, so its reset is a load too.
    rows = []
    for cell in flops:
        register = netlist.signal_name(cell.getPort(ident("Q")))
        ports = []
        if cell.hasPort(ident("EN")):
            ports.append("EN")
            if cell.type.str() == "$sdffe":
                ports.append("SRST")
        loads = []
        for port in ports:
            root = netlist.root(first_bit(cell.getPort(ident(port))))
            if root[0] == "":
                fail(f"{register} has a constant {port}")
            loads.append((port, root, cell.getParam(ident(f"{port}_POLARITY")).as_bool()))
        rows.append((unit_of(register), register, cell, loads))
    rows.sort(key=lambda row: (row[0], row[1]))

    names = {}
    expressions = {}
    for unit, _, _, loads in rows:
        for _, root, _ in loads:
            shape = netlist.shape(root)
            if shape not in expressions:
                text = netlist.expression(root, LABEL_DEPTH)
                expressions[shape] = text if text is not None and len(text) <= LABEL_LIMIT else None
            name = netlist.bit_name(root)
            if name is None and expressions[shape] is not None and ATOM.match(expressions[shape]):
                name = expressions[shape]
            if name is not None and shape not in names:
                names[shape] = name
    unnamed = 0
    for unit, _, _, loads in rows:
        for _, root, _ in loads:
            shape = netlist.shape(root)
            if shape not in names:
                names[shape] = f"{unit}.enable_{unnamed}"
                unnamed += 1

    # FLIP-FLOPS
    records = []
    for unit, register, cell, loads in rows:
        kind = cell.type.str()
        width = cell.getParam(ident("WIDTH")).as_int()
        if not cell.getParam(ident("CLK_POLARITY")).as_bool():
            fail(f"{register} is clocked on the falling edge")
        domain, gate = netlist.clock_of(first_bit(cell.getPort(ident("CLK"))))

        def control(port):
            root = netlist.root(first_bit(cell.getPort(ident(port))))
            active = cell.getParam(ident(f"{port}_POLARITY")).as_bool()
            text = netlist.bit_name(root) or netlist.expression(root, LABEL_DEPTH)
            return "" if text is None or len(text) > RESET_LIMIT else ":" + ("" if active else "!") + wrap(text)

        if kind in ("$adff", "$adffe"):
            reset = "async" + control("ARST")
        elif kind in ("$sdff", "$sdffe", "$sdffce"):
            reset = "sync" + control("SRST")
        elif kind in ("$aldff", "$aldffe"):
            reset = "async_load" + control("ALOAD")
        elif kind in ("$dffsr", "$dffsre"):
            reset = "set_clear"
        else:
            reset = "none"

        # Bits whose D can still select Q through a multiplexer carry an
        # enable that opt_dff did not take, usually because a multiplexer in
        # the tree has a second user.
        feedback = sum(netlist.feeds_back(netlist.root(d), netlist.root(q))
                       for d, q in zip(cell.getPort(ident("D")).bits(), cell.getPort(ident("Q")).bits()))

        index = len(records)
        records.append({
            "index": index,
            "cell": plain(cell.name.str()),
            "type": kind,
            "unit": unit,
            "register": register,
            "width": width,
            "clock": domain if gate is None else f"gated:{gate_label(gate)}",
            "domain": domain,
            "gate": None if gate is None else gate_index[gate.name.str()],
            "reset": reset,
            "feedback_bits": feedback,
            "enable": " | ".join(("" if active else "!") + names[netlist.shape(root)] for _, root, active in loads) or None,
            "enable_expression": expression_of(loads, netlist, expressions),
            "load": [{"tap": add_tap(module, f"gating_{port.lower()}_{index}", cell.getPort(ident(port))),
                      "active": active} for port, _, active in loads],
            "d_tap": add_tap(module, f"gating_d_{index}", cell.getPort(ident("D"))),
            "q_tap": add_tap(module, f"gating_q_{index}", cell.getPort(ident("Q"))),
        })

    # NETLIST
    ys.run_pass(f"write_verilog -noattr {BUILD / 'chickadee_flat.v'}", design)
    (BUILD / "cells.json").write_text(json.dumps({"flops": records, "gates": gates}, indent=1) + "\n")
    ys.log(f"gating_activity_yosys: {len(records)} flip-flop cells, "
           f"{sum(record['width'] for record in records)} bits, {len(gates)} clock gates\n")


main()
