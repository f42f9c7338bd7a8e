# Used spares from the change's connections
import os
import re
import sys

import odb

out = os.environ["BUILD_DIR"]
db = odb.dbDatabase.create()
odb.read_db(db, f"{out}/6_eco.odb")
block = db.getChip().getBlock()

# Read the connections and any diodes that the trial routes added
rows = []
for name in ("connections.tsv", "diodes.tsv"):
    path = f"{out}/{name}"
    if not os.path.exists(path):
        continue
    with open(path) as table:
        if table.readline().split() != ["instance", "pin", "net"]:
            sys.exit(f"Error: {path} does not start with the header instance, pin, net")
        rows += [line.rstrip("\n").split("\t") for line in table if line.strip()]

# Write one row per connected pin of a spare, with its cell and group
with open(f"{out}/used_spares.tsv", "w") as table:
    table.write("instance\tcell\tgroup\tpin\tnet\n")
    count = 0
    for instance, pin, net in sorted(rows):
        match = re.fullmatch(r"spare_(\d+)_\w+", instance)
        if not match:
            continue
        inst = block.findInst(instance)
        if inst is None or inst.findITerm(pin).getNet() is None or inst.findITerm(pin).getNet().getName() != net:
            sys.exit(f"Error: {instance}/{pin} is not on {net} in 6_eco.odb")
        table.write(f"{instance}\t{inst.getMaster().getName()}\t{match.group(1)}\t{pin}\t{net}\n")
        count += 1
print(f"Metal: {count} spare pins of {len({row[0] for row in rows if row[0].startswith('spare_')})} used spares written")
