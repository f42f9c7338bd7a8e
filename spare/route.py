# Spare nets routed around held wiring
import os
import sys

import odb
from openroad import Design, Tech

out = os.environ["BUILD_DIR"]
threads = os.environ["NUM_CORES"]

# Read the kit and the placed layout
# The router runs in a scratch session from the DEF, since from the database it stops. No
# timing is read: the spare nets carry only ties.
tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source flow/common.tcl")
for lef in tcl("list $tech_lef $std_lef {*}[macro_lefs] {*}$block_lefs").split():
    tech.readLef(lef)
design.readDef(f"{out}/6_1_placed.def")
block = design.getBlock()

# Hold every start net as special wiring
# The router moves neighbours and clock trunks, whatever their wire type, unless their
# shapes are special wires. Each via goes in at its origin, the centre of its cut.
held = 0
shapes = 0
for net in block.getNets():
    if net.getName().startswith("spare_") or net.isSpecial():
        continue
    wire = net.getWire()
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
spare_nets = [net for net in block.getNets() if net.getName().startswith("spare_")]
print(f"Spares: {held} start nets held as {shapes} special shapes, {len(spare_nets)} spare nets to route")
if not spare_nets:
    sys.exit("Error: no spare nets")

# Route the spare nets
tcl(f"set_thread_count {threads}")
tcl("set_routing_layers -signal [join $routing_layers -]")
tcl(f"global_route -congestion_report_file {out}/reports/spare_congestion.rpt -verbose")
iterations = os.environ.get("SPARE_ROUTE_ITERATIONS", "$route_end_iteration")
tcl(f"detailed_route -output_drc {out}/reports/spare_drc.rpt -drc_report_iter_step 1 -droute_end_iter {iterations}"
    " -verbose 1")
with open(f"{out}/reports/spare_drc.rpt") as report:
    violations = sum(1 for line in report if line.startswith("violation type"))
if violations:
    sys.exit(f"Error: {violations} routing violations remain, listed in reports/spare_drc.rpt")
unrouted = [net.getName() for net in spare_nets if net.getWire() is None]
if unrouted:
    sys.exit(f"Error: {len(unrouted)} spare nets left unrouted, first {unrouted[0]}")
design.writeDb(f"{out}/6_2_routed_scratch.odb")
print(f"Spares: {len(spare_nets)} spare nets routed")
