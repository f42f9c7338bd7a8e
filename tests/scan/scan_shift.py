#!/usr/bin/env python3
# Scan shift simulation driver

import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
CELL_MODELS = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
CELL_PRIMITIVES = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
SRAM_DIR = os.path.join(KIT, "sg13g2_sram")
SRAM_CORES = {
    "1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")

# Flop and latch output delay in the simulation models
Q_DELAY_NS = 0.1

# Ports that the bench drives
CONTROL_INPUTS = ["clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "scan_mode"]

SCAN_FLOP = re.compile(r"sg13g2_sdf")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
CLOCK_GATE = re.compile(r"sg13g2_\w*lgcp")
SPARE = re.compile(r"spare_(\d+)_")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")


LOG = []


def log(message):
    print(message, flush=True)
    for output in LOG:
        output.write(message + "\n")
        output.flush()


class Chain:
    def __init__(self):
        self.length = 0
        self.inverted = False
        self.output = None
        self.clocks = []
        self.segments = []
        self.problems = []


class Module:
    def __init__(self, name, data, design):
        self.name = name
        self.design = design
        self.ports = data["ports"]
        self.cells = data["cells"]
        self.loads = defaultdict(list)
        self.driver = {}
        for port, info in self.ports.items():
            for index, bit in enumerate(info["bits"]):
                if info["direction"] == "input":
                    self.driver[bit] = (None, port, index)
                else:
                    self.loads[bit].append((None, port, index))
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (cell_name, pin, index)
                    else:
                        self.loads[bit].append((cell_name, pin, index))
        self.chain_cache = {}
        self.flop_total = None
        self.unused_spares = 0
        self.stitched_spares = 0

    def is_block(self, cell_name):
        return self.cells[cell_name]["type"] in self.design

    # An unused spare has every input on a tie cell of its own group and no output load.
    # Its flop stays off the chains; a spare flop in use is counted like any other.
    def is_unused_spare(self, cell_name):
        match = SPARE.match(cell_name)
        if not match:
            return False
        cell = self.cells[cell_name]
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if directions.get(pin) == "output":
                    if not isinstance(bit, str) and self.loads[bit]:
                        return False
                    continue
                driver = None if isinstance(bit, str) else self.driver.get(bit)
                if driver is None or driver[0] is None:
                    return False
                tie = driver[0]
                if not (tie.startswith(f"spare_{match.group(1)}_tie") and TIE.match(self.cells[tie]["type"])):
                    return False
        return True

    # A spare flop that the trees clock is stitched into a chain with D on its group's tie
    # net. It is unused while its outputs reach scan inputs alone, and it is shifted like
    # any other flop.
    def is_stitched_spare(self, cell_name):
        match = SPARE.match(cell_name)
        if not match:
            return False
        connections = self.cells[cell_name]["connections"]
        bit = connections.get("D", [None])[0]
        driver = None if isinstance(bit, str) or bit is None else self.driver.get(bit)
        if driver is None or driver[0] is None:
            return False
        tie = driver[0]
        if not (tie.startswith(f"spare_{match.group(1)}_tie") and TIE.match(self.cells[tie]["type"])):
            return False
        pending = [connections[pin][0] for pin in ("Q", "Q_N") if pin in connections]
        seen = set()
        while pending:
            bit = pending.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            for load_name, pin, _ in self.loads[bit]:
                if load_name is None:
                    if pin != "scan_out":
                        return False
                    continue
                kind = self.cells[load_name]["type"]
                if SCAN_FLOP.match(kind) and pin == "SCD":
                    continue
                if BUFFER.match(kind) and pin == "A":
                    pending.append(self.cells[load_name]["connections"]["X"][0])
                    continue
                return False
        return True

    def scan_flops(self):
        if self.flop_total is None:
            total = 0
            for cell_name, cell in self.cells.items():
                if SCAN_FLOP.match(cell["type"]) and self.is_unused_spare(cell_name):
                    self.unused_spares += 1
                elif SCAN_FLOP.match(cell["type"]):
                    total += 1
                    self.stitched_spares += self.is_stitched_spare(cell_name)
                elif cell["type"] in self.design:
                    total += self.design[cell["type"]].scan_flops()
                    self.unused_spares += self.design[cell["type"]].unused_spares
                    self.stitched_spares += self.design[cell["type"]].stitched_spares
            self.flop_total = total
        return self.flop_total

    # Find the scan inputs that a net reaches through buffers and inverters
    def scan_loads(self, bit, inverted):
        found = []
        pending = [(bit, inverted)]
        seen = set()
        while pending:
            bit, inverted = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for cell_name, pin, index in self.loads[bit]:
                if cell_name is None:
                    if pin == "scan_out":
                        found.append(("port", None, index, inverted))
                    continue
                kind = self.cells[cell_name]["type"]
                outputs = self.cells[cell_name]["connections"]
                if SCAN_FLOP.match(kind) and pin == "SCD":
                    found.append(("flop", cell_name, 0, inverted))
                elif kind in self.design and pin == "scan_in":
                    found.append(("block", cell_name, index, inverted))
                elif BUFFER.match(kind) and pin == "A":
                    pending.append((outputs["X"][0], inverted))
                elif INVERTER.match(kind) and pin == "A":
                    pending.append((outputs["Y"][0], not inverted))
        return found

    # Walk a clock pin back through buffers, inverters and clock gates to a port
    def clock_root(self, bit):
        for _ in range(200):
            source = self.driver.get(bit)
            if source is None:
                return "undriven"
            cell_name, pin, index = source
            if cell_name is None:
                return pin
            kind = self.cells[cell_name]["type"]
            connections = self.cells[cell_name]["connections"]
            if BUFFER.match(kind) or INVERTER.match(kind):
                bit = connections["A"][0]
            elif CLOCK_GATE.match(kind):
                bit = connections["CLK"][0]
            else:
                return kind
        return "loop"

    # Trace chain index from scan_in to scan_out
    def chain(self, index):
        if index in self.chain_cache:
            return self.chain_cache[index]
        chain = Chain()
        visited = set()
        bit = self.ports["scan_in"]["bits"][index]
        starts = [(bit, False)]
        while True:
            found = []
            for start_bit, start_inverted in starts:
                found += self.scan_loads(start_bit, start_inverted)
            if not found:
                chain.problems.append(f"opens after {chain.length} flops")
                break
            if len(found) > 1:
                chain.problems.append(f"forks into {len(found)} scan inputs after {chain.length} flops")
                break
            kind, cell_name, pin_index, inverted = found[0]
            chain.inverted = inverted
            if kind == "port":
                chain.output = pin_index
                break
            if cell_name in visited:
                chain.problems.append(f"reaches {cell_name} twice")
                break
            visited.add(cell_name)
            connections = self.cells[cell_name]["connections"]
            if kind == "flop":
                chain.length += 1
                chain.clocks.append(self.clock_root(connections["CLK"][0]))
                starts = [(connections["Q"][0], inverted)]
                if "Q_N" in connections:
                    starts.append((connections["Q_N"][0], not inverted))
                continue
            inner = self.design[self.cells[cell_name]["type"]].chain(pin_index)
            chain.segments.append((cell_name, inner.length))
            chain.length += inner.length
            for problem in inner.problems:
                chain.problems.append(f"{cell_name}: {problem}")
            if inner.output is None:
                break
            for clock in inner.clocks:
                chain.clocks.append(self.clock_root(connections[clock][0]) if clock in connections else clock)
            starts = [(connections["scan_out"][inner.output], inverted != inner.inverted)]
        self.chain_cache[index] = chain
        return chain


def run(command, log_path):
    with open(log_path, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode


def stop(message, path=None):
    log(f"FAIL {message}")
    if path:
        tail(path)
    log("SCAN SHIFT FAIL")
    return 1


def tail(path, lines=15):
    with open(path) as text:
        kept = [line for line in text if "sorry:" not in line]
    for line in kept[-lines:]:
        log("  " + line.rstrip())


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist, repeated for hard blocks that the top instantiates")
    parser.add_argument("--top", help="top module (default: the module that no other instantiates)")
    parser.add_argument("--work", required=True, help="folder for the generated files and logs")
    parser.add_argument("--lengths", help="expected chain lengths, comma separated, instead of the traced ones")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)
    LOG.append(open(os.path.join(options.work, "scan_shift.log"), "w"))
    started = time.time()
    failures = []

    # Check the inputs
    if not os.path.isfile(CELL_MODELS):
        return stop(f"no cell models at {CELL_MODELS} (is PDK_ROOT set?)")
    for path in options.netlist:
        if not os.path.isfile(path):
            return stop(f"netlist {path} not found")
        log(f"Netlist {path}, written {time.strftime('%Y-%m-%d %H:%M', time.localtime(os.path.getmtime(path)))}")

    # Find the SRAM types in the netlists
    sram_types = set()
    for path in options.netlist:
        with open(path) as text:
            sram_types.update(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text.read(), re.MULTILINE))
    sram_libs = [os.path.join(SRAM_DIR, "lib", f"{kind}_typ_1p20V_25C.lib") for kind in sorted(sram_types)]

    # Read the netlists for tracing
    log("Reading the netlists with Yosys")
    design_json = os.path.join(options.work, "design.json")
    script = [f"read_liberty -lib {CELL_LIBERTY}"]
    script += [f"read_liberty -lib {lib}" for lib in sram_libs]
    script += [f"read_verilog {path}" for path in options.netlist]
    script += [f"hierarchy -top {options.top}" if options.top else "hierarchy -auto-top",
               f"write_json {design_json}"]
    yosys_log = os.path.join(options.work, "yosys.log")
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(yosys_log, "w") as output:
        status = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], stdout=output,
                                stderr=subprocess.STDOUT, env=environment).returncode
    if status != 0:
        return stop("Yosys could not read the netlists", yosys_log)
    with open(design_json) as text:
        modules = json.load(text)["modules"]
    design = {}
    for name, data in modules.items():
        if data.get("attributes", {}).get("blackbox"):
            continue
        design[name] = None
    for name in design:
        design[name] = Module(name, modules[name], design)
    del modules
    tops = [name for name, module in design.items()
            if not any(cell["type"] == name for other in design.values() for cell in other.cells.values())]
    top_name = options.top or tops[0]
    if top_name not in design:
        return stop(f"no module {top_name} in the netlists")
    top = design[top_name]
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        return stop(f"{top_name} has no scan_in or scan_out port")
    log(f"Top module {top_name}, hard blocks {sorted(set(design) - {top_name}) or 'none'}")

    # Trace every chain
    chain_count = len(top.ports["scan_in"]["bits"])
    if len(top.ports["scan_out"]["bits"]) != chain_count:
        failures.append("scan_in and scan_out differ in width")
    chains = [top.chain(index) for index in range(chain_count)]
    on_chains = 0
    for index, chain in enumerate(chains):
        clocks = sorted(set(chain.clocks))
        through = ", ".join(f"{name} {length}" for name, length in chain.segments)
        log(f"Chain {index:2d} traced: {chain.length} flops on {'/'.join(clocks) or 'no clock'}"
            + (f", through {through}" if through else "")
            + (", inverted" if chain.inverted else ""))
        if chain.output is not None and chain.output != index:
            chain.problems.append(f"comes out at scan_out[{chain.output}]")
        if len(clocks) > 1:
            chain.problems.append(f"mixes clocks {', '.join(clocks)}")
        for problem in chain.problems:
            failures.append(f"chain {index} {problem}")
        on_chains += chain.length
    flop_total = top.scan_flops()
    log(f"Scan flops: {flop_total}, on traced chains: {on_chains}"
        + (f", unused spare flops left out: {top.unused_spares}" if top.unused_spares else "")
        + (f", unused spare flops stitched and shifted: {top.stitched_spares}" if top.stitched_spares else ""))
    if on_chains != flop_total:
        failures.append(f"{flop_total - on_chains} scan flops are on no traced chain")

    # Choose the expected lengths
    expected = [chain.length if chain.output == index and not chain.problems else -1
                for index, chain in enumerate(chains)]
    if options.lengths:
        expected = [int(value) for value in options.lengths.split(",")]
        if len(expected) != chain_count:
            return stop(f"--lengths gives {len(expected)} chains, the netlist has {chain_count}")
        log(f"Expected lengths from --lengths: {options.lengths}")
    chain_file = os.path.join(options.work, "chains.txt")
    with open(chain_file, "w") as output:
        for index, chain in enumerate(chains):
            clocks = "/".join(sorted(set(chain.clocks))) or "none"
            output.write(f"{index} {expected[index]} {int(chain.inverted)} {clocks}\n")

    # Write the wrapper that ties off the functional inputs
    lines = ["module scan_dut (", "  input logic " + ",\n  input logic ".join(CONTROL_INPUTS) + ",",
             f"  input logic [{chain_count - 1}:0] scan_in,", f"  output logic [{chain_count - 1}:0] scan_out",
             ");", "", f"  {top_name} u_dut ("]
    connections = []
    for port, info in top.ports.items():
        if port in CONTROL_INPUTS or port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif info["direction"] == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    missing = [port for port in CONTROL_INPUTS if port not in top.ports]
    if missing:
        failures.append(f"the top has no port {', '.join(missing)}")
        lines.insert(1, "".join(f"  // {port} is not a port of {top_name}\n" for port in missing))
    lines += [",\n".join(connections), "  );", "", "endmodule", ""]
    wrapper = os.path.join(options.work, "scan_dut.sv")
    with open(wrapper, "w") as output:
        output.write("\n".join(lines))

    # Give flop and latch outputs a delay
    # The kit's models have no delays, so a flop behind a deeper branch of the clock tree
    # would otherwise see its neighbour's new Q at the same edge and a bit would be lost
    with open(CELL_MODELS) as text:
        models, edits = re.subn(r"^(\s*)buf \((Q|Q_N), ", rf"\1buf #({Q_DELAY_NS}) (\2, ", text.read(),
                                flags=re.MULTILINE)
    if edits == 0:
        return stop(f"no flop output found to delay in {CELL_MODELS}")
    cell_file = os.path.join(options.work, "sg13g2_stdcell_q_delay.v")
    with open(cell_file, "w") as output:
        output.write(models)
    log(f"Cell models: {edits} flop and latch outputs delayed by {Q_DELAY_NS} ns")

    # Compile
    sram_models = [os.path.join(SRAM_DIR, "verilog", f"{kind}.v") for kind in sorted(sram_types)]
    sram_models += [os.path.join(SRAM_DIR, "verilog", core) for port, core in SRAM_CORES.items()
                    if any(f"_{port}_" in kind for kind in sram_types)]
    image = os.path.join(options.work, "scan_shift.vvp")
    compile_log = os.path.join(options.work, "compile.log")
    log(f"Compiling with Icarus ({chain_count} chains)")
    step = time.time()
    status = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb",
                  f"-Pscan_shift_tb.CHAINS={chain_count}", "-o", image, BENCH, wrapper,
                  *options.netlist, cell_file, CELL_PRIMITIVES, *sram_models], compile_log)
    if status != 0:
        return stop("the bench did not compile", compile_log)
    log(f"Compiled in {time.time() - step:.0f} s")

    # Simulate
    step = time.time()
    sim_log = os.path.join(options.work, "simulation.log")
    log("Simulating")
    bench_verdict = None
    with open(sim_log, "w") as output:
        process = subprocess.Popen(["vvp", "-n", image, f"+chains={chain_file}", f"+seed={options.seed}"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            output.write(line)
            if line.startswith(("Shift", "Chain", "SCAN", "  ", "ERROR", "FATAL")):
                log(line.rstrip())
            if line.startswith("SCAN SHIFT BENCH"):
                bench_verdict = line.strip()
        status = process.wait()
    log(f"Simulated in {time.time() - step:.0f} s")
    if status != 0 or bench_verdict is None:
        failures.append(f"the simulation ended without a verdict (exit {status})")
    elif bench_verdict != "SCAN SHIFT BENCH PASS":
        failures.append("the bench found chains that do not shift")

    # Report the verdict
    log(f"Total {time.time() - started:.0f} s")
    for failure in failures:
        log(f"FAIL {failure}")
    log("SCAN SHIFT FAIL" if failures else "SCAN SHIFT PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
