#!/usr/bin/env python3
# Start nets' wiring compared between two DEFs

import argparse
import re
import sys


def read_nets(path):
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section is None:
        sys.exit(f"Error: no NETS section in {path}")
    nets = {}
    for entry in section.group(1).split(";\n"):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        start = entry.find("+ ROUTED")
        nets[name] = entry[start:] if start >= 0 else ""
    return nets


# Drop DEF's escapes, so that a list written from the database matches
def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_allowance(path):
    names = []
    for number, line in enumerate(open(path), 1):
        name = line.strip()
        if not name:
            continue
        if len(name.split()) != 1:
            sys.exit(f"Error: {path} line {number} holds more than a net name: {line.rstrip()}")
        names.append(plain(name))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--added", default="spare_", help="prefix of the nets that may be new")
    parser.add_argument("--allow", help="file of the nets that may differ, one a line; no other net may be new")
    args = parser.parse_args()

    print(f"Reading {args.start} and {args.final}")
    start = read_nets(args.start)
    final = read_nets(args.final)
    changed = sorted(name for name in start if name in final and start[name] != final[name])
    missing = sorted(name for name in start if name not in final)
    new = sorted(name for name in final if name not in start)
    if args.allow is None:
        foreign = [name for name in new if not name.startswith(args.added)]
        print(f"{len(start)} start nets, {len(changed)} with changed wiring, {len(missing)} missing;"
              f" {len(new)} new nets, {len(foreign)} not named {args.added}*")
        for name in (changed + missing + foreign)[:20]:
            print(f"  {name}")
        if changed or missing or foreign or not start:
            print("START WIRING FAIL")
            sys.exit(1)
        print("START WIRING PASS")
        return

    # Sort the differences by the allowance
    # A listed net may change its wiring or be new in the final DEF. A listed net that is in
    # neither DEF, or that the final DEF lost, fails, as does any difference off the list.
    allowed = read_allowance(args.allow)
    print(f"Allowance {args.allow}: {len(allowed)} nets")
    start_plain = {plain(name) for name in start}
    final_plain = {plain(name) for name in final}
    listed = set(allowed)
    duplicates = sorted({name for name in allowed if allowed.count(name) > 1})
    absent = sorted(name for name in listed if name not in start_plain and name not in final_plain)
    lost = sorted(name for name in listed if name in start_plain and name not in final_plain)
    allowed_changed = [name for name in changed if plain(name) in listed]
    allowed_new = [name for name in new if plain(name) in listed]
    changed_plain = {plain(name) for name in allowed_changed}
    unchanged = sorted(name for name in listed
                       if name in start_plain and name in final_plain and name not in changed_plain)
    changed_off = [name for name in changed if plain(name) not in listed]
    missing_off = [name for name in missing if plain(name) not in listed]
    new_off = [name for name in new if plain(name) not in listed]
    print(f"{len(start)} start nets, {len(changed)} with changed wiring, {len(missing)} missing;"
          f" {len(new)} new nets")
    print(f"Listed: {len(allowed_changed)} with changed wiring, {len(allowed_new)} new,"
          f" {len(unchanged)} unchanged, {len(lost)} lost from the final DEF, {len(absent)} in neither DEF")
    for name in allowed_changed + allowed_new:
        print(f"  allowed {'new' if name in new else 'changed'} {name}")
    for name in unchanged:
        print(f"  listed, unchanged {name}")
    print(f"Off the list: {len(changed_off)} with changed wiring, {len(missing_off)} missing, {len(new_off)} new")
    problems = ([f"changed, not listed {name}" for name in changed_off]
                + [f"missing, not listed {name}" for name in missing_off]
                + [f"new, not listed {name}" for name in new_off]
                + [f"listed, lost from the final DEF {name}" for name in lost]
                + [f"listed, in neither DEF {name}" for name in absent]
                + [f"listed twice {name}" for name in duplicates])
    for problem in problems[:20]:
        print(f"  {problem}")
    if len(problems) > 20:
        print(f"  and {len(problems) - 20} more")
    if problems or not start:
        print("START WIRING FAIL")
        sys.exit(1)
    print("START WIRING PASS")


if __name__ == "__main__":
    main()
