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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--added", default="spare_", help="prefix of the nets that may be new")
    args = parser.parse_args()

    print(f"Reading {args.start} and {args.final}")
    start = read_nets(args.start)
    final = read_nets(args.final)
    changed = sorted(name for name in start if name in final and start[name] != final[name])
    missing = sorted(name for name in start if name not in final)
    new = sorted(name for name in final if name not in start)
    foreign = [name for name in new if not name.startswith(args.added)]
    print(f"{len(start)} start nets, {len(changed)} with changed wiring, {len(missing)} missing;"
          f" {len(new)} new nets, {len(foreign)} not named {args.added}*")
    for name in (changed + missing + foreign)[:20]:
        print(f"  {name}")
    if changed or missing or foreign or not start:
        print("START WIRING FAIL")
        sys.exit(1)
    print("START WIRING PASS")


if __name__ == "__main__":
    main()
