#!/usr/bin/env python3
# Group diodes for the nets that break an antenna rule
import re
import sys

flagged_path, connections_path, diodes_path = sys.argv[1:4]
with open(flagged_path) as listing:
    flagged = [line.strip() for line in listing if line.strip()]
with open(connections_path) as table:
    rows = [line.rstrip("\n").split("\t") for line in table][1:]
taken = []
try:
    with open(diodes_path) as table:
        taken = [line.rstrip("\n").split("\t") for line in table][1:]
except FileNotFoundError:
    pass

# Take a free diode of the group whose spare the net reaches
groups = sorted({int(re.match(r"spare_(\d+)_", instance).group(1)) for instance, _, _ in rows
                 if instance.startswith("spare_")})
used = {instance for instance, _, _ in taken}
for net in flagged:
    reached = [int(match.group(1)) for instance, _, name in rows
               if name == net and (match := re.match(r"spare_(\d+)_", instance))]
    diode = None
    for group in reached + groups:
        for index in (0, 1):
            if f"spare_{group}_diode{index}" not in used:
                diode = f"spare_{group}_diode{index}"
                break
        if diode:
            break
    if diode is None:
        sys.exit(f"Error: no free diode left for {net}")
    used.add(diode)
    taken.append([diode, "A", net])
    print(f"Metal: {diode} goes on {net}")
with open(diodes_path, "w") as table:
    table.write("instance\tpin\tnet\n")
    for row in taken:
        table.write("\t".join(row) + "\n")
