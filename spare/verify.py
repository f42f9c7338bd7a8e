#!/usr/bin/env python3
# Spare nets checked after the splice

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--drc", required=True, help="the router's check of the spliced database")
    parser.add_argument("--boxes", required=True, help="group boxes written by spare/insert.py")
    parser.add_argument("--avoid", required=True, help="list of boxes to keep the next placement off")
    args = parser.parse_args()

    names = {}
    nets = {}
    section = None
    current = None
    with open(args.spef) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*NAME_MAP":
                section = "map"
            elif fields[0] == "*D_NET":
                name = names.get(fields[1], fields[1])
                current = {"pins": set(), "edges": []} if name.startswith("spare_") else None
                if current is not None:
                    nets[name] = current
                section = None
            elif fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
            elif fields[0] == "*END":
                current = None
                section = None
            elif section == "map" and fields[0].startswith("*") and len(fields) == 2:
                names[fields[0]] = fields[1]
            elif current is not None and section == "*CONN" and fields[0] in ("*I", "*P"):
                current["pins"].add(fields[1])
            elif current is not None and section == "*RES" and len(fields) >= 4:
                current["edges"].append((fields[1], fields[2]))
    if not nets:
        sys.exit(f"Error: no spare net in {args.spef}")

    # Join each net's nodes through its resistors
    broken = []
    for name, net in sorted(nets.items()):
        parent = {}

        def find(node):
            parent.setdefault(node, node)
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for first, second in net["edges"]:
            parent[find(first)] = find(second)
        roots = {find(pin) for pin in net["pins"]}
        if len(roots) > 1:
            broken.append(name)
            print(f"open: {name} falls apart into {len(roots)} parts in the extraction")
    print(f"Spares: {len(nets)} spare nets extracted, {len(broken)} open")

    # Find the spare nets in the check's violations
    violations = 0
    others = 0
    with open(args.drc) as report:
        for line in report:
            if line.startswith("violation type"):
                kind = line.split(":", 1)[1].strip()
            elif line.strip().startswith("srcs:"):
                spares = [name[4:] for name in line.split()[1:] if name.startswith("net:spare_")]
                if spares:
                    violations += 1
                    broken.extend(spares)
                    print(f"violation: {kind} at {' '.join(line.split()[1:])}")
                else:
                    others += 1
    print(f"Spares: {violations} routing violations on spare nets, {others} on start nets alone")
    if not broken:
        return

    # Keep the next placement off the groups of the open or violating nets
    groups = {re.match(r"spare_(\d+)_", name).group(1) for name in broken}
    with open(args.boxes) as boxes, open(args.avoid, "a") as avoid:
        for line in boxes:
            fields = line.split()
            if fields and fields[0] in groups:
                avoid.write(" ".join(fields[1:5]) + "\n")
    sys.exit(1)


if __name__ == "__main__":
    main()
