# Changed nets' wiring spliced into the edited database
import os
import sys

import odb

out = os.environ["BUILD_DIR"]
with open(os.environ["ROUTE_NETS"]) as listing:
    changed = {line.strip() for line in listing if line.strip()}

target_db = odb.dbDatabase.create()
odb.read_db(target_db, f"{out}/6_1_edited.odb")
source_db = odb.dbDatabase.create()
odb.read_db(source_db, f"{out}/6_2_{os.environ['ROUTE_NAME']}_scratch.odb")
target = target_db.getChip().getBlock()
source = source_db.getChip().getBlock()

# Check that both databases number layers and vias alike
# A wire refers to layers and vias by number, so its copy is only good where the numbers
# name the same objects
for kind, listing in (("layers", lambda db: [layer.getName() for layer in db.getTech().getLayers()]),
                      ("technology vias", lambda db: [via.getName() for via in db.getTech().getVias()]),
                      ("block vias", lambda db: [via.getName() for via in db.getChip().getBlock().getVias()])):
    if listing(target_db) != listing(source_db):
        sys.exit(f"Error: the two databases list their {kind} differently")


def shapes(wire):
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            box = item.getBox()
            name = (item.getTechVia() or item.getVia()).getName() if item.isVia() else item.getTechLayer().getName()
            found.append((name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(found)


# Copy each changed net's wire in place of its old one and compare its shapes with the route
decoder = odb.dbWireDecoder
count = 0
replaced = 0
for name in sorted(changed):
    net = source.findNet(name)
    target_net = target.findNet(name)
    if net is None or target_net is None or net.getWire() is None:
        sys.exit(f"Error: changed net {name} is missing or unrouted in one of the databases")
    wire = net.getWire()
    reader = decoder()
    reader.begin(wire)
    while (opcode := reader.next()) != decoder.END_DECODE:
        if opcode in (decoder.ITERM, decoder.BTERM):
            sys.exit(f"Error: the wire of {name} names a pin, which a copy cannot carry")
    if target_net.getWire() is not None:
        odb.dbWire.destroy(target_net.getWire())
        replaced += 1
    copy = odb.dbWire.create(target_net)
    copy.append(wire)
    routed = shapes(wire)
    if shapes(copy) != routed:
        sys.exit(f"Error: the copy of {name} differs from its route")
    count += len(routed)
print(f"Metal: {len(changed)} changed nets spliced, {replaced} of them in place of old wiring, {count} shapes,"
      " each equal to its route")
odb.write_db(target_db, f"{out}/6_eco.odb")
