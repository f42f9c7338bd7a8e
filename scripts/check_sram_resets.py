#!/usr/bin/env python3
# SRAM input registers without reset

import argparse
import os
import re
import sys

CHECKED_PINS = ("A_ADDR", "A_DIN", "A_BM", "B_ADDR", "B_DIN", "B_BM")
MAX_LISTED = 20


# Liberty

LIBERTY_TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return LIBERTY_TOKEN.findall(text)


def parse_group(tokens, position):
    """Parse the body of a group after its '{' and return (attributes, groups, position)."""
    attributes = {}
    groups = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return attributes, groups, position + 1
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = position + 2
            value = []
            while tokens[end] != ";" and tokens[end] != "}":
                value.append(tokens[end])
                end += 1
            attributes[name] = " ".join(value).strip('"')
            position = end
            continue
        if following == "(":
            end = position + 2
            arguments = []
            while tokens[end] != ")":
                if tokens[end] != ",":
                    arguments.append(tokens[end].strip('"'))
                end += 1
            end += 1
            if end < len(tokens) and tokens[end] == "{":
                body_attributes, body_groups, end = parse_group(tokens, end + 1)
                groups.append((name, arguments, body_attributes, body_groups))
            position = end
            continue
        raise ValueError(f"unexpected token {token!r} before {following!r}")
    return attributes, groups, position


def read_liberty(path, cells):
    tokens = liberty_tokens(path)
    if tokens[:1] != ["library"]:
        raise ValueError(f"{path} does not start with a library group")
    start = tokens.index("{") + 1
    _, groups, _ = parse_group(tokens, start)
    for kind, arguments, attributes, body in groups:
        if kind != "cell":
            continue
        cell = {"pins": {}, "storage": [], "ram": False}
        for sub_kind, sub_arguments, sub_attributes, _ in body:
            if sub_kind == "memory":
                cell["ram"] = sub_attributes.get("type") == "ram"
            elif sub_kind in ("pin", "bus"):
                cell["pins"][sub_arguments[0]] = {
                    "direction": sub_attributes.get("direction", ""),
                    "function": sub_attributes.get("function"),
                }
            elif sub_kind in ("ff", "latch"):
                cell["storage"].append(sub_attributes)
        cells[arguments[0]] = cell


def classify(cell):
    """Return buffer, inverter, tie, storage or logic, with the input pin and tie value."""
    if cell["storage"]:
        return "storage", None
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
    if len(outputs) != 1 or outputs[0]["function"] is None:
        return "logic", None
    function = outputs[0]["function"].replace(" ", "")
    if not inputs and function in ("0", "1"):
        return "tie", int(function)
    if len(inputs) == 1:
        name = inputs[0]
        if function in (name, f"({name})"):
            return "buffer", name
        if function in (f"!{name}", f"(!{name})", f"{name}'", f"!({name})"):
            return "inverter", name
    return "logic", None


def reset_pins(cell):
    """Return each asynchronous clear or preset pin and the value that keeps it inactive."""
    pins = []
    for storage in cell["storage"]:
        for key in ("clear", "preset"):
            expression = storage.get(key)
            if expression is None:
                continue
            expression = expression.replace(" ", "")
            if re.fullmatch(r"!\w+", expression):
                pins.append((expression[1:], 1))
            elif re.fullmatch(r"\w+'", expression):
                pins.append((expression[:-1], 1))
            elif re.fullmatch(r"\w+", expression):
                pins.append((expression, 0))
            else:
                raise ValueError(f"can't read the {key} expression {expression!r}")
    return pins


# Netlist

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def verilog_statements(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statement = []
    for token in VERILOG_TOKEN.findall(text):
        if token.startswith("\\"):
            token = token[1:]
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            yield [token]
            statement = []
        else:
            statement.append(token)


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return [f"const:x"] * int(width)
    number = int(digits, base)
    return [f"const:{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path):
        self.modules = {}
        module = None
        for statement in verilog_statements(path):
            if not statement:
                continue
            keyword = statement[0]
            if keyword == "module":
                module = {"name": statement[1], "ranges": {}, "inputs": set(), "instances": [], "assigns": []}
                self.modules[module["name"]] = module
            elif keyword == "endmodule":
                module = None
            elif module is None:
                raise ValueError(f"statement outside a module: {' '.join(statement[:6])}")
            elif keyword in ("input", "output", "inout", "wire"):
                self.declare(module, statement)
            elif keyword == "assign":
                equals = statement.index("=")
                module["assigns"].append((statement[1:equals], statement[equals + 1:]))
            else:
                module["instances"].append(self.instance(statement))

    def declare(self, module, statement):
        position = 1
        bits = None
        if statement[position] == "[":
            close = statement.index("]", position)
            msb, lsb = int(statement[position + 1]), int(statement[position + 3])
            bits = (msb, lsb)
            position = close + 1
        for name in statement[position:]:
            if name == ",":
                continue
            if bits is not None:
                module["ranges"][name] = bits
            if statement[0] == "input":
                module["inputs"].add(name)

    @staticmethod
    def instance(statement):
        master, name = statement[0], statement[1]
        connections = {}
        position = 2
        if statement[position] != "(":
            raise ValueError(f"can't read instance {name} of {master}")
        position += 1
        while position < len(statement):
            if statement[position] == ".":
                pin = statement[position + 1]
                depth = 0
                start = position + 2
                end = start
                while True:
                    if statement[end] == "(":
                        depth += 1
                    elif statement[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                connections[pin] = statement[start + 1:end]
                position = end + 1
            else:
                position += 1
        return {"master": master, "name": name, "connections": connections}

    def bits(self, module, expression):
        """Expand an expression into bit names, most significant first."""
        result, _ = self.expand(module, expression, 0)
        return result

    def expand(self, module, expression, position, stop=None):
        result = []
        while position < len(expression):
            token = expression[position]
            if token == stop:
                return result, position + 1
            if token == ",":
                position += 1
                continue
            if token == "{":
                inner, position = self.expand(module, expression, position + 1, "}")
                result.extend(inner)
                continue
            if token.isdigit() and position + 1 < len(expression) and expression[position + 1] == "{":
                inner, position = self.expand(module, expression, position + 2, "}")
                result.extend(inner * int(token))
                continue
            if "'" in token:
                result.extend(constant_bits(token))
                position += 1
                continue
            if position + 1 < len(expression) and expression[position + 1] == "[":
                if expression[position + 3] == ":":
                    msb, lsb = int(expression[position + 2]), int(expression[position + 4])
                    step = -1 if msb >= lsb else 1
                    result.extend(f"{token}[{bit}]" for bit in range(msb, lsb + step, step))
                    position += 6
                else:
                    result.append(f"{token}[{expression[position + 2]}]")
                    position += 4
                continue
            if token in module["ranges"]:
                msb, lsb = module["ranges"][token]
                step = -1 if msb >= lsb else 1
                result.extend(f"{token}[{bit}]" for bit in range(msb, lsb + step, step))
            else:
                result.append(token)
            position += 1
        if stop is not None:
            raise ValueError(f"unbalanced braces in {' '.join(expression[:12])}")
        return result, position


# Tracing

class Tracer:
    def __init__(self, netlist, module, cells):
        self.module = module
        self.cells = cells
        self.drivers = {}
        self.unknown = {}
        self.aliases = {}
        for left, right in module["assigns"]:
            for target, source in zip(netlist.bits(module, left), netlist.bits(module, right)):
                self.aliases[target] = source
        for instance in module["instances"]:
            cell = cells.get(instance["master"])
            for pin, expression in instance["connections"].items():
                for net in netlist.bits(module, expression):
                    if cell is None or pin not in cell["pins"]:
                        self.unknown.setdefault(net, []).append((instance, pin))
                    elif cell["pins"][pin]["direction"] == "output":
                        self.drivers.setdefault(net, []).append((instance, pin))
        self.netlist = netlist

    def net_of(self, instance, pin):
        return self.netlist.bits(self.module, instance["connections"].get(pin, []))

    def source(self, net):
        """Follow buffers and inverters back from a net, and say what drives it."""
        inverted = 0
        path = []
        seen = set()
        while True:
            while net in self.aliases:
                net = self.aliases[net]
            if net in seen:
                return {"kind": "loop", "net": net, "path": path}
            seen.add(net)
            if net.startswith("const:"):
                value = net.split(":")[1]
                if value == "x":
                    return {"kind": "unknown constant", "net": net, "path": path}
                return {"kind": "constant", "value": int(value) ^ inverted, "path": path}
            drivers = self.drivers.get(net, [])
            if len(drivers) > 1:
                return {"kind": "several drivers", "net": net, "path": path}
            if not drivers:
                if self.unknown.get(net):
                    instance, pin = self.unknown[net][0]
                    return {"kind": "unknown cell", "net": net, "name": f"{instance['name']}/{pin}",
                            "master": instance["master"], "path": path}
                if net.split("[")[0] in self.module["inputs"]:
                    return {"kind": "port", "net": net, "path": path}
                return {"kind": "undriven", "net": net, "path": path}
            instance, _ = drivers[0]
            kind, detail = classify(self.cells[instance["master"]])
            if kind == "tie":
                return {"kind": "constant", "value": detail ^ inverted, "path": path + [instance["name"]]}
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                path.append(instance["name"])
                inputs = self.net_of(instance, detail)
                if len(inputs) != 1:
                    return {"kind": "undriven", "net": f"{instance['name']}/{detail}", "path": path}
                net = inputs[0]
                continue
            return {"kind": kind, "instance": instance, "path": path, "net": net}


def main():
    parser = argparse.ArgumentParser(description="Check that no register in front of an SRAM input has a reset in use")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="module to check (default: the last in the file)")
    parser.add_argument("--srams", type=int, required=True, help="SRAM instances that the level must hold")
    parser.add_argument("--liberty", action="append", default=[])
    arguments = parser.parse_args()

    problems = []
    if not arguments.liberty and not os.environ.get("PDK_ROOT"):
        print("  PDK_ROOT is not set and no --liberty file is given")
        print("SRAM RESETS FAIL")
        return 1
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    liberty_files = arguments.liberty or [
        f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
        f"{kit}/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib",
        f"{kit}/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
    ]

    # Read the cells and the netlist
    cells = {}
    for path in liberty_files:
        print(f"Reading {path}")
        read_liberty(path, cells)
    print(f"Reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist)
    if not netlist.modules:
        print("  no module in the netlist")
        print("SRAM RESETS FAIL")
        return 1
    top = arguments.top or list(netlist.modules)[-1]
    module = netlist.modules[top]
    masters = {}
    for instance in module["instances"]:
        masters[instance["master"]] = masters.get(instance["master"], 0) + 1
    hierarchy = sorted(master for master in masters if master in netlist.modules)
    if hierarchy:
        problems.append(f"{top} instantiates modules of the same file ({', '.join(hierarchy)}), "
                        "and this check reads flat netlists only")
    blocks = sorted(f"{master} x{count}" for master, count in masters.items()
                    if master not in cells and master not in netlist.modules)
    print(f"Module {top}: {len(module['instances'])} instances"
          + (f", blocks without Liberty: {', '.join(blocks)}" if blocks else ""))

    # Trace every address, data and mask bit of every SRAM
    tracer = Tracer(netlist, module, cells)
    srams = [instance for instance in module["instances"]
             if instance["master"] in cells and cells[instance["master"]]["ram"]]
    if len(srams) != arguments.srams:
        problems.append(f"{len(srams)} SRAM instances, the level holds {arguments.srams}")
    registers = {}
    for sram in srams:
        counts = {"register": 0, "constant": 0, "logic": 0, "port": 0}
        for pin in CHECKED_PINS:
            if pin not in sram["connections"]:
                continue
            for net in tracer.net_of(sram, pin):
                found = tracer.source(net)
                if found["kind"] == "storage":
                    counts["register"] += 1
                    registers.setdefault(found["instance"]["name"], (found["instance"], []))[1].append(
                        f"{sram['name']}/{pin}")
                elif found["kind"] == "constant":
                    counts["constant"] += 1
                elif found["kind"] in ("logic", "port"):
                    counts[found["kind"]] += 1
                else:
                    problems.append(f"{sram['name']}/{pin} net {found['net']}: {found['kind']}"
                                    + (f" ({found['master']} {found['name']})" if "master" in found else ""))
        print(f"  {sram['name']} ({sram['master']}): {counts['register']} bits from registers, "
              f"{counts['constant']} tied, {counts['logic']} from logic, {counts['port']} from ports")
    if srams and not registers:
        problems.append("no register drives any SRAM address, data or mask pin")

    # A register's reset is unused only when its pin is tied to the inactive level
    live = []
    for name, (instance, pins) in sorted(registers.items()):
        cell = cells[instance["master"]]
        try:
            resets = reset_pins(cell)
        except ValueError as error:
            problems.append(f"{name} ({instance['master']}): {error}")
            continue
        for pin, inactive in resets:
            nets = tracer.net_of(instance, pin)
            if len(nets) != 1:
                live.append(f"{name}/{pin} is unconnected, drives {pins[0]}")
                continue
            found = tracer.source(nets[0])
            if found["kind"] == "constant" and found["value"] == inactive:
                continue
            if found["kind"] == "constant":
                held = f"held at {found['value']}"
            else:
                driver = found.get("instance", {}).get("name", found.get("net"))
                held = f"driven by {found['kind']} {driver}"
            live.append(f"{name}/{pin} ({instance['master']}) {held}, drives {', '.join(pins[:2])}"
                        + (f" and {len(pins) - 2} more" if len(pins) > 2 else ""))
    print(f"{len(registers)} registers drive SRAM address, data and mask pins, "
          f"{len(live)} of them with a reset in use")
    problems.extend(live)

    if problems:
        for problem in problems[:MAX_LISTED]:
            print(f"  {problem}")
        if len(problems) > MAX_LISTED:
            print(f"  and {len(problems) - MAX_LISTED} more")
        print("SRAM RESETS FAIL")
        return 1
    print("SRAM RESETS PASS")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"  can't complete the check: {error!r}")
        print("SRAM RESETS FAIL")
        status = 1
    sys.exit(status)
