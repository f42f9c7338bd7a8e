# Spare groups for the telemetry gates
import fnmatch
import itertools
import os
import re
import sys

import odb
from openroad import Design, Tech

start = os.environ["START_DB"]
out = os.environ["BUILD_DIR"]
os.makedirs(f"{out}/reports", exist_ok=True)

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
design.readDb(start)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
tcl("source spare/spares.tcl")
radius = 250 * dbu


def plain(name):
    return name.replace("\\", "")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def um(value):
    return f"{value / dbu:.1f}"


def where(point):
    return f"({um(point[0])} {um(point[1])})"


# Find the telemetry registers, their data nets and the mute registers
# Bit i of tlm_peak and tlm_drop belongs to element 2k + (i mod 2), so mute bit i mod 2
# gates it.
registers = {}
mutes = {}
for inst in block.getInsts():
    name = plain(inst.getName())
    if match := re.fullmatch(r"u_element_out\.tlm_(peak|drop)\[(\d)\]_reg", name):
        registers[f"{match.group(1)}{match.group(2)}"] = inst
    elif match := re.fullmatch(r"u_regs\.mute\[(\d)\]_reg", name):
        mutes[int(match.group(1))] = inst
if len(registers) != 8 or sorted(mutes) != [0, 1]:
    sys.exit(f"Error: found {len(registers)} telemetry registers and mute registers {sorted(mutes)}")
bits = []
for bit, inst in sorted(registers.items()):
    data = inst.findITerm("D").getNet()
    print(f"Metal: {plain(inst.getName())} at {where(centre(inst))}, D on {plain(data.getName())}")
    bits.append((bit, inst, data, int(bit[-1]) % 2))
mute_nets = {}
for index, inst in sorted(mutes.items()):
    mute_nets[index] = inst.findITerm("Q").getNet()
    print(f"Metal: {plain(inst.getName())} at {where(centre(inst))}, Q on {plain(mute_nets[index].getName())}")
telemetry = (sum(centre(inst)[0] for inst in registers.values()) // 8,
             sum(centre(inst)[1] for inst in registers.values()) // 8)
mute_point = (sum(centre(inst)[0] for inst in mutes.values()) // 2,
              sum(centre(inst)[1] for inst in mutes.values()) // 2)

# Measure the cover of every complete group
# As the spread check does: logic cells outside the groups, group centres as the mean of
# their cells' centres, Manhattan distance
groups = {}
for line in tcl("set text {}; dict for {group point} [spare_complete_groups [ord::get_db_block]]"
                " { append text \"$group $point\\n\" }; set text").splitlines():
    group, x, y = line.split()
    groups[int(group)] = (int(x), int(y))
physical = tcl("set spare_physical_masters").split()
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if inst.getName().startswith("spare_") or master.isBlock() or master.getType() != "CORE":
        continue
    if any(fnmatch.fnmatch(master.getName(), pattern) for pattern in physical):
        continue
    cells.append((plain(inst.getName()), centre(inst)))
covers = [(name, frozenset(group for group, point in groups.items() if distance(point, cell) <= radius))
          for name, cell in cells]
print(f"Metal: {len(cells)} logic cells, {len(groups)} complete groups of unused spares")


def uncovered(removed):
    return [name for name, covering in covers if covering <= removed]


# Every pin of a function slot
# A slot takes the telemetry bit, the mute bit and drives the register's D. An inverter
# gives the NOR-type cells the bit's complement; a nand2 with joined inputs serves as one.
slots = [
    ("mux", {"A0": "bit", "S": "mute", "X": "out"}, None),
    ("nor0", {"A": "inverted", "B": "mute", "Y": "out"}, "inverter"),
    ("nor1", {"A": "inverted", "B": "mute", "Y": "out"}, "inverter"),
    ("a21oi", {"A1": "inverted", "A2": "inverted", "B1": "mute", "Y": "out"}, "inverter"),
]
inverters = [("inv0", {"A": "bit", "Y": "inverted"}), ("inv1", {"A": "bit", "Y": "inverted"}),
             ("nand0", {"A": "bit", "B": "bit", "Y": "inverted"}),
             ("nand1", {"A": "bit", "B": "bit", "Y": "inverted"})]
repeater = ("buf", {"A": "mute", "X": "repeated"})

# Collect the Metal2 of every net in bins of 10 um
metal2 = tech.getDB().getTech().findLayer("Metal2")
bin_size = 10 * dbu
bins = {}


def add_box(name, box):
    for bin_x in range(box[0] // bin_size, box[2] // bin_size + 1):
        for bin_y in range(box[1] // bin_size, box[3] // bin_size + 1):
            bins.setdefault((bin_x, bin_y), []).append((name, box))


count = 0
for net in block.getNets():
    name = net.getName()
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    via = item.getTechVia() or item.getVia()
                    x, y = item.getViaXY()
                    for box in via.getBoxes():
                        if box.getTechLayer() == metal2:
                            add_box(name, (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
                            count += 1
                elif item.getTechLayer() == metal2:
                    box = item.getBox()
                    add_box(name, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                    count += 1
    for special in net.getSWires():
        for box in special.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for via_box in via.getBoxes():
                    if via_box.getTechLayer() == metal2:
                        add_box(name, (x + via_box.xMin(), y + via_box.yMin(), x + via_box.xMax(), y + via_box.yMax()))
                        count += 1
            elif box.getTechLayer() == metal2:
                add_box(name, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                count += 1
print(f"Metal: {count} Metal2 shapes collected")


def pin_boxes(iterm):
    return [(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()) for _, rect in iterm.getGeometries()]


def blockers(iterm, rerouted):
    # Return the held nets whose Metal2 touches a pin
    found = set()
    for pin in pin_boxes(iterm):
        for bin_x in range(pin[0] // bin_size, pin[2] // bin_size + 1):
            for bin_y in range(pin[1] // bin_size, pin[3] // bin_size + 1):
                for name, box in bins.get((bin_x, bin_y), []):
                    if name not in rerouted and box[0] <= pin[2] and pin[0] <= box[2] \
                            and box[1] <= pin[3] and pin[1] <= box[3]:
                        found.add(plain(name))
    return sorted(found)


# Map the functions of one group, using only pins clear of held Metal2
def map_group(group, group_bits, mute_net, rerouted, repeat):
    chosen = []
    unusable = []
    free_inverters = list(inverters)

    def clear(kind, pins):
        inst = block.findInst(f"spare_{group}_{kind}")
        problems = []
        for pin in pins:
            iterm = inst.findITerm(pin)
            own = {iterm.getNet().getName()} if iterm.getNet() is not None else set()
            held = blockers(iterm, rerouted | own)
            if held:
                problems.append(f"{pin} under {', '.join(held[:3])}")
        if problems:
            unusable.append(f"spare_{group}_{kind}: {'; '.join(problems)}")
        return not problems

    for kind, pins, needs in slots:
        if len(chosen) == len(group_bits):
            break
        if not clear(kind, pins):
            continue
        inverter = None
        if needs:
            while free_inverters:
                candidate = free_inverters.pop(0)
                if clear(*candidate):
                    inverter = candidate
                    break
            if inverter is None:
                continue
        chosen.append((kind, pins, inverter))
    buffer = None
    if repeat and clear(*repeater):
        buffer = repeater
    return chosen, buffer, unusable


# Order the candidate groups by distance from the telemetry registers
order = sorted(groups, key=lambda group: distance(groups[group], telemetry))
print("Metal: groups by distance from the telemetry registers, with the cells that each alone would uncover")
for group in order[:12]:
    print(f"  group {group:2d} at {where(groups[group])}: {um(distance(groups[group], telemetry))} um,"
          f" {len(uncovered(frozenset([group])))} cells uncovered without it")
eligible = [group for group in order if not uncovered(frozenset([group]))]

# Take the nearest pair that keeps the cover and maps all eight functions
# The group nearer the mute registers takes its mute bit straight from the register and
# repeats the other through its buf_4 to the farther group, since the mute registers stand
# about 1.1 mm from the telemetry registers and a flop drives at most 0.3 pF. That group
# must stand within 800 um of them: the mute nets already carry about 0.085 pF, and 800 um
# of wire adds about 0.14 pF, 0.16 pF with sign-off's slow spread.
mute_reach = 800 * dbu
data_nets = {bit[2].getName() for bit in bits}
mute_names = {net.getName() for net in mute_nets.values()}
plan = None
pairs = sorted(itertools.combinations(eligible[:8], 2),
               key=lambda pair: (distance(groups[pair[0]], telemetry) + distance(groups[pair[1]], telemetry), pair))
for pair in pairs:
    lost = uncovered(frozenset(pair))
    if lost:
        print(f"Metal: groups {pair[0]} and {pair[1]} together would uncover {len(lost)} cells, first {lost[0]}")
        continue
    ties = {net.getName() for group in pair for net in block.getNets()
            if re.fullmatch(rf"spare_{group}_low\d+", net.getName())}
    rerouted = data_nets | mute_names | ties
    near_bits = [bit for bit in bits if bit[3] == 0]
    far_bits = [bit for bit in bits if bit[3] == 1]
    for near, far in sorted(itertools.permutations(pair), key=lambda roles: distance(groups[roles[0]], mute_point)):
        if distance(groups[near], mute_point) > mute_reach:
            print(f"Metal: group {near} stands {um(distance(groups[near], mute_point))} um from the mute registers,"
                  f" beyond {um(mute_reach)} um")
            continue
        near_map, buffer, near_unusable = map_group(near, near_bits, mute_nets[0], rerouted, True)
        far_map, _, far_unusable = map_group(far, far_bits, mute_nets[1], rerouted, False)
        for problem in near_unusable + far_unusable:
            print(f"Metal: not clear, {problem}")
        if len(near_map) == 4 and len(far_map) == 4 and buffer:
            plan = (near, far, near_map, far_map, buffer, near_bits, far_bits)
            break
        print(f"Metal: groups {near} with the repeater and {far} give {len(near_map)} and {len(far_map)} functions,"
              f" repeater {'clear' if buffer else 'not clear'}")
    if plan:
        break
if plan is None:
    sys.exit("Error: no pair of groups keeps the cover and maps the eight functions on clear pins")
near, far, near_map, far_map, buffer, near_bits, far_bits = plan
print(f"Metal: groups {near} at {where(groups[near])} and {far} at {where(groups[far])} chosen,"
      f" {um(distance(groups[near], telemetry))} and {um(distance(groups[far], telemetry))} um from the telemetry"
      f" registers, no cell uncovered without both")

# Write the connections
# One line a pin: instance, pin, net. A net named here that does not exist is created.
rows = []
for group, mapping, group_bits, mute_net in ((near, near_map, near_bits, mute_nets[0]),
                                              (far, far_map, far_bits, None)):
    if mute_net is None:
        mute_name = "telemetry_mute1_repeated"
    else:
        mute_name = mute_net.getName()
    for (kind, pins, inverter), (bit, register, data, _) in zip(mapping, group_bits):
        nets = {"bit": data.getName(), "mute": mute_name, "out": f"telemetry_{bit}_gated",
                "inverted": f"telemetry_{bit}_inverted"}
        for pin, role in pins.items():
            rows.append((f"spare_{group}_{kind}", pin, nets[role]))
        if inverter:
            for pin, role in inverter[1].items():
                rows.append((f"spare_{group}_{inverter[0]}", pin, nets[role]))
        rows.append((register.getName(), "D", nets["out"]))
rows.append((f"spare_{near}_buf", "A", mute_nets[1].getName()))
rows.append((f"spare_{near}_buf", "X", "telemetry_mute1_repeated"))
with open(f"{out}/connections.tsv", "w") as table:
    table.write("instance\tpin\tnet\n")
    for row in rows:
        table.write("\t".join(row) + "\n")
print(f"Metal: {len(rows)} pin connections written to connections.tsv")

# Check every pin that the change connects against held Metal2
# The telemetry registers' D pins and the mute registers' Q pins cannot be chosen, so a
# blocked one is reported for the trial route to judge.
def find(instance):
    return block.findInst(instance) or next(inst for inst in block.getInsts() if plain(inst.getName()) == instance)


new_nets = {net for _, _, net in rows}
tie_nets = {find(instance).findITerm(pin).getNet().getName() for instance, pin, _ in rows
            if instance.startswith("spare_") and find(instance).findITerm(pin).getNet() is not None
            and find(instance).findITerm(pin).getNet().getName().startswith("spare_")}
rerouted = new_nets | data_nets | mute_names | tie_nets
blocked = 0
for instance, pin, _ in rows + [(plain(mutes[index].getName()), "Q", None) for index in (0, 1)]:
    held = blockers(find(instance).findITerm(pin), rerouted)
    if held:
        blocked += 1
        print(f"Metal: {instance}/{pin} under the Metal2 of {', '.join(held)}")
print(f"Metal: {blocked} connected pins under held Metal2")
