#!/usr/bin/env python3
# Nets whose extracted resistance network falls apart

import argparse
import fnmatch
import sys


def find(parents, node):
    while parents[node] != node:
        parents[node] = parents[parents[node]]
        node = parents[node]
    return node


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--nets", default="*", help="pattern of the net names to check")
    parser.add_argument("--out", help="file for the names of the split nets, one a line")
    args = parser.parse_args()

    names = {}
    split = []
    checked = 0
    section = None
    net = None
    with open(args.spef) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "*NAME_MAP":
                section = "map"
            elif keyword == "*D_NET":
                name = names.get(fields[1], fields[1])
                net = {"name": name, "pins": [], "parents": {}} if fnmatch.fnmatch(name, args.nets) else None
                section = None
            elif keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword
            elif keyword == "*END":
                if net is not None:
                    checked += 1
                    parents = net["parents"]
                    roots = {find(parents, pin) if pin in parents else pin for pin in net["pins"]}
                    if len(roots) > 1:
                        split.append((net["name"], len(roots)))
                net = None
                section = None
            elif section == "map" and keyword.startswith("*") and len(fields) == 2:
                names[keyword] = fields[1]
            elif net is not None and section == "*CONN" and keyword in ("*I", "*P"):
                net["pins"].append(fields[1])
            elif net is not None and section == "*RES" and len(fields) >= 4:
                parents = net["parents"]
                for node in fields[1:3]:
                    parents.setdefault(node, node)
                first, second = find(parents, fields[1]), find(parents, fields[2])
                if first != second:
                    parents[first] = second

    if checked == 0:
        print(f"SPLIT NETS FAIL: no net matching {args.nets} in {args.spef}")
        return 1
    for name, pieces in split:
        print(f"  {name} falls into {pieces} pieces")
    if args.out:
        with open(args.out, "w") as file:
            file.writelines(f"{name}\n" for name, _ in split)
    print(f"{checked} nets matching {args.nets}, {len(split)} split")
    return 0


if __name__ == "__main__":
    sys.exit(main())
