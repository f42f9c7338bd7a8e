#!/usr/bin/env python3
# Abstract against the database

import argparse
import collections
import sys

import klayout.db as kdb

# The abstract writer maps every net use but power, ground and clock to SIGNAL
LEF_USE = {"POWER": "POWER", "GROUND": "GROUND", "CLOCK": "CLOCK", "ANALOG": "ANALOG"}


class CheckError(Exception):
    pass


def read_facts(path):
    facts = {"pins": {}, "boxes": collections.defaultdict(list), "keepouts": [], "layers": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the facts: {error}") from None
    for number, line in enumerate(lines, 1):
        words = line.split()
        key = words[0] if words else ""
        try:
            if key == "DESIGN":
                facts["design"] = words[1]
            elif key == "DBU":
                facts["dbu"] = int(words[1])
            elif key in ("DIE", "BBOX"):
                facts[key.lower()] = tuple(int(word) for word in words[1:5])
            elif key == "KEEPOUT":
                facts["keepouts"].append(tuple(int(word) for word in words[1:5]))
            elif key == "PIN":
                facts["pins"][words[1]] = (words[2], LEF_USE.get(words[3], "SIGNAL"))
            elif key == "BOX":
                facts["boxes"][words[1]].append((words[2], *(int(word) for word in words[3:7])))
            elif key == "LAYER":
                facts["layers"][words[1]] = words[2] == "1"
            elif key != "INST":
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: cannot read '{line}'") from None
    for key in ("design", "dbu", "die", "bbox"):
        if key not in facts:
            raise CheckError(f"{path} gives no {key.upper()}")
    return facts


def read_abstract(path, dbu):
    """The macro's size, pins with their rectangles, and obstructions by layer."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read the abstract: {error}") from None
    statements = [line.split() for line in text.replace(";", " ;\n").splitlines()]
    macro = {"pins": {}, "obstructions": collections.defaultdict(list)}
    pin = None
    section = None
    layer = None

    def units(words):
        return tuple(round(float(word) * dbu) for word in words)

    for words in statements:
        if not words or words == [";"]:
            continue
        head = words[0]
        if head == "MACRO":
            macro["name"] = words[1]
        elif head == "FOREIGN" and section is None:
            macro["foreign"] = words[1:4]
        elif head == "CLASS" and section is None:
            macro["class"] = words[1]
        elif head == "SIZE" and section is None:
            macro["size"] = units([words[1], words[3]])
        elif head == "ORIGIN" and section is None:
            macro["origin"] = units(words[1:3])
        elif head == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif head == "OBS":
            section = "obs"
        elif head == "END" and section == "pin" and len(words) > 1 and words[1] in macro["pins"]:
            section = None
        elif head == "END" and section == "obs" and len(words) == 1:
            section = None
        elif section == "pin" and head == "DIRECTION":
            pin["direction"] = words[1]
        elif section == "pin" and head == "USE":
            pin["use"] = words[1]
        elif section in ("pin", "obs") and head == "LAYER":
            layer = words[1]
        elif section == "pin" and head == "RECT":
            pin["rects"].append((layer, *units(words[1:5])))
        elif section == "obs" and head == "RECT":
            macro["obstructions"][layer].append(units(words[1:5]))
        elif section in ("pin", "obs") and head in ("POLYGON", "VIA"):
            raise CheckError(f"{path}: {head} in {section} is not read by this check")
    return macro


def region(rects):
    result = kdb.Region()
    for rect in rects:
        result.insert(kdb.Box(*rect))
    return result.merged()


def check(facts, macro):
    problems = []

    # Compare the outline
    die = facts["die"]
    if die[:2] != (0, 0):
        problems.append(f"the die starts at {die[:2]}, not at the origin")
    if macro.get("name") != facts["design"]:
        problems.append(f"the macro is {macro.get('name')}, the database {facts['design']}")
    if macro.get("class") != "BLOCK":
        problems.append(f"the macro's class is {macro.get('class')}, not BLOCK")
    if macro.get("size") != die[2:]:
        problems.append(f"the size is {macro.get('size')}, the die {die[2:]}")
    if macro.get("origin", (0, 0)) != (0, 0):
        problems.append(f"the origin is {macro['origin']}")
    print(f"Outline {die[2] / facts['dbu']:g} by {die[3] / facts['dbu']:g} um")

    # Compare the pins
    expected = facts["pins"]
    written = macro["pins"]
    for name in sorted(set(expected) - set(written)):
        problems.append(f"pin {name} is in the database only")
    for name in sorted(set(written) - set(expected)):
        problems.append(f"pin {name} is in the abstract only")
    moved = 0
    for name in sorted(set(expected) & set(written)):
        direction, use = expected[name]
        pin = written[name]
        if pin["direction"] != direction:
            problems.append(f"pin {name} is {pin['direction']} in the abstract, {direction} in the database")
        if pin["use"] != use:
            problems.append(f"pin {name} has use {pin['use']} in the abstract, {use} in the database")
        if sorted(pin["rects"]) != sorted(facts["boxes"][name]):
            moved += 1
            if moved <= 10:
                problems.append(f"pin {name} has rectangles {sorted(pin['rects'])[:3]} in the abstract, "
                                f"{sorted(facts['boxes'][name])[:3]} in the database")
    if moved > 10:
        problems.append(f"{moved} pins differ in their rectangles, the first 10 listed")
    rectangles = sum(len(pin["rects"]) for pin in written.values())
    print(f"Pins: {len(written)} in the abstract with {rectangles} rectangles, {len(expected)} in the database")

    # Compare the obstructions
    # Every layer that holds a shape is closed over the block's extent, less the keep-out
    used = sorted(name for name, holds in facts["layers"].items() if holds)
    if not used:
        problems.append("the database holds shapes on no routing layer")
    closed = region([facts["bbox"]]) - region(facts["keepouts"])
    for name in sorted(set(macro["obstructions"]) | set(used)):
        written_region = region(macro["obstructions"].get(name, []))
        if name not in used:
            problems.append(f"{name} is obstructed in the abstract but holds no shape in the database")
        elif written_region.is_empty():
            problems.append(f"{name} holds shapes in the database but has no obstruction")
        elif not (written_region ^ closed).is_empty():
            problems.append(f"the obstruction on {name} differs from the block's extent less the keep-out "
                            f"by {(written_region ^ closed).area() / facts['dbu'] ** 2:.1f} um2")
    open_area = sum(kdb.Box(*rect).area() for rect in facts["keepouts"]) / facts["dbu"] ** 2
    print(f"Obstructions on {', '.join(used)}; {len(facts['keepouts'])} keep-out left open ({open_area:.0f} um2)")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--facts", required=True)
    arguments = parser.parse_args()
    print(f"Checking {arguments.lef} against {arguments.facts}")
    try:
        facts = read_facts(arguments.facts)
        problems = check(facts, read_abstract(arguments.lef, facts["dbu"]))
    except CheckError as error:
        print(f"ABSTRACT ERROR: {error}")
        return 1
    for problem in problems:
        print(f"  {problem}")
    print(f"ABSTRACT {'FAIL' if problems else 'PASS'} {arguments.lef}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
