# Changed nets routed around held wiring
import os
import re
import sys

import odb
from openroad import Design, Tech

out = os.environ["BUILD_DIR"]
threads = os.environ["NUM_CORES"]
name = os.environ["ROUTE_NAME"]
with open(os.environ["ROUTE_NETS"]) as listing:
    changed = {line.strip() for line in listing if line.strip()}

# Read the kit and the edited layout
# The router runs in a scratch session from the DEF, since from the database it stops
tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source flow/common.tcl")
for lef in tcl("list $tech_lef $std_lef {*}[macro_lefs] {*}$block_lefs").split():
    tech.readLef(lef)
design.readDef(f"{out}/6_1_edited.def")
block = design.getBlock()
missing = sorted(changed - {net.getName() for net in block.getNets()})
if missing:
    sys.exit(f"Error: {len(missing)} listed nets are not in the design, first {missing[0]}")

# Hold every other net as special wiring, and clear the changed nets' old wiring
# Each via goes in at its origin, the centre of its cut.
held = 0
shapes = 0
cleared = 0
for net in block.getNets():
    wire = net.getWire()
    if net.getName() in changed:
        if wire is not None:
            odb.dbWire.destroy(wire)
            cleared += 1
        continue
    if net.isSpecial():
        continue
    if wire is not None:
        special = odb.dbSWire.create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                box = item.getBox()
                if item.isVia():
                    via = item.getTechVia() or item.getVia()
                    x, y = item.getViaXY()
                    odb.dbSBox.create(special, via, x, y, "NONE")
                else:
                    odb.dbSBox.create(special, item.getTechLayer(), box.xMin(), box.yMin(), box.xMax(),
                                      box.yMax(), "NONE")
                shapes += 1
        odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
print(f"Metal: {held} nets held as {shapes} special shapes, {len(changed)} changed nets to route,"
      f" {cleared} of them cleared of their old wiring")

# Keep the changed nets off the places where an earlier round broke a spacing rule
# The router keeps spacing to held wiring only as it sees it in this session, and the
# check of the spliced database found gaps that it had passed.
obstructions = f"{out}/obstructions.txt"
count = 0
if os.path.exists(obstructions):
    with open(obstructions) as listing:
        for line in listing:
            layer, *box = line.split()
            x0, y0, x1, y1 = (int(round(float(value) * block.getDbUnitsPerMicron())) for value in box)
            odb.dbObstruction_create(block, tech.getDB().getTech().findLayer(layer), x0, y0, x1, y1)
            count += 1
print(f"Metal: {count} obstructions from earlier rounds")

# Route the changed nets
tcl(f"set_thread_count {threads}")
tcl("set_routing_layers -signal [join $routing_layers -]")
tcl(f"global_route -congestion_report_file {out}/reports/{name}_congestion.rpt -verbose")
tcl(f"detailed_route -output_drc {out}/reports/{name}_drc.rpt -drc_report_iter_step 1"
    " -droute_end_iter $route_end_iteration -verbose 1")
with open(f"{out}/reports/{name}_drc.rpt") as report:
    violations = sum(1 for line in report if line.startswith("violation type"))
# The router counts spacing to held wiring as it sees it here, which is not always as the
# check of the spliced database sees it (run p29), so its count is reported and that check
# decides
print(f"Metal: {violations} routing violations after the route, as the router sees held wiring")
unrouted = sorted(net.getName() for net in block.getNets() if net.getName() in changed and net.getWire() is None)
if unrouted:
    sys.exit(f"Error: {len(unrouted)} changed nets left unrouted, first {unrouted[0]}")

# Check the antenna rules on the changed nets
tcl(f"check_antennas -report_file {out}/reports/{name}_antennas.txt")
flagged = set()
current = None
with open(f"{out}/reports/{name}_antennas.txt") as report:
    for line in report:
        if match := re.match(r"^Net:\s+(\S+)", line):
            current = match.group(1)
        elif "VIOLATED" in line and current is not None:
            flagged.add(current)
with open(f"{out}/{name}_antenna_nets.txt", "w") as listing:
    for net in sorted(flagged):
        listing.write(net + "\n")
print(f"Metal: {len(flagged)} nets break an antenna rule{': ' + ', '.join(sorted(flagged)) if flagged else ''}")
design.writeDb(f"{out}/6_2_{name}_scratch.odb")
print(f"Metal: {len(changed)} changed nets routed")
