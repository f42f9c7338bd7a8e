#!/usr/bin/env python3
"""Power breakdown by unit and class"""

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

REGISTER = re.compile(r"^sg13g2_(s?df|s?dl[lh])")
CLOCK_GATE = re.compile(r"^sg13g2_(s?lgcp)")
MACRO = re.compile(r"^RM_IHPSG13_")
# Pins through which a clock passes: buffer and inverter inputs, and a clock gate's clock
CLOCK_THROUGH = {"A", "CLK"}
# The clock network takes tree cells, clock gates and each register's clock-pin share; a
# combinational cell goes to the unit of the nearest register in its fan-out, else its fan-in
CLASSES = ["clock network", "registers", "combinational", "SRAM macros", "leakage", "hardened blocks"]


def fail(message):
    print(f"BREAKDOWN ERROR: {message}")
    sys.exit(1)


def read_table(path, columns):
    if not path.exists():
        fail(f"{path} is missing")
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != columns:
            fail(f"{path} has columns {reader.fieldnames}, not {columns}")
        rows = {}
        for number, row in enumerate(reader, start=2):
            try:
                rows[row["instance"]] = (row["cell"], *(float(row[c]) for c in columns[2:]))
            except (TypeError, ValueError):
                fail(f"{path}:{number}: cannot read the row")
    return rows


def read_activity(path):
    if not path.exists():
        fail(f"{path} is missing")
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.startswith("set "):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{path}:{number}: cannot read the line")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_netlist(path):
    """Instances with their cell and pin connections, from a flat gate-level netlist."""
    if not path.exists():
        fail(f"{path} is missing")
    text = path.read_text()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for chunk in body.split(";"):
        chunk = chunk.strip()
        if not chunk or chunk.startswith(("input", "output", "wire", "inout", "assign", "endmodule")):
            continue
        match = statement.match(chunk)
        if not match:
            fail(f"{path}: cannot read the statement '{chunk[:80]}'")
        name = match.group(2).lstrip("\\")
        pins = {p: n.lstrip("\\").strip() for p, n in pin.findall(match.group(3)) if n}
        instances[name] = (match.group(1), pins)
    return instances


def unit_of_register(name, depth):
    parts = name.split(".")[:-1]
    if not parts:
        return "(level)"
    keep = depth.get(parts[0], 1)
    unit = ".".join(parts[:keep])
    return unit.replace(".u_generator", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=Path, help="the level's sign-off folder")
    parser.add_argument("--split", required=True, type=Path, help="power_split.tcl's table of the same run")
    parser.add_argument("--period", required=True, type=float, help="clock period in ns")
    parser.add_argument("--depth", action="append", default=[],
                        help="UNIT=N: keep N levels of hierarchy under UNIT (default 1)")
    parser.add_argument("--block", default="dbf_partition", help="cell name of a hardened block")
    parser.add_argument("--json", type=Path, help="write the figures here")
    args = parser.parse_args()
    depth = {}
    for item in args.depth:
        unit, _, count = item.partition("=")
        depth[unit] = int(count)

    signoff = read_table(args.run / "power" / "instances.tsv",
                         ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    split = read_table(args.split, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "clock_pin_w"])
    activity = read_activity(args.run / "activity" / "activity.tcl")
    netlist = read_netlist(args.run / "layout" / "final.v")
    report = json.loads((args.run / "report.json").read_text())
    figures = report["figures"]

    # The split run must give sign-off's own instance powers
    if set(signoff) != set(split):
        fail(f"the split table has {len(split)} instances, sign-off's {len(signoff)}")
    for name, row in signoff.items():
        other = split[name]
        for a, b in zip(row[1:4], other[1:4]):
            if abs(a - b) > 1e-9 + 1e-4 * abs(a):
                fail(f"{name}: split power {other[1:4]} differs from sign-off's {row[1:4]}")
    # Hardened blocks count with their own run's power, which sign-off adds as macro power
    blocks = [n for n, row in signoff.items() if not MACRO.match(row[0]) and row[0] == args.block]
    sram_mw = sum(row[1] + row[2] + row[3] for row in signoff.values() if MACRO.match(row[0])) * 1e3
    block_mw = (figures["macro_power_mw"] - sram_mw) / len(blocks) if blocks else 0.0
    total = sum(row[4] for row in signoff.values()) * 1e3 + block_mw * len(blocks)
    if abs(total - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        fail(f"the instances sum to {total:.3f} mW, sign-off gives {figures['power_mw']:.3f}")

    # Connectivity: each net's driver and loads
    outputs = {"Q", "X", "Y", "GCLK", "Q_N", "L_HI", "L_LO"}
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin_name, net in pins.items():
            if pin_name in outputs or (MACRO.match(cell) and pin_name.startswith(("A_DOUT", "B_DOUT"))):
                drivers[net] = name
            else:
                loads[net].append((name, pin_name))
    # Cells that the netlist leaves out (fill, taps, decaps) count as their own unit
    missing = set(signoff) - set(netlist)
    for name in missing:
        if not re.match(r"^sg13g2_(fill|decap|antenna|tap)", signoff[name][0]):
            fail(f"{name} ({signoff[name][0]}) is in the power table but not in the netlist")

    registers = {n for n, (c, _) in netlist.items() if REGISTER.match(c)}
    unit = {n: unit_of_register(n, depth) for n in registers}
    for name, (cell, _) in netlist.items():
        if MACRO.match(cell) or cell == args.block:
            unit[name] = name

    # Clock network: from every register's and macro's clock pin back through buffers,
    # inverters and clock gates
    clock_cells = {}
    sinks = collections.defaultdict(collections.Counter)
    clocked = [n for n, (c, _) in netlist.items() if MACRO.match(c) or c == args.block]
    for name in sorted(registers) + sorted(clocked):
        cell, pins = netlist[name]
        for pin_name in ("CLK", "A_CLK", "B_CLK", "clk", "ring_clk"):
            net = pins.get(pin_name)
            seen = set()
            while net in drivers and drivers[net] not in seen:
                driver = drivers[net]
                seen.add(driver)
                driver_cell, driver_pins = netlist[driver]
                if driver in registers or driver in clocked:
                    break
                clock_cells[driver] = driver_cell
                sinks[driver][unit[name]] += 1
                through = [p for p in CLOCK_THROUGH if p in driver_pins]
                if len(through) != 1:
                    break
                net = driver_pins[through[0]]
    for name in clock_cells:
        unit[name] = max(sorted(sinks[name].items()), key=lambda item: item[1])[0]

    # Combinational cells: the nearest register in the fan-out, else in the fan-in
    def search(start, forward):
        frontier = [start]
        seen = {start}
        while frontier:
            following = []
            for name in frontier:
                cell, pins = netlist[name]
                for pin_name, net in pins.items():
                    if forward == (pin_name in outputs):
                        neighbours = [l for l, _ in loads.get(net, [])] if forward else [drivers.get(net)]
                        for other in neighbours:
                            if other is None or other in seen:
                                continue
                            if other in unit and other not in clock_cells:
                                return unit[other]
                            seen.add(other)
                            following.append(other)
            frontier = following
        return None

    for name, (cell, _) in netlist.items():
        if name in unit:
            continue
        unit[name] = search(name, True) or search(name, False) or "(ports)"

    # Sums by unit and class, in mW
    table = collections.defaultdict(lambda: collections.Counter())
    for name, (cell, internal, switching, leakage, total_w) in signoff.items():
        row = table["(fill and decaps)" if name in missing else unit[name]]
        row["leakage"] += leakage * 1e3
        if name in blocks:
            row["hardened blocks"] += block_mw
        elif MACRO.match(cell):
            row["SRAM macros"] += (internal + switching) * 1e3
        elif name in clock_cells:
            row["clock network"] += (internal + switching) * 1e3
        elif name in registers:
            clock_pin = split[name][4]
            row["clock network"] += clock_pin * 1e3
            row["registers"] += (internal - clock_pin + switching) * 1e3
        else:
            row["combinational"] += (internal + switching) * 1e3

    # Register groups and the fraction of cycles in which a bit of each changes
    cycles_per_s = 1e9 / args.period
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name in registers:
        key = re.sub(r"\[\d+\]_reg$|_reg$", "", name)
        key = re.sub(r"\[\d+\]$", "", key)
        density = activity.get(f"{name}.Q", (None, None))[0]
        if density is None:
            fail(f"no activity for {name}.Q")
        row = signoff[name]
        groups[key][0] += 1
        groups[key][1] += density / cycles_per_s
        groups[key][2] += row[4] * 1e3

    # Report
    level = report.get("top", args.run.name)
    classes = collections.Counter()
    for row in table.values():
        classes.update(row)
    print(f"Power of {level} from sign-off run {report['name']}: {figures['power_mw']:.2f} mW")
    print()
    print(f"{'class':<20}{'mW':>10}{'share':>9}")
    for name in CLASSES:
        print(f"{name:<20}{classes[name]:>10.3f}{100 * classes[name] / figures['power_mw']:>8.1f}%")
    print()
    print(f"{'unit':<44}" + "".join(f"{c:>17}" for c in CLASSES) + f"{'total':>10}")
    for name, row in sorted(table.items(), key=lambda item: -sum(item[1].values())):
        print(f"{name:<44}" + "".join(f"{row[c]:>17.3f}" for c in CLASSES) + f"{sum(row.values()):>10.3f}")
    print()
    print(f"{'register group':<60}{'bits':>6}{'changes':>10}{'mW':>9}")
    for key, (bits, changes, power) in sorted(groups.items(), key=lambda item: -item[1][2]):
        print(f"{key:<60}{bits:>6}{changes / bits:>10.4f}{power:>9.3f}")
    if args.json:
        args.json.write_text(json.dumps({
            "run": report["name"], "power_mw": figures["power_mw"],
            "classes": dict(classes),
            "units": {k: dict(v) for k, v in table.items()},
            "groups": {k: {"bits": b, "changes": c / b, "mw": p} for k, (b, c, p) in groups.items()},
        }, indent=1, sort_keys=True))


if __name__ == "__main__":
    main()
