#!/usr/bin/env python3
# Fan-in cones of the changed registers

import argparse
import itertools
import os
import random
import re
import subprocess
import sys
import tempfile

# Simulation words: 64 blocks of 256 patterns. In each block every input is 1 with a
# probability of 1/16, 1/2 or 15/16, so that decodes of wide fields see both values.
BLOCKS = 64
BLOCK_BITS = 256
WIDTH = BLOCKS * BLOCK_BITS
MASK = (1 << WIDTH) - 1

# A net whose patterns hold fewer ones or zeros than this is never matched to a net of the
# start database: rare values can't tell such nets apart, so their gates are copied
MIN_EVENTS = 64

# Candidates kept for each matched net, for the placement stage to choose from
MAX_CANDIDATES = 8


ASSIGN = "assign"


def pin_base(pin):
    return pin.split("[")[0]


# Read cell pins, directions and output functions from Liberty
def read_library(paths):
    library = {ASSIGN: {"direction": {"A": "input", "X": "output"}, "function": {"X": "A"}, "state": False}}
    for path in paths:
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    library[cell] = {"direction": {}, "function": {}, "state": False}
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                    library[cell]["state"] = True
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin:
                    library[cell]["direction"][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    library[cell]["function"][pin] = match.group(1)
    return library


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


# Read one flat gate-level module, as Yosys or OpenROAD writes it
def read_netlist(path, library):
    text = open(path).read()
    body = text[text.index("module "):]
    cells = {}
    ports = {}
    for match in re.finditer(r"([^;]*);", body, re.S):
        statement = " ".join(match.group(1).split())
        if not statement:
            continue
        head = statement.split(" ", 1)[0]
        if head in ("input", "output", "inout"):
            rest = statement[len(head):].strip()
            bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
            if bus:
                high, low, name = int(bus.group(1)), int(bus.group(2)), net_name(bus.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = head
            else:
                ports[net_name(rest)] = head
            continue
        if head in ("wire", "module", "reg", "endmodule"):
            continue
        # An assignment joins two nets, and reads as a buffer
        if head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            cells[f"assign {net_name(left)}"] = (ASSIGN, {"A": net_name(right), "X": net_name(left)})
            continue
        instance = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement)
        if not instance:
            sys.exit(f"CONES ERROR: cannot read a statement of {path}: {statement[:120]}")
        cell = instance.group(1)
        name = net_name(instance.group(2))
        if cell not in library:
            sys.exit(f"CONES ERROR: cell {cell} of {name} has no Liberty view")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", instance.group(3)):
            net = net.strip()
            if net.startswith("{"):
                bits = [net_name(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = net_name(net)
        cells[name] = (cell, pins)
    return cells, ports


class Netlist:
    def __init__(self, path, library):
        print(f"Reading {path}")
        self.library = library
        self.cells, self.ports = read_netlist(path, library)
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.output(cell, pin):
                    if net in self.driver:
                        sys.exit(f"CONES ERROR: net {net} of {path} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}
        self.tainted = set()

    def output(self, cell, pin):
        return self.library[cell]["direction"].get(pin_base(pin)) == "output"

    # A register, latch, clock gate or macro: its outputs are free inputs of the cones
    def boundary(self, name):
        cell, pins = self.cells[name]
        view = self.library[cell]
        if view["state"] or cell.startswith("RM_"):
            return True
        return any(self.output(cell, pin) and pin_base(pin) not in view["function"] for pin in pins)

    def registers(self):
        return [name for name in self.cells if self.boundary(name)]

    # Simulate every net, with the boundary values that the caller assigns by name
    def simulate(self, free_value, added=()):
        order = []
        state = {}
        for start in list(self.driver) + [port for port, direction in self.ports.items() if direction == "input"]:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net) == 2:
                    continue
                if state.get(net) == 1:
                    sys.exit(f"CONES ERROR: combinational loop through {net}")
                state[net] = 1
                stack.append((net, True))
                if net not in self.driver:
                    continue
                name, pin = self.driver[net]
                if self.boundary(name):
                    continue
                cell, pins = self.cells[name]
                for input_pin, input_net in pins.items():
                    if not self.output(cell, input_pin) and state.get(input_net) != 2:
                        stack.append((input_net, False))
        for net in order:
            if net not in self.driver:
                if self.ports.get(net) != "input":
                    sys.exit(f"CONES ERROR: net {net} has no driver")
                self.values[net] = free_value("port", net)
                continue
            name, pin = self.driver[net]
            cell, pins = self.cells[name]
            if self.boundary(name):
                self.values[net] = free_value(name, pin)
                if name in added:
                    self.tainted.add(net)
                continue
            function = self.library[cell]["function"][pin]
            if function in ("0", "1"):
                self.values[net] = MASK if function == "1" else 0
                continue
            expression = re.sub(r"[A-Za-z_]\w*", lambda m: f"v[{m.group(0)!r}]", function)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            inputs = {p: self.values[n] for p, n in pins.items() if not self.output(cell, p)}
            if any(n in self.tainted for p, n in pins.items() if not self.output(cell, p)):
                self.tainted.add(net)
            self.values[net] = eval(expression, {}, {"v": inputs}) & MASK


# Free values shared by both netlists: the same name gives the same patterns
def free_values(seed):
    cache = {}
    generator = random.Random(seed)

    def value(name, pin):
        key = (name, pin)
        if key not in cache:
            word = 0
            for block in range(BLOCKS):
                bias = generator.choice((0, 1, 2))
                bits = generator.getrandbits(BLOCK_BITS)
                for _ in range(3):
                    other = generator.getrandbits(BLOCK_BITS)
                    bits = bits & other if bias == 0 else bits | other if bias == 2 else bits
                word |= bits << (block * BLOCK_BITS)
            cache[key] = word
        return cache[key]
    return value


# Prove a match by SAT: each pair of cones down to the shared registers and ports, with
# their outputs required to differ, must be unsatisfiable (z3 on DIMACS)
class Prover:
    def __init__(self, start, patched, work):
        self.netlists = {"start": start, "patched": patched}
        self.tables = {}
        self.work = work
        self.checks = 0
        self.failures = 0

    def table(self, netlist, cell, pin):
        key = (cell, pin)
        if key not in self.tables:
            function = netlist.library[cell]["function"][pin]
            inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
            expression = re.sub(r"[A-Za-z_]\w*", lambda m: f"v[{m.group(0)!r}]", function)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            rows = []
            for bits in itertools.product((0, 1), repeat=len(inputs)):
                values = dict(zip(inputs, bits))
                rows.append((bits, eval(expression, {}, {"v": values}) & 1))
            self.tables[key] = (inputs, rows)
        return self.tables[key]

    def encode(self, side, net, variables, clauses, limit=20000):
        netlist = self.netlists[side]
        stack = [net]
        gates = 0
        while stack:
            current = stack.pop()
            key = (side, current)
            if key in variables:
                continue
            if current not in netlist.driver:
                variables[key] = variables.setdefault(("free", "port", current), len(variables) + 1)
                continue
            name, pin = netlist.driver[current]
            cell, pins = netlist.cells[name]
            if netlist.boundary(name):
                variables[key] = variables.setdefault(("free", name, pin), len(variables) + 1)
                continue
            inputs, rows = self.table(netlist, cell, pin)
            missing = [pins[i] for i in inputs if (side, pins[i]) not in variables]
            if missing:
                stack.append(current)
                stack.extend(missing)
                continue
            gates += 1
            if gates > limit:
                return None
            output = len(variables) + 1
            variables[key] = output
            input_variables = [variables[(side, pins[i])] for i in inputs]
            for bits, value in rows:
                clause = [-v if b else v for v, b in zip(input_variables, bits)]
                clause.append(output if value else -output)
                clauses.append(clause)
        return variables[(side, net)]

    def equal(self, patched_net, start_net):
        variables = {}
        clauses = []
        left = self.encode("patched", patched_net, variables, clauses)
        right = self.encode("start", start_net, variables, clauses)
        if left is None or right is None:
            return False
        clauses.append([left, right])
        clauses.append([-left, -right])
        path = os.path.join(self.work, "miter.cnf")
        with open(path, "w") as out:
            out.write(f"p cnf {len(variables)} {len(clauses)}\n")
            for clause in clauses:
                out.write(" ".join(map(str, clause)) + " 0\n")
        result = subprocess.run(["z3", "-dimacs", path], capture_output=True, text=True, timeout=600)
        self.checks += 1
        if "s UNSATISFIABLE" in result.stdout:
            return True
        if "s SATISFIABLE" in result.stdout:
            self.failures += 1
            return False
        sys.exit(f"CONES ERROR: z3 gave no verdict on {patched_net} against {start_net}: {result.stdout[:200]} {result.stderr[:200]}")


def rich(value):
    ones = bin(value).count("1")
    return MIN_EVENTS <= ones <= WIDTH - MIN_EVENTS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--patched", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True, help="Tcl edits for eco/partition.tcl")
    parser.add_argument("--prefix", default="eco_mute_")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    library = read_library(arguments.liberty)
    start = Netlist(arguments.start, library)
    patched = Netlist(arguments.patched, library)
    start_ports = {port: direction for port, direction in start.ports.items()}
    if start_ports != patched.ports:
        sys.exit("CONES ERROR: the patched netlist has other ports than the start")

    # Simulate both with the same free values
    # A register keeps its name through scan insertion, so its outputs get the same
    # patterns in both netlists. A scan flop's functional input is D.
    # Random patterns rarely meet a wide decode, so a net that the new registers reach is
    # never matched, and a register that they reach counts as changed. A change that
    # reaches no new register and shows only under such a decode would be missed here:
    # the equivalence check of sign-off compares the result with the patched netlist.
    print("Simulating both netlists")
    value = free_values(arguments.seed)
    added = {name for name in patched.registers() if name not in start.cells}
    start.simulate(lambda name, pin: value("port", pin) if name == "port" else value(name, pin))
    patched.simulate(lambda name, pin: value("port", pin) if name == "port" else value(name, pin), added)

    # Index the start's nets by their patterns
    by_value = {}
    for net, pattern in start.values.items():
        if rich(pattern):
            by_value.setdefault(pattern, []).append(net)

    # Find the changed registers: new ones, and those whose inputs differ
    changed = []
    added = []
    for name in sorted(patched.registers()):
        cell, pins = patched.cells[name]
        if name not in start.cells:
            changed.append(name)
            added.append(name)
            continue
        start_pins = start.cells[name][1]
        for pin, net in pins.items():
            if patched.output(cell, pin) or pin in ("CLK",):
                continue
            if pin not in start_pins:
                sys.exit(f"CONES ERROR: register {name} has pin {pin} in the patched netlist only")
            if patched.values[net] != start.values[start_pins[pin]] or net in patched.tainted:
                changed.append(name)
                break
    missing = sorted(name for name in start.registers()
                     if name not in patched.cells and start.cells[name][0].startswith(("sg13g2_sdf", "sg13g2_df", "RM_")))
    if missing:
        sys.exit(f"CONES ERROR: the patch removes registers: {' '.join(missing[:10])}")
    print(f"Changed registers: {len(changed)}")
    for name in changed:
        print(f"  {name}{' (new)' if name in added else ''}")

    # Walk each changed register's inputs back to nets that the start already has
    new_cells = {}
    owner = {}
    reference = {}
    new_nets = {}
    alias = {}

    work = tempfile.mkdtemp(prefix="cones_")
    prover = Prover(start, patched, work)

    def new_net(net):
        new_nets[net] = f"{arguments.prefix}net_{len(new_nets)}"
        return "new " + new_nets[net]

    for register in added + [name for name in changed if name not in added]:
        cell, pins = patched.cells[register]
        stack = [net for pin, net in sorted(pins.items()) if not patched.output(cell, pin)]
        while stack:
            net = stack.pop()
            if net in reference or net in alias:
                continue
            pattern = patched.values[net]
            if pattern in by_value and net not in patched.tainted:
                names = [name for name in by_value[pattern][:MAX_CANDIDATES] if prover.equal(net, name)]
                if names:
                    reference[net] = "start {" + " ".join("{" + name + "}" for name in names) + "}"
                    continue
            if net not in patched.driver:
                sys.exit(f"CONES ERROR: input {net} of the patched netlist has no net of equal value in the start")
            name, pin = patched.driver[net]
            if patched.boundary(name):
                if name in added:
                    reference[net] = new_net(net)
                    continue
                sys.exit(f"CONES ERROR: {name}/{pin} feeds a changed register but has no net of equal value in the start")
            # Synthesis buffers are left out, as the floorplan removed release 1.0's
            gate_cell, gate_pins = patched.cells[name]
            if gate_cell.startswith("sg13g2_buf_"):
                alias[net] = gate_pins["A"]
                stack.append(gate_pins["A"])
                continue
            reference[net] = new_net(net)
            new_cells[name] = f"{arguments.prefix}{len(new_cells)}"
            owner[name] = register
            gate_cell, gate_pins = patched.cells[name]
            for input_pin, input_net in sorted(gate_pins.items()):
                if not patched.output(gate_cell, input_pin):
                    stack.append(input_net)
    for register in added:
        cell, pins = patched.cells[register]
        for pin, net in pins.items():
            if patched.output(cell, pin) and net not in reference:
                reference[net] = new_net(net)

    for net in list(alias):
        target = net
        while target in alias:
            target = alias[target]
        reference[net] = reference[target]

    # Anchor each new register on the start nets that its whole cone reads
    anchors = {}
    for register in added:
        cell, pins = patched.cells[register]
        stack = [net for pin, net in pins.items() if not patched.output(cell, pin) and pin not in ("CLK", "RESET_B")]
        seen = set()
        points = []
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            target = net
            while target in alias:
                target = alias[target]
            if reference[target].startswith("start"):
                points.append(reference[target].split(" ", 1)[1])
                continue
            if target not in patched.driver:
                continue
            name, pin = patched.driver[target]
            if name not in new_cells:
                continue
            gate_cell, gate_pins = patched.cells[name]
            stack.extend(n for p, n in gate_pins.items() if not patched.output(gate_cell, p))
        anchors[register] = points

    # Write the edits
    with open(arguments.out, "w") as out:
        out.write(f"# Generated by eco/cones.py from {arguments.start} and {arguments.patched}\n")
        for net, name in sorted(new_nets.items(), key=lambda item: item[1]):
            out.write(f"eco_net {{{name}}}\n")
        for register in added:
            out.write(f"eco_register {{{register}}} {patched.cells[register][0]}\n")
            for point in anchors[register]:
                out.write(f"eco_anchor {{{register}}} {point}\n")
        for name, new_name in sorted(new_cells.items(), key=lambda item: item[1]):
            out.write(f"eco_gate {{{new_name}}} {patched.cells[name][0]} {{{owner[name]}}}\n")
        for name, new_name in sorted(new_cells.items(), key=lambda item: item[1]):
            cell, pins = patched.cells[name]
            for pin, net in sorted(pins.items()):
                out.write(f"eco_connect {{{new_name}}} {pin} {reference[net]}\n")
        for register in changed:
            cell, pins = patched.cells[register]
            for pin, net in sorted(pins.items()):
                if register in added:
                    if pin == "CLK":
                        out.write(f"eco_clock {{{register}}} {pin} {{{net}}}\n")
                    else:
                        out.write(f"eco_connect {{{register}}} {pin} {reference[net]}\n")
                elif not patched.output(cell, pin) and pin != "CLK":
                    start_net = start.cells[register][1][pin]
                    if patched.values[net] != start.values[start_net] or net in patched.tainted:
                        out.write(f"eco_rewire {{{register}}} {pin} {reference[net]}\n")
    print(f"Matches proved by SAT: {prover.checks - prover.failures} of {prover.checks} tried")
    print(f"New gates: {len(new_cells)}, new registers: {len(added)}, new nets: {len(new_nets)}")
    print(f"Edits written to {arguments.out}")


if __name__ == "__main__":
    main()
