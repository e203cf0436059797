#!/usr/bin/env python3
# ==============================================================================
# a1_patch.py  A1 functional patch onto A0 spare cells
# ==============================================================================

import argparse
import fnmatch
import functools
import gzip
import itertools
import json
import math
import operator
import os
import random
import re
import subprocess
import sys
import types

try:
    import odb
except ImportError:
    # odb comes with OpenROAD's own Python, so the script runs again inside it.
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__] + sys.argv[1:])

WIDTH = 16384
MASK = (1 << WIDTH) - 1
SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)_(\w+?)_(\d+)$")
SPARE_TIE = re.compile(r"spare_(\d+)_(\d+)_tie$")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7")


class PatchError(Exception):
    pass


class Counterexamples(PatchError):
    def __init__(self, patterns):
        super().__init__(f"the proof found {len(patterns)} counterexamples")
        self.patterns = patterns


REPORT = []


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="A0 final database")
    parser.add_argument("--netlist", required=True, help="A1 synthesized netlist")
    parser.add_argument("--a0-netlist", required=True, help="A0 synthesized netlist, for its kept nets")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="standard cell Liberty files")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="macro and block Liberty files")
    parser.add_argument("--spares", required=True,
                        help="spare masters, kind=master, comma separated (flop last)")
    parser.add_argument("--ignore-ports", nargs="*", default=[], help="ports that scan rewired, not compared")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0 or PORT=1, as in functional mode")
    parser.add_argument("--max-gates", type=int, default=29)
    # With this flag a patch over the limit is still written, for the later
    # stages, and its report says FAIL; check-a1-gates fails on it.
    parser.add_argument("--build-over-limit", action="store_true")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--depth", type=int, default=8, help="levels of A0 logic searched ahead of a changed point")
    parser.add_argument("--conflicts", type=int, default=100000, help="conflict limit of each proof call")
    parser.add_argument("--attempts", type=int, default=4, help="derivations, each with the earlier counterexamples")
    return parser.parse_args()


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
def read_liberty(paths):
    """Cell name -> {"inputs": [...], "outputs": {pin: function}, "kind": comb|flop|latch|gate|tie}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        first = re.search(r"\n\s*cell\s*\(", text)
        header = text[:first.start()] if first else ""
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                next_open = text.find("{", position)
                next_close = text.find("}", position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            body = text[start:position]
            kind = "comb"
            if "clock_gating_integrated_cell" in body:
                kind = "gate"
            elif re.search(r"\n\s*ff\s*\(", body):
                kind = "flop"
            elif re.search(r"\n\s*latch\s*\(", body):
                kind = "latch"
            inputs, outputs = [], {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body.split("timing")[0])
                if direction and direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1) if function else None
            if kind == "comb" and outputs and all(f in ("0", "1") for f in outputs.values()):
                kind = "tie"
            cells[name] = {"inputs": inputs, "outputs": outputs, "kind": kind, "body": body, "header": header}
    return cells


def compile_function(function):
    """A Liberty function as a Python expression over pin values."""
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    text = re.sub(r"\b1\b", "MASK", text)
    return compile(text.strip(), function, "eval")


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
def normal(name):
    return name.replace("\\", "").replace("/", ".")


class Netlist:
    """Cells as {name: (master, {pin: net})}, ports as {name: (direction, net)}."""

    def __init__(self):
        self.cells = {}
        self.ports = {}
        self.net_names = {}
        self.macro_outputs = {}
        self.kept = {}

    def drivers(self, library):
        found = {}
        for name, (master, pins) in self.cells.items():
            outputs = library[master]["outputs"] if master in library else self.macro_outputs.get(name, ())
            for pin, net in pins.items():
                if pin in outputs:
                    found[net] = (name, pin)
        return found


def netlist_from_verilog(path, top, liberty, out, tag):
    """A synthesized netlist, flattened by Yosys with every cell a black box."""
    script = os.path.join(out, f"{tag}_flatten.ys")
    result = os.path.join(out, f"{tag}_flat.json")
    with open(script, "w") as handle:
        for lib in liberty:
            handle.write(f"read_liberty -lib -ignore_miss_func {lib}\n")
        handle.write(f"read_verilog -defer {path}\nhierarchy -top {top}\nsetattr -mod -unset keep_hierarchy *\nflatten\nopt_clean -purge\n")
        handle.write(f"write_json {result}\n")
    run = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
    if run.returncode != 0:
        raise PatchError(f"yosys could not read {path}: {run.stderr[-2000:]}")
    with open(result) as handle:
        module = json.load(handle)["modules"][top]
    netlist = Netlist()
    constants = {"0": "const0", "1": "const1", "x": "const0", "z": "const0"}

    def net_of(bit):
        return constants[bit] if isinstance(bit, str) else bit

    for name, port in module["ports"].items():
        wire = module["netnames"].get(name, {})
        offset = wire.get("offset", 0)
        upto = wire.get("upto", 0)
        for index, bit in enumerate(port["bits"]):
            position = offset + (len(port["bits"]) - 1 - index if upto else index)
            label = name if len(port["bits"]) == 1 else f"{name}[{position}]"
            netlist.ports[label] = (port["direction"], net_of(bit))
    for name, cell in module["cells"].items():
        pins = {}
        for pin, bits in cell["connections"].items():
            # A macro's bus pins, least significant bit first
            for index, bit in enumerate(bits):
                label = pin if len(bits) == 1 else f"{pin}[{index}]"
                pins[label] = net_of(bit)
                if cell.get("port_directions", {}).get(pin) == "output":
                    netlist.macro_outputs.setdefault(normal(name), set()).add(label)
        netlist.cells[normal(name)] = (cell["type"], pins)
    for name, wire in module["netnames"].items():
        for index, bit in enumerate(wire["bits"]):
            if not isinstance(bit, str):
                netlist.net_names.setdefault(bit, name)
                if int(wire.get("attributes", {}).get("keep", "0"), 2):
                    label = name if len(wire["bits"]) == 1 else f"{name}[{wire.get('offset', 0) + index}]"
                    netlist.kept[normal(label)] = bit
    return netlist


def netlist_from_block(block):
    netlist = Netlist()
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is not None and bterm.getSigType() in ("SIGNAL", "CLOCK"):
            direction = "input" if bterm.getIoType() == "INPUT" else "output"
            netlist.ports[normal(bterm.getName())] = (direction, net.getName())
    for inst in block.getInsts():
        master = inst.getMaster()
        pins = {}
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            net = iterm.getNet()
            if net is not None:
                pins[normal(iterm.getMTerm().getName())] = net.getName()
                if master.isBlock() and iterm.isOutputSignal():
                    netlist.macro_outputs.setdefault(normal(inst.getName()), set()).add(
                        normal(iterm.getMTerm().getName()))
        netlist.cells[normal(inst.getName())] = (master.getName(), pins)
    return netlist


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
class Simulation:
    """Bit-parallel values of every net, from shared random values of the
    ports, register outputs and macro outputs."""

    def __init__(self, netlist, library, seed, variables=None, fixed=None, hold=None):
        self.netlist = netlist
        self.library = library
        self.seed = seed
        self.values = {"const0": 0, "const1": MASK}
        self.variables = {}
        self.sinks = {}
        self.order = []
        drivers = netlist.drivers(library)
        self.drivers = drivers
        pending = {}
        readers = {}
        for name, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            if cell is None:
                # A macro or block: its outputs are variables, its inputs sinks
                for pin, net in pins.items():
                    if pin in netlist.macro_outputs.get(name, ()):
                        self.set_variable(net, f"{name}/{pin}")
                    elif pin not in ("clk", "CLK"):
                        self.sinks[(name, pin)] = net
                continue
            kind = cell["kind"]
            if kind in ("flop", "latch", "gate"):
                for pin, net in pins.items():
                    if pin in cell["outputs"]:
                        if kind == "gate":
                            self.values[net] = MASK
                        else:
                            self.set_variable(net, f"{name}/{pin}")
                    elif pin not in ("CLK", "SE", "SI") and kind != "gate":
                        self.sinks[(name, pin)] = net
                continue
            if kind == "tie":
                for pin, function in cell["outputs"].items():
                    if pin in pins:
                        self.values[pins[pin]] = MASK if function == "1" else 0
                continue
            inputs = [pins[p] for p in cell["inputs"] if p in pins]
            pending[name] = len(set(inputs))
            for net in set(inputs):
                readers.setdefault(net, []).append(name)
        for name, (direction, net) in netlist.ports.items():
            if direction == "input" and hold and name in hold:
                self.values[net] = MASK if hold[name] else 0
            elif direction == "input":
                self.set_variable(net, name)
            else:
                self.sinks[("port", name)] = net
        if variables:
            for net, label in variables.items():
                self.set_variable(net, label)
        if fixed:
            self.values.update(fixed)

        # Nets read but never driven are variables of their own
        for net in readers:
            if net not in self.values and net not in drivers:
                self.set_variable(net, f"undriven/{net}")

        ready = [n for n in pending if all(
            pins in self.values for pins in [netlist.cells[n][1][p] for p in library[netlist.cells[n][0]]["inputs"]
                                             if p in netlist.cells[n][1]])]
        known = set(self.values)
        counts = {}
        for name in pending:
            master, pins = netlist.cells[name]
            counts[name] = len({pins[p] for p in library[master]["inputs"] if p in pins} - known)
        ready = [n for n, c in counts.items() if c == 0]
        while ready:
            name = ready.pop()
            self.order.append(name)
            master, pins = netlist.cells[name]
            for pin in library[master]["outputs"]:
                net = pins.get(pin)
                if net is None or net in known:
                    continue
                known.add(net)
                for reader in readers.get(net, []):
                    counts[reader] -= 1
                    if counts[reader] == 0:
                        ready.append(reader)
        if len(self.order) != len(pending):
            raise PatchError(f"{len(pending) - len(self.order)} gates lie on a combinational loop or an unread input")
        self.compiled = {}
        self.run()

    # Counterexamples of earlier proofs, one a bit from bit 0 up
    patterns = []

    def set_variable(self, net, label):
        self.variables[net] = label
        generator = random.Random(f"{self.seed}:{label}")
        # Blocks of random bias for each variable, so that conditions on
        # several wide ANDs and ORs at once still occur
        value = 0
        block = 256
        for start in range(0, WIDTH, block):
            depth = generator.choice([1, 1, 2, -2, 3, -3, 5, -5, 7, -7])
            bits = generator.getrandbits(block)
            for _ in range(abs(depth) - 1):
                other = generator.getrandbits(block)
                bits = bits & other if depth > 0 else bits | other
            value |= bits << start
        for index, pattern in enumerate(self.patterns):
            if label in pattern:
                value = value & ~(1 << index) | pattern[label] << index
        self.values[net] = value

    def enable_nets(self, cell):
        """The nets of a register's clock enable: the ENA and SE of the clock
        gate found through the buffers and inverters on its clock pin, or None."""
        net = self.netlist.cells[cell][1].get("CLK")
        for _ in range(64):
            if net not in self.drivers:
                return None
            driver, _ = self.drivers[net]
            master, pins = self.netlist.cells[driver]
            cell_info = self.library.get(master, {})
            if cell_info.get("kind") == "gate":
                return [pins[pin] for pin in ("ENA", "SE") if pin in pins]
            inputs = [p for p in cell_info.get("inputs", []) if p in pins]
            if cell_info.get("kind") != "comb" or len(inputs) != 1:
                return None
            net = pins[inputs[0]]
        return None

    def enable(self, cell):
        nets = self.enable_nets(cell)
        if nets is None:
            return MASK
        value = 0
        for net in nets:
            value |= self.values.get(net, 0)
        return value

    def run(self):
        library = self.library
        values = self.values
        for name in self.order:
            master, pins = self.netlist.cells[name]
            cell = library[master]
            v = {p: values[pins[p]] for p in cell["inputs"] if p in pins}
            for pin, function in cell["outputs"].items():
                if pin not in pins or function is None:
                    continue
                key = (master, pin)
                if key not in self.compiled:
                    self.compiled[key] = compile_function(function)
                values[pins[pin]] = eval(self.compiled[key], {"MASK": MASK}, {"v": v}) & MASK


def differs(a1_sim, a0_sim, cell, pin, a1_net, a0_net, a0_cell=None):
    """Whether a sink's value differs. A register's data input counts only
    where its clock gate is open, and a gate whose enable changes is not
    mapped."""
    a1_value = a1_sim.values.get(a1_net)
    a0_value = a0_sim.values.get(a0_net)
    if pin != "D" or cell == "port" or a1_value is None or a0_value is None:
        return a1_value != a0_value
    a1_enable = a1_sim.enable(cell)
    a0_enable = a0_sim.enable(a0_cell or cell)
    if a1_enable != a0_enable:
        if (a1_value & a1_enable) | (~a1_enable & MASK) != (a0_value & a0_enable) | (~a0_enable & MASK):
            raise PatchError(f"the clock enable of {cell} changes, which spare cells cannot map")
        return False
    return (a1_value & a1_enable) != (a0_value & a1_enable)


# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------
class Aig:
    """And-inverter graph with structural hashing. Literal 0 is false."""

    def __init__(self):
        self.gates = [None]
        self.labels = {}
        self.table = {}

    def input(self, label):
        if label not in self.labels:
            self.gates.append(None)
            self.labels[label] = 2 * (len(self.gates) - 1)
        return self.labels[label]

    def conj(self, left, right):
        left, right = min(left, right), max(left, right)
        if left == 0 or left ^ 1 == right:
            return 0
        if left == 1 or left == right:
            return right
        if (left, right) not in self.table:
            self.gates.append((left, right))
            self.table[(left, right)] = 2 * (len(self.gates) - 1)
        return self.table[(left, right)]

    def disj(self, left, right):
        return self.conj(left ^ 1, right ^ 1) ^ 1

    def xor(self, left, right):
        return self.disj(self.conj(left, right ^ 1), self.conj(left ^ 1, right))

    def cone(self, outputs):
        """Variables under the outputs, in creation order."""
        seen = set()
        stack = [literal >> 1 for literal in outputs]
        while stack:
            variable = stack.pop()
            if variable in seen or variable == 0:
                continue
            seen.add(variable)
            if self.gates[variable] is not None:
                stack.extend(literal >> 1 for literal in self.gates[variable])
        return sorted(seen)

    def write(self, path, outputs):
        """Binary AIGER of the outputs' cones, inputs first. Returns the
        labels of its inputs in order."""
        variables = self.cone(outputs)
        inputs = [v for v in variables if self.gates[v] is None]
        ands = [v for v in variables if self.gates[v] is not None]
        number = {0: 0}
        for index, variable in enumerate(inputs + ands):
            number[variable] = index + 1

        def renumber(literal):
            return 2 * number[literal >> 1] | literal & 1

        data = bytearray(f"aig {len(variables)} {len(inputs)} 0 {len(outputs)} {len(ands)}\n".encode())
        data += "".join(f"{renumber(literal)}\n" for literal in outputs).encode()
        for variable in ands:
            result = 2 * number[variable]
            left, right = sorted((renumber(literal) for literal in self.gates[variable]), reverse=True)
            for delta in (result - left, left - right):
                while delta >= 0x80:
                    data.append(delta & 0x7F | 0x80)
                    delta >>= 7
                data.append(delta)
        with open(path, "wb") as handle:
            handle.write(data)
        names = {literal >> 1: label for label, literal in self.labels.items()}
        return [names[v] for v in inputs]

    def evaluate(self, literals, pattern):
        """Values of literals for one assignment of the inputs by label."""
        value = [0] * len(self.gates)
        for label, literal in self.labels.items():
            value[literal >> 1] = pattern.get(label, 0)
        for variable, gate in enumerate(self.gates):
            if gate is not None:
                left, right = gate
                value[variable] = (value[left >> 1] ^ (left & 1)) & (value[right >> 1] ^ (right & 1))
        return [value[literal >> 1] ^ (literal & 1) for literal in literals]


class Term:
    """An AIG literal under Python's bit operators, for Liberty functions."""

    def __init__(self, aig, literal):
        self.aig = aig
        self.literal = literal

    def other(self, value):
        if isinstance(value, Term):
            return value.literal
        return 1 if value else 0

    def __and__(self, value):
        return Term(self.aig, self.aig.conj(self.literal, self.other(value)))

    def __or__(self, value):
        return Term(self.aig, self.aig.disj(self.literal, self.other(value)))

    def __xor__(self, value):
        return Term(self.aig, self.aig.xor(self.literal, self.other(value)))

    def __invert__(self):
        return Term(self.aig, self.literal ^ 1)

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


def net_literals(aig, simulation, values=None, defined=None):
    """A function giving each net of a simulated netlist as an AIG literal,
    with the simulation's variables as inputs by label. Nets in defined take
    the literal that their function there gives."""
    library = simulation.library
    netlist = simulation.netlist
    values = simulation.values if values is None else values
    defined = {} if defined is None else defined
    memo = {}
    compiled = {}
    true = Term(aig, 1)

    def literal(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in defined:
                memo[current] = defined[current]()
                stack.pop()
                continue
            if current in simulation.variables:
                memo[current] = aig.input(simulation.variables[current])
                stack.pop()
                continue
            driver = simulation.drivers.get(current)
            master, pins = netlist.cells[driver[0]] if driver else (None, {})
            cell = library.get(master)
            if cell is None or cell["kind"] != "comb":
                value = values.get(current)
                if value not in (0, MASK):
                    raise PatchError(f"net {current} has no model for the proof")
                memo[current] = 1 if value else 0
                stack.pop()
                continue
            missing = [pins[p] for p in cell["inputs"] if p in pins and pins[p] not in memo]
            if missing:
                stack.extend(missing)
                continue
            v = {p: Term(aig, memo[pins[p]]) for p in cell["inputs"] if p in pins}
            for pin, function in cell["outputs"].items():
                if pin in pins and function is not None:
                    if (master, pin) not in compiled:
                        compiled[(master, pin)] = compile_function(function)
                    memo[pins[pin]] = eval(compiled[(master, pin)], {"MASK": true}, {"v": v}).literal
            if current not in memo:
                raise PatchError(f"net {current} has no function for the proof")
            stack.pop()
        return memo[net]

    return literal


def enable_literal(aig, literal, nets):
    if nets is None:
        return 1
    return functools.reduce(aig.disj, [literal(net) for net in nets], 0)


def fanout_sinks(simulation, nets):
    """Sinks whose cone holds any of the nets."""
    readers = {}
    for cell in simulation.order:
        master, pins = simulation.netlist.cells[cell]
        for pin in simulation.library[master]["inputs"]:
            if pin in pins:
                readers.setdefault(pins[pin], []).append(cell)
    reached = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        for cell in readers.get(net, []):
            master, pins = simulation.netlist.cells[cell]
            stack += [pins[pin] for pin in simulation.library[master]["outputs"] if pin in pins]
    return {key for key, net in simulation.sinks.items() if net in reached}


def prove(patched, a1_sim, pairs, out, conflicts):
    """Proves each pair of compare points equal by ABC's &cec. A pair is
    (A1 cell, A0 cell, pin, A1 net, A0 net). Returns the pairs that differ
    and one counterexample for each group of them, by input label."""
    aig = Aig()
    a0_literal = net_literals(aig, patched)
    a1_literal = net_literals(aig, a1_sim)
    miters = []
    for a1_cell, a0_cell, pin, a1_net, a0_net in pairs:
        miter = aig.xor(a1_literal(a1_net), a0_literal(a0_net))
        if pin == "D" and a1_cell != "port":
            # A register's data input counts only while its clock gate is open
            a1_nets = a1_sim.enable_nets(a1_cell)
            a0_nets = patched.enable_nets(a0_cell)
            if a1_nets is not None or a0_nets is not None:
                a1_enable = enable_literal(aig, a1_literal, a1_nets)
                a0_enable = enable_literal(aig, a0_literal, a0_nets)
                miter = aig.disj(aig.xor(a1_enable, a0_enable), aig.conj(a1_enable, miter))
        miters.append(miter)

    differ = []
    patterns = []
    open_points = [index for index, miter in enumerate(miters) if miter != 0]
    rounds = 0
    while open_points:
        rounds += 1
        if rounds > 32:
            raise PatchError(f"the proof stopped after 32 counterexamples, {len(open_points)} points open")
        combined = functools.reduce(aig.disj, [miters[index] for index in open_points])
        path = os.path.join(out, f"proof_{rounds}.aig")
        counterexample = os.path.join(out, f"proof_{rounds}.cex")
        labels = aig.write(path, [combined])
        command = f"read {path}; &get -n; &cec -m -C {conflicts}; write_cex {counterexample}"
        run = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
        with open(os.path.join(out, f"proof_{rounds}.log"), "w") as handle:
            handle.write(run.stdout + run.stderr)
        if "Networks are equivalent" in run.stdout:
            break
        if "NOT EQUIVALENT" not in run.stdout:
            raise PatchError(f"the proof is undecided at {len(open_points)} points (log proof_{rounds}.log)")
        with open(counterexample) as handle:
            bits = "".join(re.findall(r"[01]", re.sub(r"#.*", "", handle.read())))
        if len(bits) != len(labels):
            raise PatchError(f"counterexample of {len(bits)} values for {len(labels)} inputs")
        pattern = {label: int(bit) for label, bit in zip(labels, bits)}
        values = aig.evaluate([miters[index] for index in open_points], pattern)
        found = [index for index, value in zip(open_points, values) if value]
        if not found:
            raise PatchError(f"ABC's counterexample shows no difference (log proof_{rounds}.log)")
        differ += found
        patterns.append(pattern)
        open_points = [index for index in open_points if index not in set(found)]
    return [pairs[index] for index in sorted(differ)], patterns, len(aig.gates)


# ------------------------------------------------------------------------------
# Rectification
# ------------------------------------------------------------------------------
def literal_text(term, wire):
    kind = term[0]
    if kind == "not":
        return f"~{literal_text(term[1], wire)}"
    if kind in ("and", "or"):
        joint = " & " if kind == "and" else " | "
        return f"({literal_text(term[1], wire)}{joint}{literal_text(term[2], wire)})"
    return wire(term)


def describe(a1):
    def name(term):
        return f"A1:{a1.net_names.get(term[1], term[1])}" if term[0] == "a1" else term[1]
    return name


class Rectifier:
    """Finds A0 nets whose loads, given a new function of existing nets,
    make the changed register inputs equal to A1. The new functions are
    taken from A1's nets near the change and from A0's nets, alone or
    with the net that they replace, in one or two gates."""

    def __init__(self, simulation, a1_sim, a1, library, wrong, depth, out, conflicts):
        self.sim = simulation
        self.a1_sim = a1_sim
        self.out = out
        self.conflicts = conflicts
        self.library = library
        self.netlist = simulation.netlist
        self.values = dict(simulation.values)
        self.position = {cell: index for index, cell in enumerate(simulation.order)}
        self.readers = {}
        self.enables = set()
        for cell, (master, pins) in self.netlist.cells.items():
            info = library.get(master)
            if info is None:
                continue
            if info["kind"] == "gate":
                self.enables.update(net for pin, net in pins.items() if pin not in info["outputs"])
            elif info["kind"] == "comb":
                for pin in info["inputs"]:
                    if pin in pins:
                        self.readers.setdefault(pins[pin], []).append((cell, pin))
        self.sinks = dict(simulation.sinks)
        self.sinks_by_net = {}
        for key, net in self.sinks.items():
            self.sinks_by_net.setdefault(net, []).append(key)

        self.a1_values = dict(a1_sim.values)
        self.set_targets()
        self.wrong = set(wrong)

        # Candidate nets: the A0 cone of each wrong sink, to the given depth
        self.private_cells = {}
        self.region = {}
        frontier = [self.sinks[key] for key in self.wrong]
        for level in range(depth + 1):
            following = []
            for net in frontier:
                if net in self.region:
                    continue
                self.region[net] = level
                driver = simulation.drivers.get(net)
                if driver and driver[0] in self.position:
                    master, pins = self.netlist.cells[driver[0]]
                    following += [pins[p] for p in library[master]["inputs"] if p in pins]
            frontier = following
        region_cells = {simulation.drivers[n][0] for n in self.region if n in simulation.drivers}
        self.candidates = []
        for net in self.region:
            if net.startswith("const") or self.values.get(net) in (0, MASK):
                continue
            loads = [load for load in self.readers.get(net, []) if load[0] in region_cells]
            loads += [key for key in self.sinks_by_net.get(net, []) if key in self.wrong]
            every = self.readers.get(net, []) + self.sinks_by_net.get(net, [])
            alone = [key for key in self.sinks_by_net.get(net, []) if key in self.wrong]
            private = [load for load in self.readers.get(net, []) if self.private(load[0])]
            groups = {tuple(sorted(loads)), tuple(sorted(every)), tuple(sorted(alone)), tuple(sorted(private))}
            groups |= {(load,) for load in private}
            for group in sorted(groups):
                if group:
                    self.candidates.append((net, group))

        # Divisors: A1's nets that no A0 net equals, in the A1 cones of the
        # wrong sinks, each with the A1 cells under it, and A0's nets that
        # those cones read, with the candidate region's nets
        a0_values = {}
        for net, value in simulation.values.items():
            if not net.startswith("const") and value not in (0, MASK):
                a0_values.setdefault(value, net)
        a1_drivers = a1.drivers(library)
        self.a1_cells = {}
        self.a1_inverted = {}
        leaves = set()
        inverted = set()

        def cone_of(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in self.a1_cells or current in leaves:
                    stack.pop()
                    continue
                value = a1_sim.values.get(current)
                if current in ("const0", "const1") or value in a0_values or \
                        value is not None and (~value & MASK) in a0_values or current not in a1_drivers:
                    leaves.add(current)
                    if value not in a0_values and current not in ("const0", "const1") and current in a1_drivers:
                        inverted.add(current)
                    stack.pop()
                    continue
                cell = a1_drivers[current][0]
                master, pins = a1.cells[cell]
                if library.get(master, {}).get("kind") != "comb":
                    leaves.add(current)
                    stack.pop()
                    continue
                inputs = [pins[p] for p in library[master]["inputs"] if p in pins]
                missing = [n for n in inputs if n not in self.a1_cells and n not in leaves]
                if missing:
                    stack.extend(missing)
                    continue
                cells = {cell}
                under = set()
                for n in inputs:
                    cells |= self.a1_cells.get(n, set())
                    under |= self.a1_inverted.get(n, {n} & inverted)
                self.a1_cells[current] = cells
                self.a1_inverted[current] = under
                stack.pop()

        for key in self.wrong:
            if key in a1_sim.sinks:
                cone_of(a1_sim.sinks[key])
        self.divisors = []
        for net, cells in self.a1_cells.items():
            if len(cells) <= 40:
                self.divisors.append((("a1", net), None))
        seen = set()
        for net in leaves:
            value = a1_sim.values.get(net)
            for candidate in (value, None if value is None else ~value & MASK):
                if candidate in a0_values and candidate not in seen:
                    seen.add(candidate)
                    self.divisors.append((("a0", a0_values[candidate]), candidate))
        for net in self.region:
            value = self.values.get(net)
            if value not in (0, MASK) and value not in seen and not net.startswith("const"):
                seen.add(value)
                self.divisors.append((("a0", net), value))
        self.region_nets = [net for net in self.region if not net.startswith("const")]
        self.committed = set()
        self.committed_inverted = set()
        self.inverted_cost = 0
        self.reaches = {}
        self.taken = set()
        self.commits = []
        self.aig = Aig()
        self.a1_literal = net_literals(self.aig, a1_sim)
        self.next_bit = WIDTH - 1
        self.proofs = 0
        self.refuted = 0
        self.used = set()
        self.moved = set()
        self.compiled = {}

    def set_targets(self):
        """A1's value at every compared sink, and where A1's clock gate is open."""
        self.target = {}
        for key in self.sinks:
            if key not in self.a1_sim.sinks:
                continue
            cell, pin = key
            care = MASK
            if pin == "D" and cell != "port":
                nets = self.a1_sim.enable_nets(cell)
                if nets is not None:
                    care = functools.reduce(operator.or_, [self.a1_values.get(n, 0) for n in nets], 0)
            self.target[key] = (self.a1_values[self.a1_sim.sinks[key]], care)

    # --------------------------------------------------------------------------
    def fanout(self, loads):
        """Cells in topological order, nets and sinks after the given loads,
        or None where a clock gate's enable lies among them."""
        cells = set()
        sinks = {load for load in loads if load in self.sinks}
        stack = [load[0] for load in loads if load[0] in self.position]
        nets = set()
        while stack:
            cell = stack.pop()
            if cell in cells:
                continue
            cells.add(cell)
            if len(cells) > 4000:
                return None
            master, pins = self.netlist.cells[cell]
            for pin in self.library[master]["outputs"]:
                net = pins.get(pin)
                if net is None:
                    continue
                if net in self.enables:
                    return None
                nets.add(net)
                stack += [reader for reader, _ in self.readers.get(net, [])]
                sinks.update(self.sinks_by_net.get(net, []))
        return sorted(cells, key=self.position.get), nets, sinks

    def propagate(self, cells, loads, value):
        changed = {}
        forced = set(loads)
        for cell in cells:
            master, pins = self.netlist.cells[cell]
            info = self.library[master]
            v = {}
            for pin in info["inputs"]:
                if pin in pins:
                    v[pin] = value if (cell, pin) in forced else changed.get(pins[pin], self.values[pins[pin]])
            for pin, function in info["outputs"].items():
                if pin in pins and function is not None:
                    if (master, pin) not in self.compiled:
                        self.compiled[(master, pin)] = compile_function(function)
                    changed[pins[pin]] = eval(self.compiled[(master, pin)], {"MASK": MASK}, {"v": v}) & MASK
        return changed

    def sink_value(self, key, loads, forced, changed):
        if key in loads:
            return forced
        net = self.sinks[key]
        return changed.get(net, self.values[net])

    def requirement(self, loads, cells, sinks):
        """Where the loads must be 1 and where 0, and the wrong sinks that
        a value meeting both would mend."""
        low = self.propagate(cells, loads, 0)
        high = self.propagate(cells, loads, MASK)
        loads = set(loads)
        must_one = must_zero = 0
        mended = []
        for key in sinks:
            if key not in self.target:
                continue
            target, care = self.target[key]
            good_low = ~(self.sink_value(key, loads, 0, low) ^ target) & MASK | ~care & MASK
            good_high = ~(self.sink_value(key, loads, MASK, high) ^ target) & MASK | ~care & MASK
            if good_low | good_high != MASK:
                continue
            must_one |= good_high & ~good_low
            must_zero |= good_low & ~good_high
            if key in self.wrong:
                mended.append(key)
        if must_one & must_zero:
            return None
        return must_one, must_zero, mended

    def private(self, cell):
        """Whether every sink after the cell is a wrong sink, so that a new
        value on one of its inputs reaches nothing that is already right."""
        if cell not in self.private_cells:
            seen = set()
            stack = [cell]
            result = True
            while stack and result:
                current = stack.pop()
                if current in seen or current not in self.position:
                    continue
                seen.add(current)
                if len(seen) > 256:
                    result = False
                    break
                master, pins = self.netlist.cells[current]
                for pin in self.library[master]["outputs"]:
                    net = pins.get(pin)
                    if net is None:
                        continue
                    if net in self.enables or any(key not in self.wrong for key in self.sinks_by_net.get(net, [])):
                        result = False
                    stack += [reader for reader, _ in self.readers.get(net, [])]
            self.private_cells[cell] = result
        return self.private_cells[cell]

    def cost(self, term):
        if term[0] == "a1":
            return len(self.a1_cells[term[1]] - self.committed) + \
                self.inverted_cost * len(self.a1_inverted[term[1]] - self.committed_inverted)
        return 0

    def form_cost(self, term):
        """The cost that function() gives a term."""
        kind = term[0]
        if kind in ("a0", "a1"):
            return self.cost(term)
        if kind == "not":
            return self.form_cost(term[1]) + 0.5
        x_term, part = term[1], term[2]
        if part[0] in ("and", "or"):
            gates = {"or": (1, 2), "and": (2, 1)}[kind][0 if part[0] == "and" else 1]
            return gates + self.form_cost(x_term) + self.form_cost(part[1]) + self.form_cost(part[2])
        return 1 + self.form_cost(x_term) + self.form_cost(part)

    def cover(self, commits):
        """A1 cells, inverted leaves and A0 nets that the commits' terms use."""
        committed, inverted, used = set(), set(), set()
        for net, _, term, _ in commits:
            for part in self.terms(term):
                if part[0] == "a1":
                    committed |= self.a1_cells[part[1]]
                    inverted |= self.a1_inverted[part[1]]
                else:
                    used.add(part[1])
            used.add(net)
        return committed, inverted, used

    def function(self, net, must_one, must_zero, fanout_nets):
        """The cheapest new function as (cost, term), or None."""
        usable = [(term, self.a1_values[term[1]] if term[0] == "a1" else self.values[term[1]])
                  for term, _ in self.divisors if term[0] == "a1" or term[1] not in fanout_nets]
        usable = [(term, value) for term, value in usable if value not in (0, MASK)]
        literals = []
        for term, value in usable:
            literals.append((self.cost(term), term, value))
            literals.append((self.cost(term) + 0.5, ("not", term), ~value & MASK))
        best = None

        def offer(cost, term):
            nonlocal best
            if best is None or cost < best[0]:
                best = (cost, term)

        for cost, term, value in literals:
            if not must_one & ~value and not value & must_zero:
                offer(cost, term)
        x = self.values[net]
        for x_cost, x_term, x_value in ((0, ("a0", net), x), (0.5, ("not", ("a0", net)), ~x & MASK)):
            # Either with the old value: an OR that sets, an AND that clears
            for kind in ("or", "and"):
                if kind == "or":
                    if x_value & must_zero:
                        continue
                    need, avoid = must_one & ~x_value, must_zero
                else:
                    if must_one & ~x_value:
                        continue
                    need, avoid = must_one, must_zero & x_value
                for cost, term, value in literals:
                    if not need & ~value and not value & avoid:
                        offer(1 + x_cost + cost, (kind, x_term, term))
                if best is not None and best[0] <= 1.5:
                    continue
                # or with an AND or OR of two divisors
                covering = [item for item in literals if not need & ~item[2]]
                # An AND under an OR, or an OR under an AND, is one AND-OR spare
                gates = {"or": (1, 2), "and": (2, 1)}[kind]
                for index, (cost, term, value) in enumerate(covering):
                    if best is not None and gates[0] + x_cost + cost >= best[0]:
                        continue
                    for other_cost, other_term, other_value in covering[index + 1:]:
                        if not value & other_value & avoid:
                            offer(gates[0] + x_cost + cost + other_cost, (kind, x_term, ("and", term, other_term)))
                clear = [item for item in literals if not item[2] & avoid]
                for index, (cost, term, value) in enumerate(clear):
                    if best is not None and gates[1] + x_cost + cost >= best[0]:
                        continue
                    for other_cost, other_term, other_value in clear[index + 1:]:
                        if not need & ~(value | other_value):
                            offer(gates[1] + x_cost + cost + other_cost, (kind, x_term, ("or", term, other_term)))
        return best

    @staticmethod
    def terms(term):
        if term[0] in ("a0", "a1"):
            return [term]
        return [t for part in term[1:] for t in Rectifier.terms(part)]

    def value(self, term):
        kind = term[0]
        if kind == "not":
            return ~self.value(term[1]) & MASK
        if kind == "and":
            return self.value(term[1]) & self.value(term[2])
        if kind == "or":
            return self.value(term[1]) | self.value(term[2])
        if kind == "a0":
            return self.values[term[1]]
        return self.a1_values[term[1]]

    # --------------------------------------------------------------------------
    def evaluate(self, net, loads):
        """The score, function and reach of one candidate, or None."""
        if self.taken & set(loads):
            return None
        if (net, loads) not in self.reaches:
            self.reaches[(net, loads)] = self.fanout(loads)
        reach = self.reaches[(net, loads)]
        if reach is None or reach[1] & self.used or not reach[2] & self.wrong:
            return None
        cells, nets, sinks = reach
        need = self.requirement(loads, cells, sinks)
        if need is None or not need[2]:
            return None
        found = self.function(net, need[0], need[1], nets | {net})
        if found is None:
            return None
        cost, term = found
        return (len(need[2]) / (cost + 0.25), -cost), net, loads, term, reach, need[2]

    def run(self):
        ranked = []
        refuted = False
        while self.wrong:
            if not refuted:
                ranked = [item for item in (self.evaluate(net, loads) for net, loads in self.candidates) if item]
                ranked.sort(key=lambda item: item[0], reverse=True)
            best = None
            # A refuted proof adds one pattern bit, which can only lower a
            # candidate's score a little, so the list is taken again lazily,
            # best first, instead of scoring every candidate anew.
            while ranked:
                item = self.evaluate(*ranked.pop(0)[1:3])
                if item is None:
                    continue
                if not refuted or not ranked or item[0] >= ranked[0][0]:
                    best = item
                    break
                position = next((k for k, other in enumerate(ranked) if other[0] < item[0]), len(ranked))
                ranked.insert(position, item)
            if best is None:
                break
            _, net, loads, term, reach, mended = best
            self.commit(net, loads, term, reach)
            refuted = not self.prove(reach[2], mended)
            if refuted:
                self.revert()
                ranked.insert(0, best)
        # An A1 leaf that A0 has only inverted now costs half a cell. The
        # first choices leave it out, since counted there it split the owner
        # OR into both polarities and cost an inverter.
        self.inverted_cost = 0.5
        self.reselect()
        self.refine()
        return [(net, loads, term) for net, loads, term, _ in self.commits], self.wrong

    def refine(self):
        """Derives each kept substitution again on its net with all the
        others in place, reading A0 nets at their values after the others,
        such as the output of an inverter whose input was moved."""
        self.divisors = [item for item in self.divisors if item[0][0] == "a1"]
        seen = set()
        for net in self.region_nets:
            value = self.values.get(net)
            if value not in (0, MASK) and value not in seen:
                seen.add(value)
                self.divisors.append((("a0", net), value))
        self.replaced = 0
        for index in range(len(self.commits)):
            net, loads, term, kept = self.commits[index]
            others = self.commits[:index] + self.commits[index + 1:]
            self.committed, self.committed_inverted, self.used = self.cover(others)
            reach = self.fanout(loads)
            if reach is None or reach[1] & self.used:
                continue
            cells, nets, sinks = reach
            need = self.requirement(loads, cells, sinks)
            if need is None:
                continue
            found = self.function(net, need[0], need[1], nets | {net})
            if found is None or found[0] >= self.form_cost(term) - 0.01:
                continue
            values = dict(self.values)
            self.commits[index] = (net, loads, found[1], kept)
            value = self.value(found[1])
            self.values[f"rectified:{index}"] = value
            self.values.update(self.propagate(cells, loads, value))
            if self.prove(sinks, []):
                self.replaced += 1
            else:
                self.commits[index] = (net, loads, term, kept)
                self.values = values
                self.inject(self.counterexample)
        self.committed, self.committed_inverted, self.used = self.cover(self.commits)

    # --------------------------------------------------------------------------
    def commit(self, net, loads, term, reach, index=None):
        """The loads read a new net of the function's value, kept as the
        next substitution or in place of the one at index."""
        cells, nets, sinks = reach
        self.kept_reaches, self.reaches = self.reaches, {}
        name = f"rectified:{len(self.commits) if index is None else index}"
        saved = (dict(self.values), {k: list(v) for k, v in self.sinks_by_net.items()}, dict(self.sinks),
                 set(self.committed), set(self.committed_inverted), set(self.used), set(self.moved),
                 set(self.wrong), set(self.taken))
        value = self.value(term)
        self.values[name] = value
        self.values.update(self.propagate(cells, loads, value))
        for cell, pin in loads:
            if (cell, pin) in self.sinks:
                self.sinks_by_net[self.sinks[(cell, pin)]].remove((cell, pin))
                self.sinks[(cell, pin)] = name
                self.sinks_by_net.setdefault(name, []).append((cell, pin))
            if cell in self.position:
                self.readers[net].remove((cell, pin))
                self.netlist.cells[cell][1][pin] = name
        self.taken |= set(loads)
        for part in self.terms(term):
            if part[0] == "a1":
                self.committed |= self.a1_cells[part[1]]
                self.committed_inverted |= self.a1_inverted[part[1]]
            else:
                self.used.add(part[1])
        self.used.add(net)
        self.moved |= nets
        for key in list(self.wrong):
            target, care = self.target[key]
            if not (self.values[self.sinks[key]] ^ target) & care:
                self.wrong.discard(key)
        if index is None:
            self.commits.append((net, loads, term, (cells, saved)))
        else:
            self.commits[index] = (net, loads, term, (cells, saved))

    def release(self, index):
        """The loads of a substitution read their former net again."""
        net, loads, _, _ = self.commits[index]
        name = f"rectified:{index}"
        self.reaches = {}
        for cell, pin in loads:
            if (cell, pin) in self.sinks:
                self.sinks_by_net[name].remove((cell, pin))
                self.sinks[(cell, pin)] = net
                self.sinks_by_net.setdefault(net, []).append((cell, pin))
            if cell in self.position:
                self.readers[net].append((cell, pin))
                self.netlist.cells[cell][1][pin] = net
        self.taken -= set(loads)
        cells, _, sinks = self.fanout(loads)
        self.values.update(self.propagate(cells, loads, self.values[net]))
        self.values[name] = self.values[net]
        self.commits[index] = (net, (), ("a0", net), None)
        for key in sinks:
            if key in self.target:
                target, care = self.target[key]
                if (self.values[self.sinks[key]] ^ target) & care:
                    self.wrong.add(key)

    def reselect(self):
        """Chooses each substitution again from every candidate with all the
        others in place, where terms that later ones share are paid for."""
        self.reselected = 0
        for index in range(len(self.commits)):
            net, loads, term, kept = self.commits[index]
            others = self.commits[:index] + self.commits[index + 1:]
            self.committed, self.committed_inverted, self.used = self.cover(others)
            current = self.form_cost(term)
            if current <= 1:
                continue
            values = dict(self.values)
            wrong = set(self.wrong)
            self.release(index)
            needed = set(self.wrong) - wrong
            best = None
            if needed:
                for candidate, group in self.candidates:
                    item = self.evaluate(candidate, group)
                    if item is None or not needed <= set(item[5]) or -item[0][1] >= current - 0.01:
                        continue
                    if best is None or item[0][1] > best[0][1]:
                        best = item
            if best is not None:
                _, other, group, other_term, reach, _ = best
                self.commit(other, group, other_term, reach, index)
                if self.prove(reach[2], []):
                    self.reselected += 1
                    continue
                self.release(index)
                counterexample = self.counterexample
            else:
                counterexample = None
            self.reaches = {}
            self.commit(net, loads, term, self.fanout(loads), index)
            self.values, self.wrong = values, wrong
            if counterexample:
                self.inject(counterexample)
        self.committed, self.committed_inverted, self.used = self.cover(self.commits)
        self.moved = set()
        for _, loads, _, _ in self.commits:
            self.moved |= self.fanout(loads)[1]

    def revert(self):
        self.reaches = self.kept_reaches
        net, loads, _, (_, saved) = self.commits.pop()
        (self.values, self.sinks_by_net, self.sinks, self.committed, self.committed_inverted, self.used,
         self.moved, self.wrong, self.taken) = saved
        for cell, pin in loads:
            if cell in self.position:
                self.readers[net].append((cell, pin))
                self.netlist.cells[cell][1][pin] = net
        self.inject(self.counterexample)

    def term_literal(self, term, a0_literal):
        kind = term[0]
        if kind == "not":
            return self.term_literal(term[1], a0_literal) ^ 1
        if kind in ("and", "or"):
            join = self.aig.conj if kind == "and" else self.aig.disj
            return join(self.term_literal(term[1], a0_literal), self.term_literal(term[2], a0_literal))
        if kind == "a0":
            return a0_literal(term[1])
        return self.a1_literal(term[1])

    def prove(self, sinks, mended):
        """Proves the substitutions so far equal to A1 at the sinks after the
        last one, apart from wrong sinks that it leaves wrong. A refuted one
        leaves its counterexample for the patterns."""
        self.proofs += 1
        defined = {}
        view = types.SimpleNamespace(library=self.library, netlist=self.netlist, variables=self.sim.variables,
                                     drivers=self.sim.drivers)
        a0_literal = net_literals(self.aig, view, self.values, defined)
        for index, (_, _, term, _) in enumerate(self.commits):
            defined[f"rectified:{index}"] = functools.partial(self.term_literal, term, a0_literal)
        miters = []
        for key in sorted(sinks, key=str):
            if key not in self.target or key in self.wrong and key not in mended:
                continue
            cell, pin = key
            miter = self.aig.xor(a0_literal(self.sinks[key]), self.a1_literal(self.a1_sim.sinks[key]))
            if pin == "D" and cell != "port":
                miter = self.aig.conj(miter, enable_literal(self.aig, self.a1_literal, self.a1_sim.enable_nets(cell)))
            miters.append(miter)
        combined = functools.reduce(self.aig.disj, miters, 0)
        if combined == 0:
            return True
        path = os.path.join(self.out, "rectify.aig")
        labels = self.aig.write(path, [combined])
        run = subprocess.run(["yosys-abc", "-c", f"read {path}; &get -n; &cec -m -C {self.conflicts}; "
                              f"write_cex {path}.cex"], capture_output=True, text=True)
        if "Networks are equivalent" in run.stdout:
            return True
        if "NOT EQUIVALENT" not in run.stdout:
            raise PatchError("a substitution's proof is undecided")
        with open(f"{path}.cex") as handle:
            bits = "".join(re.findall(r"[01]", re.sub(r"#.*", "", handle.read())))
        self.counterexample = {label: int(bit) for label, bit in zip(labels, bits)}
        self.refuted += 1
        return False

    def inject(self, pattern):
        """Puts a counterexample into one bit of every value, A0 and A1."""
        if self.next_bit < WIDTH // 2:
            raise PatchError("rectification ran out of pattern bits")
        bit = self.next_bit
        self.next_bit -= 1
        mask = 1 << bit

        def evaluate(netlist, order, values):
            for cell in order:
                master, pins = netlist.cells[cell]
                info = self.library[master]
                v = {p: MASK if values[pins[p]] & mask else 0 for p in info["inputs"] if p in pins}
                for pin, function in info["outputs"].items():
                    if pin in pins and function is not None:
                        if (master, pin) not in self.compiled:
                            self.compiled[(master, pin)] = compile_function(function)
                        result = eval(self.compiled[(master, pin)], {"MASK": MASK}, {"v": v}) & mask
                        values[pins[pin]] = values[pins[pin]] & ~mask | result

        for simulation, values in ((self.sim, self.values), (self.a1_sim, self.a1_values)):
            for net, label in simulation.variables.items():
                if label in pattern:
                    values[net] = values[net] & ~mask | (mask if pattern[label] else 0)
        evaluate(self.a1_sim.netlist, self.a1_sim.order, self.a1_values)
        evaluate(self.netlist, self.sim.order, self.values)
        for index, (_, loads, term, (cells, _)) in enumerate(self.commits):
            name = f"rectified:{index}"
            self.values[name] = self.values[name] & ~mask | self.value(term) & mask
            evaluate(self.netlist, cells, self.values)
        self.set_targets()


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
def main():
    args = parse_arguments()
    os.makedirs(args.out, exist_ok=True)

    # A proof that fails gives the patterns that the simulation missed, and
    # the patch is derived again with them among its patterns.
    notes = []
    for attempt in range(1, args.attempts + 1):
        try:
            derive(args)
            return
        except Counterexamples as found:
            Simulation.patterns += found.patterns
            notes += [f"attempt {attempt}:"] + [f"  {line}" for line in REPORT if line.startswith(
                ("changed points", "proof", "  differs", "ABC mapping", "rectification"))]
            notes.append(f"  {len(found.patterns)} counterexamples taken into the patterns")
            REPORT[:] = notes[:]
    raise PatchError(f"the proof still differs after {args.attempts} attempts")


def derive(args):
    library = read_liberty(args.liberty)
    macro_library = read_liberty(args.macro_liberty) if args.macro_liberty else {}
    spares = dict(item.split("=") for item in args.spares.split(","))
    report = REPORT

    # A0 as built, A1 as synthesized
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    a0 = netlist_from_block(block)
    a1 = netlist_from_verilog(args.netlist, args.top, args.liberty + args.macro_liberty, args.out, "a1")
    a0_synth = netlist_from_verilog(args.a0_netlist, args.top, args.liberty + args.macro_liberty, args.out, "a0")
    for netlist in (a0, a1):
        for pattern in args.ignore_ports:
            for name in [n for n in netlist.ports if fnmatch.fnmatchcase(n, pattern)]:
                del netlist.ports[name]
    hold = {item.split("=")[0]: int(item.split("=")[1]) for item in args.hold}
    a0_sim = Simulation(a0, library, args.seed, hold=hold)
    a1_sim = Simulation(a1, library, args.seed, hold=hold)

    # Registers that synthesis left unnamed take other numbers in each run.
    # An A1 register without an A0 namesake takes the name of the one A0
    # register without an A1 namesake whose data input equals its own, and
    # the netlist is simulated again, until no pair is left to find.
    def is_flop(netlist, cell):
        return cell in netlist.cells and library.get(netlist.cells[cell][0], {}).get("kind") == "flop"

    def rename(old_name, new_name):
        # An unnamed gate of A1 may hold the A0 register's number
        if new_name in a1.cells:
            a1.cells[f"a1.{new_name}"] = a1.cells.pop(new_name)
        a1.cells[new_name] = a1.cells.pop(old_name)

    renamed = []
    while True:
        a1_only = [c for c in a1.cells if is_flop(a1, c) and not is_flop(a0, c)]
        a0_only = [c for c in a0.cells if is_flop(a0, c) and not is_flop(a1, c) and not SPARE_NAME.match(c)]
        if not a1_only or not a0_only:
            break
        by_data = {}
        for cell in a0_only:
            by_data.setdefault(a0_sim.values.get(a0.cells[cell][1].get("D")), []).append(cell)
        pairs = {}
        for cell in a1_only:
            found = by_data.get(a1_sim.values.get(a1.cells[cell][1].get("D")), [])
            if len(found) == 1 and found[0] not in pairs.values():
                pairs[cell] = found[0]
        if not pairs:
            break
        for old_name, new_name in pairs.items():
            rename(old_name, new_name)
            renamed.append(f"{old_name} as {new_name}")
        a1_sim = Simulation(a1, library, args.seed, hold=hold)
    # Unnamed registers that feed each other's data inputs match no data
    # input until they are paired. Up to five are tried in every order, and
    # the order under which the fewest named register inputs differ is taken.
    a1_only = [c for c in a1.cells if is_flop(a1, c) and not is_flop(a0, c)]
    a0_only = sorted(c for c in a0.cells if is_flop(a0, c) and not is_flop(a1, c) and not SPARE_NAME.match(c))
    if a0_only and len(a0_only) <= 5 and len(a1_only) >= len(a0_only):
        common = [(key, net) for key, net in a1_sim.sinks.items() if key in a0_sim.sinks and is_flop(a0, key[0])]
        best = None
        for chosen in itertools.permutations(a1_only, len(a0_only)):
            for a1_cell, a0_cell in zip(chosen, a0_only):
                master, pins = a1.cells[a1_cell]
                for pin in library[master]["outputs"]:
                    if pin in pins:
                        a1_sim.set_variable(pins[pin], f"{a0_cell}/{pin}")
            a1_sim.run()
            score = sum(a1_sim.values.get(net) != a0_sim.values.get(a0_sim.sinks[key]) for key, net in common)
            if best is None or score < best[0]:
                best = (score, chosen)
        for a1_cell, a0_cell in zip(best[1], a0_only):
            rename(a1_cell, a0_cell)
            renamed.append(f"{a1_cell} as {a0_cell}")
        a1_sim = Simulation(a1, library, args.seed, hold=hold)
    if renamed:
        report.append(f"unnamed registers matched: {', '.join(renamed)}")
    report.append(f"A0 {len(a0.cells)} cells, {len(a0_sim.variables)} variables; "
                  f"A1 {len(a1.cells)} cells, {len(a1_sim.variables)} variables")

    # ----------------------------------------------------------------------------
    # Changed points
    # ----------------------------------------------------------------------------
    # Each is (kind, name, A1 net): a register that only A1 has (flop), a
    # kept net whose driver A1 changes (net), a pin that A0 ties and A1
    # drives (pin), and last any register input, macro pin or port whose
    # value still differs once those are mended (sink).
    changed = []
    new_registers = []
    for cell, (master, pins) in sorted(a1.cells.items()):
        kind = library.get(master, {}).get("kind")
        if kind == "flop" and is_flop(a0, cell) or kind != "flop" and cell in a0.cells:
            continue
        if kind == "flop":
            new_registers.append(cell)
            changed.append(("flop", cell, pins["D"]))
        elif kind not in ("comb", "tie", "gate"):
            raise PatchError(f"A1 cell {cell} ({master}) is not in A0 and is no register")
    removed = [c for c in a0.cells if is_flop(a0, c) and not SPARE_NAME.match(c) and not is_flop(a1, c)]
    if removed:
        raise PatchError(f"{len(removed)} A0 registers are absent in A1, such as {removed[:3]}")

    # A kept net is found in A0's database by the value that it has in A0's
    # synthesized netlist, since the final netlist may have lost its name or
    # its loads (the partition's tag_corrected and status_write are named
    # there but drive nothing). Where A1 gives it another value, the loads of
    # each A0 net with that value, other than a repair buffer's copy, move to
    # the patch. Constant kept nets are left to the tied pins below.
    a0_synth_sim = Simulation(a0_synth, library, args.seed, hold=hold)
    a0_by_value = {}
    for net, value in a0_sim.values.items():
        if not net.startswith("const"):
            a0_by_value.setdefault(value, []).append(net)
    for name, bit in sorted(a1.kept.items()):
        if name not in a0_synth.kept:
            report.append(f"  kept net {name} is not in A0's netlist")
            continue
        a0_value = a0_synth_sim.values.get(a0_synth.kept[name])
        a1_value = a1_sim.values.get(bit)
        if a0_value == a1_value or a0_value in (0, MASK, None):
            continue
        roots = [n for n in a0_by_value.get(a0_value, [])
                 if n not in a0_sim.drivers or not BUFFER.match(a0.cells[a0_sim.drivers[n][0]][0])]
        if not roots:
            raise PatchError(f"kept net {name} has no net of its A0 value in the A0 database")
        for root in roots:
            changed.append(("net", root, bit))

    tie_nets_a0 = set()
    for cell, (master, pins) in a0.cells.items():
        if library.get(master, {}).get("kind") == "tie" and not SPARE_NAME.match(cell) and not SPARE_TIE.match(cell):
            tie_nets_a0.update(net for pin, net in pins.items() if pin in library[master]["outputs"])
    for cell, (master, pins) in sorted(a0.cells.items()):
        if master not in library or library[master]["kind"] != "comb" or cell not in a1.cells:
            continue
        tied = [p for p in library[master]["inputs"] if pins.get(p) in tie_nets_a0]
        twin_master, twin_pins = a1.cells[cell]
        if not tied or twin_master != master:
            continue
        others = [p for p in library[master]["inputs"] if p not in tied]
        if any(a0_sim.values.get(pins.get(p)) != a1_sim.values.get(twin_pins.get(p)) for p in others):
            continue
        for pin in tied:
            if a1_sim.values.get(twin_pins.get(pin)) != a0_sim.values.get(pins[pin]):
                changed.append(("pin", f"{cell}/{pin}", twin_pins[pin]))

    # The A0 netlist with those points driven by A1's values, to find what
    # still differs
    def edited(netlist, edits):
        result = Netlist()
        result.ports = dict(netlist.ports)
        result.macro_outputs = netlist.macro_outputs
        result.cells = {name: (master, dict(pins)) for name, (master, pins) in netlist.cells.items()}
        for kind, name, pin, net in edits:
            if kind == "connect":
                result.cells[normal(name)][1][pin] = net
            else:
                result.ports[normal(name)] = (result.ports[normal(name)][0], net)
        return result

    def point_loads(kind, name):
        """A0 pins that a changed point drives, as (kind, instance or port, pin)."""
        if kind == "pin":
            cell, pin = name.rsplit("/", 1)
            return [("connect", instances[cell].getName(), pin)]
        if kind == "net":
            net = block.findNet(name)
            loads = [("connect", t.getInst().getName(), t.getMTerm().getName())
                     for t in net.getITerms() if t.isInputSignal()]
            loads += [("bterm", b.getName(), "") for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
            return loads
        if kind == "sink":
            return [reconnect_point(*name.rsplit("/", 1))]
        return []

    instances = {normal(inst.getName()): inst for inst in block.getInsts()}
    virtual = []
    for index, (kind, name, net) in enumerate(changed):
        for load_kind, inst, pin in point_loads(kind, name):
            virtual.append((load_kind, inst, pin, f"fixed:{index}"))
    fixed = {f"fixed:{index}": a1_sim.values[net] for index, (_, _, net) in enumerate(changed)}
    mended = Simulation(edited(a0, virtual), library, args.seed, fixed=fixed, hold=hold)
    for (cell, pin), net in sorted(a1_sim.sinks.items(), key=lambda item: str(item[0])):
        if cell in new_registers:
            continue
        a0_net = mended.sinks.get((cell, pin))
        if a0_net is None:
            raise PatchError(f"A1 sink {cell}/{pin} has no A0 counterpart")
        if differs(a1_sim, mended, cell, pin, net, a0_net):
            changed.append(("sink", f"{cell}/{pin}", net))
    report.append(f"changed points: {len(changed)}")
    for kind, name, _ in changed:
        report.append(f"  {kind:5} {name}")
    if not changed:
        raise PatchError("A1 equals A0: nothing to map")

    # Changed register inputs and ports are mended, where possible, by new
    # functions on A0's own nets ahead of them, so that logic that A0 already
    # has is not built again from spares.
    substitutions = []
    moved = set()
    changed_at_first = list(changed)
    extra_logic = []
    wrong = [tuple(name.rsplit("/", 1)) for kind, name, _ in changed if kind == "sink"]
    if wrong:
        rectifier = Rectifier(mended, a1_sim, a1, library, wrong, args.depth, args.out, args.conflicts)
        substitutions, left = rectifier.run()
        moved = rectifier.moved
        extra_logic = list(rectifier.a1_cells)
        changed = [point for point in changed if point[0] != "sink" or tuple(point[1].rsplit("/", 1)) in left]
        report.append(f"rectification: {len(wrong) - len(left)} of {len(wrong)} points mended at "
                      f"{len(substitutions)} A0 nets, {len(rectifier.candidates)} candidates, "
                      f"{rectifier.proofs} proofs, {rectifier.refuted} refuted, {rectifier.reselected} chosen again, "
                      f"{rectifier.replaced} derived again")
        for net, loads, term in substitutions:
            report.append(f"  {net} ({len(loads)} loads) <= {literal_text(term, describe(a1))}")
        for cell, pin in sorted(left):
            report.append(f"  left to its cone: {cell}/{pin}")

    # Cones, cut where an A1 net equals an A0 net or its complement
    a1_drivers = a1.drivers(library)
    new_outputs = {}
    for register in new_registers:
        master, pins = a1.cells[register]
        for pin in library[master]["outputs"]:
            if pin in pins:
                new_outputs[pins[pin]] = (register, pin)
    leaves = {}
    cone = []
    seen = set()

    def pick(nets):
        # A port's buffered net ahead of the port's own, since every port
        # meets a buffer first, and an original net ahead of one that repair
        # buffered. Nets after a substitution take new values.
        nets = [n for n in nets if n not in moved]
        if not nets:
            return None
        return sorted(nets, key=lambda n: (bool(block.findNet(n).getBTerms()),
                                           n.startswith(("net", "split", "rebuffer", "place", "clknet")), n))[0]

    def visit(net):
        if net in seen:
            return
        seen.add(net)
        if net in ("const0", "const1"):
            leaves[net] = ("const", net)
            return
        if net in new_outputs:
            leaves[net] = ("new", new_outputs[net])
            return
        value = a1_sim.values[net]
        if value not in (0, MASK):
            if value in a0_by_value and pick(a0_by_value[value]):
                leaves[net] = ("net", pick(a0_by_value[value]))
                return
            if (~value & MASK) in a0_by_value and pick(a0_by_value[~value & MASK]):
                leaves[net] = ("inverted", pick(a0_by_value[~value & MASK]))
                return
        if net not in a1_drivers:
            raise PatchError(f"A1 net {a1.net_names.get(net, net)} has no driver and no A0 equal")
        cell, _ = a1_drivers[net]
        master, pins = a1.cells[cell]
        if library[master]["kind"] != "comb":
            raise PatchError(f"cone reaches {cell} ({master}), which A0 lacks")
        cone.append(cell)
        for pin in library[master]["inputs"]:
            if pin in pins:
                visit(pins[pin])

    for _, _, net in changed:
        visit(net)
    for _, _, term in substitutions:
        for kind, net in Rectifier.terms(term):
            if kind == "a1":
                visit(net)
            else:
                leaves[("a0", net)] = ("net", net)
    report.append(f"A1 cone: {len(cone)} cells, {len(leaves)} leaves")

    # The cone mapped onto the spare masters by ABC
    names = {}

    def wire(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    def term_wire(term):
        return wire(term[1] if term[0] == "a1" else term)

    # An inverted leaf enters as its A0 net, so that ABC can fold the inverter
    def port_key(net):
        kind, ref = leaves[net]
        return ("a0", ref) if kind == "inverted" else net

    lines = ["module a1_patch ("]
    inputs = sorted({wire(port_key(net)) for net in leaves})
    outputs = [f"p{index}" for index in range(len(changed) + len(substitutions))]
    lines.append("  " + ", ".join(inputs + outputs) + ");")
    lines += [f"  input {n};" for n in inputs] + [f"  output {n};" for n in outputs]
    wires = set()
    body = []
    for index, cell in enumerate(cone):
        master, pins = a1.cells[cell]
        connections = ", ".join(f".{p}({wire(n)})" for p, n in pins.items())
        body.append(f"  {master} c{index} ({connections});")
        wires.update(wire(n) for n in pins.values())
    for net, (kind, ref) in leaves.items():
        if kind == "inverted":
            body.append(f"  assign {wire(net)} = ~{wire(port_key(net))};")
            wires.add(wire(net))
    lines += [f"  wire {n};" for n in sorted(wires - set(inputs))]
    lines += body
    for index, (_, _, net) in enumerate(changed):
        lines.append(f"  assign p{index} = {wire(net)};")
    for index, (_, _, term) in enumerate(substitutions, len(changed)):
        lines.append(f"  assign p{index} = {literal_text(term, term_wire)};")
    lines.append("endmodule")
    with open(os.path.join(args.out, "a1_cone.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Every spare counts as one cell, whatever its area. An AND-OR spare with
    # inputs tied together also serves as AND2, OR2, AND-OR and OR-AND of three
    # inputs, which ABC sees as cells of their own.
    gate_kinds = {k: m for k, m in spares.items() if library.get(m, {}).get("kind") == "comb"}
    spare_lib = os.path.join(args.out, "a1_spares.lib")
    functions = {}
    for master in gate_kinds.values():
        output, function = next(iter(library[master]["outputs"].items()))
        functions[master] = (library[master]["inputs"], output, function, None)
    and_or = next((m for m in gate_kinds.values() if re.sub(r"[\s()]", "", functions[m][2]) == "A1*A2+B1*B2"), None)
    if and_or:
        functions["a1_and2"] = (["A", "B"], "Y", "(A*B)", {"A1": "A", "A2": "B", "B1": "A", "B2": "B"})
        functions["a1_or2"] = (["A", "B"], "Y", "(A+B)", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"})
        functions["a1_ao21"] = (["A1", "A2", "B"], "Y", "((A1*A2)+B)", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "B"})
        functions["a1_oa21"] = (["A1", "A2", "B"], "Y", "((A1+A2)*B)", {"A1": "B", "A2": "A1", "B1": "B", "B2": "A2"})
    with open(spare_lib, "w") as handle:
        handle.write("library (a1_spares) {\n")
        for name, (pins, output, function, _) in functions.items():
            handle.write(f"  cell ({name}) {{\n    area : 1;\n")
            for pin in pins:
                handle.write(f"    pin ({pin}) {{ direction : input; }}\n")
            handle.write(f"    pin ({output}) {{ direction : output; function : \"{function}\"; }}\n  }}\n")
        handle.write("}\n")
    mapped = os.path.join(args.out, "a1_mapped.json")
    script = os.path.join(args.out, "a1_map.ys")
    with open(script, "w") as handle:
        for lib in args.liberty:
            handle.write(f"read_liberty -ignore_miss_func {lib}\n")
        handle.write(f"read_verilog {os.path.join(args.out, 'a1_cone.v')}\nhierarchy -top a1_patch\n"
                     f"flatten\nopt\ntechmap\nopt\nabc -liberty {spare_lib}\nopt_clean -purge\n"
                     f"stat\nwrite_json {mapped}\nwrite_verilog -noattr {os.path.join(args.out, 'a1_mapped.v')}\n")
    run = subprocess.run(["yosys", "-s", script], capture_output=True, text=True)
    with open(os.path.join(args.out, "a1_map.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0:
        raise PatchError(f"the cone does not map onto the spares: {run.stderr[-1500:]}")
    with open(mapped) as handle:
        module = json.load(handle)["modules"]["a1_patch"]
    port_bit = {name: port["bits"][0] for name, port in module["ports"].items()}
    gates = []
    for name, cell in module["cells"].items():
        if cell["type"] not in functions:
            raise PatchError(f"ABC left {cell['type']}, which is no spare master")
        pins = {p: b[0] for p, b in cell["connections"].items()}
        tied = functions[cell["type"]][3]
        if tied:
            output = functions[cell["type"]][1]
            gates.append((and_or, {**{p: pins[q] for p, q in tied.items()}, functions[and_or][1]: pins[output]}))
        else:
            gates.append((cell["type"], pins))
    report.append(f"ABC mapping: {len(gates)} gates")

    # ----------------------------------------------------------------------------
    # Spares, nearest first
    # ----------------------------------------------------------------------------
    scale = block.getDbUnitsPerMicron()
    instances = {normal(inst.getName()): inst for inst in block.getInsts()}

    def centre(inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale)

    tie_nets = set()
    for inst in block.getInsts():
        if SPARE_TIE.match(inst.getName()):
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    tie_nets.add(iterm.getNet().getName())
    free = {}
    for inst in block.getInsts():
        match = SPARE_NAME.match(inst.getName())
        if not match or inst.getMaster().getName() not in spares.values():
            continue
        signal_inputs = [t for t in inst.getITerms() if t.isInputSignal() and t.getMTerm().getSigType() == "SIGNAL"]
        master = inst.getMaster().getName()
        if library[master]["kind"] == "flop":
            data = inst.findITerm("D")
            if data.getNet() is None or data.getNet().getName() not in tie_nets:
                continue
        else:
            if any(t.getNet() is None or t.getNet().getName() not in tie_nets for t in signal_inputs):
                continue
            output = next(t for t in inst.getITerms() if t.isOutputSignal())
            if output.getNet() is not None and len(output.getNet().getITerms()) > 1:
                continue
        free.setdefault(master, []).append(inst)

    def net_driver_point(name):
        net = block.findNet(name)
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return centre(iterm.getInst())
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            return ((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale)
        return None

    # Where each changed point is reconnected: the first of a chain of
    # single-load buffers ahead of the pin, so that hold buffers stay in the path
    def reconnect_point(cell, pin):
        if cell == "port":
            bterm = block.findBTerm(pin)
            net = bterm.getNet()
            target = ("bterm", bterm.getName(), "")
        elif cell in a0.cells:
            inst = instances[cell]
            iterm = inst.findITerm(pin)
            net = iterm.getNet()
            target = ("connect", inst.getName(), pin)
        else:
            return None
        while net is not None:
            drivers = [t for t in net.getITerms() if t.isOutputSignal()]
            loads = [t for t in net.getITerms() if t.isInputSignal()] + list(net.getBTerms())
            if len(drivers) != 1 or len(loads) != 1:
                break
            driver = drivers[0].getInst()
            if not BUFFER.match(driver.getMaster().getName()) or driver.getName().startswith("spare_"):
                break
            data = next(t for t in driver.getITerms() if t.isInputSignal() and t.getMTerm().getSigType() == "SIGNAL")
            target = ("connect", driver.getName(), data.getMTerm().getName())
            net = data.getNet()
        return target

    def point_of(target):
        kind, name, pin = target
        if kind == "bterm":
            box = block.findBTerm(name).getBBox()
            return ((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale)
        return centre(block.findInst(name))

    def take(master, point):
        if not free.get(master):
            raise PatchError(f"no free spare {master} is left")
        best = min(free[master], key=lambda i: math.dist(centre(i), point))
        free[master].remove(best)
        return best

    # The patch's fixed points: its leaves' drivers and its reconnections
    targets = [point_loads(kind, name) for kind, name, _ in changed]
    for _, loads, _ in substitutions:
        targets.append([("bterm", block.findBTerm(pin).getName(), "") if cell == "port" else
                        ("connect", instances[cell].getName(), pin) for cell, pin in loads])
    fixed = [point_of(t) for loads in targets for t in loads]
    fixed += [p for p in (net_driver_point(ref) for kind, ref in leaves.values() if kind in ("net", "inverted"))
              if p is not None]
    if not fixed:
        raise PatchError("the patch has no fixed point to place it by")
    anchor = (sum(x for x, _ in fixed) / len(fixed), sum(y for _, y in fixed) / len(fixed))

    flop_master = next(m for m in spares.values() if library.get(m, {}).get("kind") == "flop")
    register_spare = {}
    for register in new_registers:
        clock_net = a1.cells[register][1].get("CLK")
        clock_name = a1.net_names.get(clock_net, "")
        if clock_name not in a1.ports:
            raise PatchError(f"new register {register} is clocked by {clock_name}, not by a clock port")
        candidates = [i for i in free.get(flop_master, []) if clock_root(i.findITerm("CLK").getNet()) == clock_name]
        if not candidates:
            raise PatchError(f"no free spare flop on {clock_name}")
        best = min(candidates, key=lambda i: math.dist(centre(i), anchor))
        free[flop_master].remove(best)
        register_spare[register] = best
    gate_spares = [take(master, anchor) for master, _ in gates]

    # ----------------------------------------------------------------------------
    # Connections
    # ----------------------------------------------------------------------------
    # Nets of the patch by Yosys bit: a leaf's A0 net, a new register's
    # output, or a new net a1_patch_N
    bit_net = {}
    for net, (kind, ref) in leaves.items():
        bit = port_bit[wire(port_key(net))]
        if kind in ("net", "inverted", "const"):
            bit_net[bit] = ref
        elif kind == "new":
            register, pin = ref
            bit_net[bit] = register_spare[register].findITerm("QN").getNet().getName()
    edits = []
    for (master, pins), inst in zip(gates, gate_spares):
        for pin, bit in pins.items():
            if isinstance(bit, tuple):
                net = bit[1]
            elif bit in ("0", "1"):
                net = "const" + bit
            elif bit in bit_net:
                net = bit_net[bit]
            else:
                net = f"a1_patch_{bit}"
                bit_net[bit] = net
            edits.append(("connect", inst.getName(), pin, net))
    points = changed + [("loads", net, None) for net, _, _ in substitutions]
    for index, ((kind, name, _), loads) in enumerate(zip(points, targets)):
        bit = port_bit[f"p{index}"]
        net = bit_net.get(bit, "const" + bit if bit in ("0", "1") else f"a1_patch_{bit}")
        bit_net.setdefault(bit, net)
        if kind == "flop":
            edits.append(("connect", register_spare[name].getName(), "D", net))
        for load_kind, inst, pin in loads:
            edits.append((load_kind, inst, pin, net))
    gate_total = len(gates) + len(new_registers)

    # ----------------------------------------------------------------------------
    # Check by simulation of the patched A0
    # ----------------------------------------------------------------------------
    const_tie = next(iter(sorted(tie_nets)))
    patched = edited(a0, [(k, i, p, const_tie if n == "const0" else n) for k, i, p, n in edits])
    renames = {}
    for register, inst in register_spare.items():
        renames[inst.findITerm("QN").getNet().getName()] = f"{register}/QN"
    check = Simulation(patched, library, args.seed + 1, variables=renames, hold=hold)
    a1_check = Simulation(a1, library, args.seed + 1, hold=hold)
    mismatches = []
    for (cell, pin), net in a1_check.sinks.items():
        if cell in register_spare:
            other = check.sinks.get((normal(register_spare[cell].getName()), pin))
        else:
            other = check.sinks.get((cell, pin))
        spare_name = normal(register_spare[cell].getName()) if cell in register_spare else None
        if other is None or differs(a1_check, check, cell, pin, net, other, spare_name):
            mismatches.append(f"{cell}/{pin}")
    report.append(f"check: patched A0 against A1 at {len(a1_check.sinks)} registers, macro pins and ports, "
                  f"{len(mismatches)} differ")

    # A point that the first patterns missed differs here. The proof below
    # then returns its counterexample for the next derivation.
    for mismatch in mismatches[:10]:
        report.append(f"  differs {mismatch}")

    # Proof of the same, with registers and macros cut, at every point that
    # the edits reach and every point that A1's new logic reaches. The new
    # logic is the cone of the changed points down to nets that A0 has, so
    # a point that the simulation missed is found here. The other points are
    # A0's logic on both sides, and sign-off's equivalence check covers them.
    edit_nets = {net for _, _, _, net in edits}
    a1_logic = {net for _, _, net in changed_at_first} | set(extra_logic)
    for cell in cone:
        master, pins = a1.cells[cell]
        a1_logic.update(net for pin, net in pins.items() if pin in library[master]["outputs"])
    scope = fanout_sinks(check, edit_nets) | fanout_sinks(a1_check, a1_logic)
    pairs = []
    for (cell, pin), net in sorted(a1_check.sinks.items(), key=lambda item: str(item[0])):
        a0_cell = normal(register_spare[cell].getName()) if cell in register_spare else cell
        if (cell, pin) in scope or (a0_cell, pin) in scope:
            pairs.append((cell, a0_cell, pin, net, check.sinks[(a0_cell, pin)]))
    differ, patterns, nodes = prove(check, a1_check, pairs, args.out, args.conflicts)
    report.append(f"proof: patched A0 against A1 at {len(pairs)} points, {len(pairs) - len(differ)} proved, "
                  f"{len(differ)} differ ({nodes} AIG nodes, &cec -C {args.conflicts})")
    if differ:
        for a1_cell, _, pin, _, _ in differ:
            report.append(f"  differs {a1_cell}/{pin}")
        raise Counterexamples(patterns)
    if mismatches:
        raise PatchError(f"the patched A0 differs from A1 outside the proof's scope, at {', '.join(mismatches[:10])}")
    over_limit = gate_total > args.max_gates
    if over_limit and not args.build_over_limit:
        raise PatchError(f"the patch takes {gate_total} spare cells, over {args.max_gates}")

    # ----------------------------------------------------------------------------
    # Outputs
    # ----------------------------------------------------------------------------
    with open(os.path.join(args.out, "a1_edits.tcl"), "w") as handle:
        handle.write("# a1_edits.tcl  written by flow/scripts/a1_patch.py\n")
        handle.write(f"set a1_tie_net {{{const_tie}}}\nset a1_edits {{\n")
        for kind, name, pin, net in edits:
            net = const_tie if net == "const0" else net
            handle.write(f"  {{{kind} {{{name}}} {{{pin or ''}}} {{{net}}}}}\n")
        handle.write("}\n")
    report.append("spares used:")
    for register, inst in register_spare.items():
        report.append(f"  {inst.getName():24} {inst.getMaster().getName():22} for {register} "
                      f"at {centre(inst)[0]:.1f} {centre(inst)[1]:.1f}")
    for (master, _), inst in zip(gates, gate_spares):
        report.append(f"  {inst.getName():24} {master:22} at {centre(inst)[0]:.1f} {centre(inst)[1]:.1f}")
    report.append(f"anchor {anchor[0]:.1f} {anchor[1]:.1f} um, farthest spare "
                  f"{max(math.dist(centre(i), anchor) for i in gate_spares + list(register_spare.values())):.1f} um")
    report.append(f"patch: {gate_total} spare cells, {gate_total - len(new_registers)} gates and "
                  f"{len(new_registers)} flops")
    if over_limit:
        report.append(f"limit: FAIL the patch takes {gate_total} spare cells, over {args.max_gates}; "
                      "written for the later stages only")
    else:
        report.append(f"limit: PASS {gate_total} spare cells, at most {args.max_gates}")
    with open(os.path.join(args.out, "a1_patch.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


def clock_root(net):
    """The port at the root of a clock net, through buffers and inverters."""
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if not re.match(r"(BUF|INV|CKINV|HB)", inst.getMaster().getName()):
            return None
        data = [t for t in inst.getITerms() if t.isInputSignal() and t.getMTerm().getSigType() == "SIGNAL"]
        net = data[0].getNet()
    return None


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print("\n".join(REPORT))
        print(f"a1_patch: FAIL {error}")
        sys.exit(1)
