# Telemetry gates wired from spares
import os
import sys

import odb
from openroad import Design, Tech

start = os.environ["START_DB"]
out = os.environ["BUILD_DIR"]

tech = Tech()
design = Design(tech)
design.readDb(start)
block = design.getBlock()


def read_table(path):
    with open(path) as table:
        header = table.readline().split()
        if header != ["instance", "pin", "net"]:
            sys.exit(f"Error: {path} does not start with the header instance, pin, net")
        return [line.rstrip("\n").split("\t") for line in table if line.strip()]


# Read the connections and any diodes that the trial route asked for
rows = read_table(f"{out}/connections.tsv")
diodes = f"{out}/diodes.tsv"
if os.path.exists(diodes):
    extra = read_table(diodes)
    print(f"Metal: {len(extra)} diode connections from diodes.tsv")
    rows += extra

# Move each pin to its net
# Only cells that are already placed are connected, and a spare's input leaves its tie net
created = 0
for instance, pin, name in rows:
    inst = block.findInst(instance)
    if inst is None:
        sys.exit(f"Error: no instance {instance}")
    iterm = inst.findITerm(pin)
    if iterm is None:
        sys.exit(f"Error: {instance} has no pin {pin}")
    net = block.findNet(name)
    if net is None:
        net = odb.dbNet.create(block, name)
        net.setSigType("SIGNAL")
        created += 1
    old = iterm.getNet()
    if old is not None:
        iterm.disconnect()
    iterm.connect(net)
    print(f"Metal: {instance}/{pin} from {old.getName() if old else 'no net'} to {name}")
print(f"Metal: {len(rows)} pins connected, {created} nets created")

# Refuse a tie net left without its tie cell's load or a net left without a driver
for net in block.getNets():
    if net.isSpecial():
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] + \
              [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if loads and not drivers:
        sys.exit(f"Error: net {net.getName()} has loads and no driver")
    if len(drivers) > 1 and not any(bterm for bterm in net.getBTerms()):
        sys.exit(f"Error: net {net.getName()} has {len(drivers)} drivers")
design.writeDb(f"{out}/6_1_edited.odb")
design.evalTclString(f"write_def {out}/6_1_edited.def")
print("Metal: edited database and its DEF written")
