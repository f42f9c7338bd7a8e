# Changed nets from the connectivity of two databases
import sys

import odb


def connectivity(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    nets = {}
    for net in db.getChip().getBlock().getNets():
        if net.isSpecial():
            continue
        pins = {f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()}
        pins |= {bterm.getName() for bterm in net.getBTerms()}
        nets[net.getName()] = frozenset(pins)
    return nets


# Compare every net's pins
start, changed, listing = sys.argv[1:4]
before = connectivity(start)
after = connectivity(changed)
names = sorted(name for name in before.keys() | after.keys() if before.get(name) != after.get(name))
new = [name for name in names if name not in before]
gone = [name for name in names if name not in after]
with open(listing, "w") as output:
    for name in names:
        output.write(name + "\n")
print(f"Metal: {len(before)} nets before, {len(after)} after, {len(names)} changed:"
      f" {len(new)} new, {len(gone)} removed, {len(names) - len(new) - len(gone)} with other pins")
for name in names:
    state = "new" if name in new else "removed" if name in gone else "pins changed"
    print(f"  {name}: {state}")
if not names:
    sys.exit("Error: the two databases connect every net alike")
