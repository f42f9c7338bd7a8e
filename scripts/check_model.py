#!/usr/bin/env python3
# Timing model against the level's own timing

import argparse
import bisect
import collections
import re
import sys

LIBERTY_TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')
CLOCK_TREE_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}


class CheckError(Exception):
    pass


# Liberty

def parse_group(tokens, position):
    """The body of a group after its '{': attributes, complex attributes and groups."""
    body = {"attributes": {}, "complex": {}, "groups": []}
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return body, position + 1
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = position + 2
            while tokens[end] not in (";", "}"):
                end += 1
            body["attributes"][token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end
        elif following == "(":
            end = position + 2
            arguments = []
            while tokens[end] != ")":
                if tokens[end] != ",":
                    arguments.append(tokens[end].strip('"'))
                end += 1
            end += 1
            if end < len(tokens) and tokens[end] == "{":
                group, end = parse_group(tokens, end + 1)
                group["kind"] = token
                group["arguments"] = arguments
                body["groups"].append(group)
            else:
                body["complex"][token] = arguments
            position = end
        else:
            raise CheckError(f"unexpected token {token!r} before {following!r}")
    raise CheckError("the library ends inside a group")


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


def read_model(path):
    """Each pin's direction and its timing groups, keyed by related pin and timing type."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read the model: {error}") from None
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    if tokens[:1] != ["library"] or "{" not in tokens:
        raise CheckError(f"{path} does not start with a library group")
    library, _ = parse_group(tokens, tokens.index("{") + 1)
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise CheckError(f"{path} holds {len(cells)} cells, not one")
    pins = {}

    def add_pins(group):
        for member in group["groups"]:
            if member["kind"] == "bus":
                add_pins(member)
            elif member["kind"] == "pin":
                timings = {}
                for timing in member["groups"]:
                    if timing["kind"] != "timing":
                        continue
                    key = (timing["attributes"].get("related_pin"), timing["attributes"].get("timing_type"))
                    if key[1] in CLOCK_TREE_TYPES:
                        key = (timing["attributes"].get("timing_sense"), key[1])
                    tables = {}
                    for table in timing["groups"]:
                        index = numbers(table["complex"].get("index_1", []))
                        values = numbers(table["complex"].get("values", []))
                        if not values or (index and len(index) != len(values)):
                            raise CheckError(f"{path}: pin {member['arguments'][0]} has a {table['kind']} "
                                             f"table that this check cannot read")
                        tables[table["kind"]] = (index, values)
                    timings[key] = tables
                pins[member["arguments"][0]] = {
                    "direction": member["attributes"].get("direction"),
                    "capacitance": float(member["attributes"].get("capacitance", "nan")),
                    "timings": timings,
                }

    add_pins(cells[0])
    return cells[0]["arguments"][0], pins


def lookup(table, load):
    """A table's value at a load, linear between points and beyond the ends."""
    index, values = table
    if not index:
        return values[0]
    at = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1 = index[at - 1], index[at]
    y0, y1 = values[at - 1], values[at]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


# Measured arcs

def read_arcs(path):
    arcs = {"ports": {}, "loads": {}, "arcs": {}, "libraries": [], "sinks": []}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the measured arcs: {error}") from None
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if words[0] in ("LEVEL", "CORNER", "SPEF"):
                arcs[words[0].lower()] = words[1]
            elif words[0] == "LIBERTY":
                arcs["libraries"].append(words[1])
            elif words[0] == "PORT":
                arcs["ports"][words[1]] = words[2]
            elif words[0] == "LOAD":
                arcs["loads"][words[1]] = float(words[2])
            elif words[0] == "CLOCKPIN" and len(words) == 8:
                arcs["sinks"].append((*words[1:6], float(words[6]), float(words[7])))
            elif words[0] == "ARC" and len(words) == 8:
                plain = float(words[6])
                derated = None if words[7] == "-" else float(words[7])
                arcs["arcs"][tuple(words[1:6])] = (plain, derated)
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: cannot read '{line}'") from None
    for key in ("level", "corner", "spef"):
        if key not in arcs:
            raise CheckError(f"{path} gives no {key.upper()}")
    return arcs


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(model_pins, block_pins, arcs, tolerance):
    problems = []
    worst = collections.defaultdict(float)
    variation = {}
    compared = 0

    # Compare the ports
    model_ports = {name: pin["direction"] for name, pin in model_pins.items()}
    supply = {name for name in model_ports if name not in arcs["ports"] and name in ("VDD", "VSS")}
    for name in sorted(set(arcs["ports"]) - set(model_ports)):
        problems.append(f"port {name} is not in the model")
    for name in sorted(set(model_ports) - set(arcs["ports"]) - supply):
        problems.append(f"pin {name} of the model is no port of the level")
    for name in sorted(set(model_ports) & set(arcs["ports"])):
        if model_ports[name] != arcs["ports"][name]:
            problems.append(f"port {name} is {arcs['ports'][name]}, the model's pin {model_ports[name]}")

    # Compare every timed arc with the model's
    used = set()
    for key, (measured, derated) in sorted(arcs["arcs"].items()):
        kind, port, other, arc_type, transition = key
        if kind == "input":
            timing = (other, arc_type)
            pin, table_name, load = port, f"{transition}_constraint", None
        elif kind == "output":
            timing = (other, arc_type)
            pin, table_name, load = port, f"cell_{transition}", arcs["loads"].get(port)
        else:
            timing = (port, "combinational")
            output_transition = {"^": "rise", "v": "fall"}.get(arc_type, arc_type)
            pin, table_name, load = other, f"cell_{output_transition}", arcs["loads"].get(other)
        tables = model_pins.get(pin, {}).get("timings", {}).get(timing)
        description = f"{pin} {timing[1]} to {timing[0]} ({transition})"
        if tables is None or table_name not in tables:
            problems.append(f"{description}: the level times it, the model has no such arc")
            continue
        used.add((pin, timing))
        if load is None and kind != "input":
            problems.append(f"{description}: no load measured on {pin}")
            continue
        value = lookup(tables[table_name], load) if load is not None else tables[table_name][1][0]
        difference = value - measured
        group = (group_of(pin), timing[1])
        worst[group] = max(worst[group], abs(difference), key=abs)
        if derated is not None:
            variation[group] = max(variation.get(group, 0.0), derated - measured, key=abs)
        compared += 1
        if abs(difference) > tolerance:
            problems.append(f"{description}: model {value:.4f} ns, level {measured:.4f} ns, "
                            f"{difference * 1000:+.1f} ps")

    # Compare each clock's insertion delay
    # A hardened block's sinks count with the block's own insertion delay from its model
    latency = {}
    for port, clock, transition, cell, block_pin, early, late in arcs["sinks"]:
        if cell != "-":
            tables = block_pins.get(cell, {}).get(block_pin, {}).get("timings", {})
            inside = []
            for side in ("min", "max"):
                table = tables.get(("positive_unate", f"{side}_clock_tree_path"), {}).get(f"cell_{transition}")
                if table is None:
                    raise CheckError(f"no {side} clock tree path of {cell} pin {block_pin} in the block models")
                inside.append(table[1][0])
            early += inside[0]
            late += inside[1]
        known = latency.get((port, transition), (early, late))
        latency[(port, transition)] = (min(known[0], early), max(known[1], late))
    for (port, transition), (early, late) in sorted(latency.items()):
        for side, measured in (("min", early), ("max", late)):
            timing = ("positive_unate", f"{side}_clock_tree_path")
            tables = model_pins.get(port, {}).get("timings", {}).get(timing, {})
            description = f"{port} {timing[1]} ({transition})"
            if f"cell_{transition}" not in tables:
                problems.append(f"{description}: the level has a clock tree, the model has no such arc")
                continue
            used.add((port, timing))
            difference = tables[f"cell_{transition}"][1][0] - measured
            worst[(port, timing[1])] = max(worst[(port, timing[1])], abs(difference), key=abs)
            compared += 1
            if abs(difference) > tolerance:
                problems.append(f"{description}: model {measured + difference:.4f} ns, level {measured:.4f} ns, "
                                f"{difference * 1000:+.1f} ps")

    # Find arcs of the model that the level does not time
    for name, pin in sorted(model_pins.items()):
        for timing in sorted(pin["timings"], key=str):
            if (name, timing) not in used:
                relation = f"({timing[0]})" if timing[1] in CLOCK_TREE_TYPES else f"to {timing[0]}"
                problems.append(f"{name} {timing[1]} {relation}: in the model, not timed in the level")
    return problems, worst, variation, compared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--arcs", required=True, help="the boundary arcs that check_model_arcs.tcl wrote")
    parser.add_argument("--block-model", action="append", default=[], help="the model of a block inside the level")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    arguments = parser.parse_args()
    print(f"Checking {arguments.model} against {arguments.arcs}")
    try:
        cell, model_pins = read_model(arguments.model)
        arcs = read_arcs(arguments.arcs)
        if cell != arcs["level"]:
            raise CheckError(f"the model's cell is {cell}, the level {arcs['level']}")
        block_pins = dict(read_model(path) for path in arguments.block_model)
        problems, worst, variation, compared = compare(model_pins, block_pins, arcs, arguments.tolerance_ps / 1000)
    except CheckError as error:
        print(f"MODEL ERROR: {error}")
        return 1
    if compared == 0:
        problems.append("no arc was compared")

    # Report by port group
    print(f"{cell} at {arcs['corner']} with {arcs['spef']}")
    print(f"{'Ports':24} {'Arc':16} {'Model less level, ps':>21} {'Derates add, ps':>16}")
    for group, arc_type in sorted(worst):
        share = variation.get((group, arc_type))
        print(f"{group:24} {arc_type:16} {worst[(group, arc_type)] * 1000:21.2f} "
              f"{'-' if share is None else format(share * 1000, '.1f'):>16}")
    for problem in problems[:40]:
        print(f"  {problem}")
    if len(problems) > 40:
        print(f"  and {len(problems) - 40} more")
    verdict = "FAIL" if problems else "PASS"
    print(f"MODEL {verdict} {arguments.model}: {compared} arcs within {arguments.tolerance_ps:g} ps"
          if not problems else f"MODEL {verdict} {arguments.model}: {len(problems)} problems in {compared} arcs")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
