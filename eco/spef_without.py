#!/usr/bin/env python3
# Parasitics without the listed nets

import sys

spef, names_file, out = sys.argv[1:4]
names = set(line.strip() for line in open(names_file) if line.strip())
index_of = {}
dropped = 0
kept = 0
with open(spef) as source, open(out, "w") as target:
    in_map = False
    skipping = False
    for line in source:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
            parts = line.split()
            if len(parts) == 2 and parts[0][1:].isdigit():
                index_of[parts[0]] = parts[1].replace("\\", "")
            else:
                in_map = False
        if line.startswith("*D_NET"):
            net = line.split()[1]
            net = index_of.get(net, net).replace("\\", "")
            skipping = net in names
            dropped += skipping
            kept += not skipping
        if not skipping:
            target.write(line)
        if skipping and line.startswith("*END"):
            skipping = False
print(f"SPEF: {dropped} nets left out, {kept} kept, of {len(names)} listed")
if dropped == 0 and names:
    sys.exit("SPEF ERROR: none of the listed nets is in the parasitics")
