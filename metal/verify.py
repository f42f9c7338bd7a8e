#!/usr/bin/env python3
# Changed nets checked for opens in the extraction
import sys

spef_path, listing = sys.argv[1:3]
with open(listing) as names:
    changed = {line.strip() for line in names if line.strip()}

# Read each changed net's pins and resistors
names = {}
nets = {}
section = None
current = None
with open(spef_path) as spef:
    for line in spef:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "*NAME_MAP":
            section = "map"
        elif fields[0] == "*D_NET":
            name = names.get(fields[1], fields[1])
            current = {"pins": set(), "edges": []} if name in changed else None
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
missing = sorted(changed - nets.keys())
for name in missing:
    print(f"missing: {name} is not in the extraction")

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
print(f"Metal: {len(nets)} of {len(changed)} changed nets extracted, {len(broken)} open")
sys.exit(1 if broken or missing else 0)
