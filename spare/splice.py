# Spare wiring spliced into the placed database
import os
import sys

import odb

out = os.environ["BUILD_DIR"]

target_db = odb.dbDatabase.create()
odb.read_db(target_db, f"{out}/6_1_placed.odb")
source_db = odb.dbDatabase.create()
odb.read_db(source_db, f"{out}/6_2_routed_scratch.odb")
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


# Copy each spare net's wire and compare its shapes with the route
decoder = odb.dbWireDecoder
copied = 0
count = 0
for net in source.getNets():
    if not net.getName().startswith("spare_"):
        continue
    wire = net.getWire()
    target_net = target.findNet(net.getName())
    if wire is None or target_net is None:
        sys.exit(f"Error: spare net {net.getName()} is missing in one of the databases")
    if target_net.getWire() is not None:
        sys.exit(f"Error: spare net {net.getName()} is already routed in the placed database")
    reader = decoder()
    reader.begin(wire)
    while (opcode := reader.next()) != decoder.END_DECODE:
        if opcode in (decoder.ITERM, decoder.BTERM):
            sys.exit(f"Error: the wire of {net.getName()} names a pin, which a copy cannot carry")
    copy = odb.dbWire.create(target_net)
    copy.append(wire)
    routed = shapes(wire)
    if shapes(copy) != routed:
        sys.exit(f"Error: the copy of {net.getName()} differs from its route")
    copied += 1
    count += len(routed)
print(f"Spares: {copied} spare nets spliced, {count} shapes, each equal to its route")
odb.write_db(target_db, f"{out}/6_eco.odb")
