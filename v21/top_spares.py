# Spare groups at the 150 MHz top, before the clock tree
import bisect
import fnmatch
import math
import os
import sys

import odb
from openroad import Design, Tech

start = os.environ["SPARE_INPUT"]
out = os.environ["BUILD_DIR"]
os.makedirs(f"{out}/reports", exist_ok=True)

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
design.readDb(start)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
tcl(f"source flow/settings/{os.environ['LEVEL']}.tcl")
tcl("source spare/spares.tcl")


def um(value):
    return value / dbu


def tcl_lines(script):
    return [line.split() for line in tcl(script).splitlines() if line.strip()]


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# Rules of release 1.2's top
radius = 300 * dbu
grid_reach = 250 * dbu
search_um = 60
fill_search_um = 200
group_box = 20 * dbu
wide_group_box = 30 * dbu
chain_clock = "clk"
chain_count = 4
scan_port_base = 20

kinds = tcl_lines("set text {}; foreach {kind cell} $spare_kinds { append text \"$kind $cell\\n\" }; set text")
tie_cell = tcl("set spare_tie_cell")
tie_count = int(tcl("set spare_tie_count"))
max_fanout = int(tcl("set spare_max_fanout"))
members = kinds + [[f"tie{n}", tie_cell] for n in range(tie_count)]
masters = {cell: design.getDb().findMaster(cell) for cell in {cell for _, cell in members}}
for cell, master in masters.items():
    if master is None:
        sys.exit(f"Error: no cell {cell} in the library")

# Regions, and the channels where no group may stand
regions = []
for name, *box in tcl_lines("set text {}; foreach {name box} [spare_regions [ord::get_db_block]] "
                            "{ append text \"$name $box\\n\" }; set text"):
    regions.append((name, [int(value) for value in box]))
channels = [[int(value) for value in box] for box in
            tcl_lines("set text {}; foreach box [spare_closed_channels [ord::get_db_block]] "
                      "{ append text \"$box\\n\" }; set text")]


def region_of(point):
    return next((name for name, box in regions if inside(point, box)), "none")


# Logic cells
physical = tcl("set spare_physical_masters").split()
logic = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() != "CORE":
        continue
    if any(fnmatch.fnmatch(master.getName(), pattern) for pattern in physical):
        continue
    logic.append(centre(inst))
print(f"Spares: {len(logic)} logic cells")

# Find the clock, its registers and the core reset
# A register is on clk when its clock pin hangs on the port's net, or on a clock gate's
# output whose gate hangs on it. The core reset is the net at the root of the buffers that
# drive the reset pins of those registers.
clock_net = block.findBTerm(chain_clock).getNet()
clock_nets = {clock_net.getName()}
for iterm in clock_net.getITerms():
    gate_output = iterm.getInst().findITerm("GCLK")
    if iterm.isInputSignal() and gate_output is not None and gate_output.getNet() is not None:
        clock_nets.add(gate_output.getNet().getName())


def is_buffer(inst):
    return fnmatch.fnmatch(inst.getMaster().getName(), "sg13g2_buf_*")


registers = []
reset_roots = {}
for inst in block.getInsts():
    clock_pin = inst.findITerm("CLK")
    reset_pin = inst.findITerm("RESET_B")
    if clock_pin is None or clock_pin.getNet() is None or inst.findITerm("GCLK") is not None:
        continue
    if clock_pin.getNet().getName() not in clock_nets:
        continue
    registers.append(centre(inst))
    if reset_pin is None or reset_pin.getNet() is None:
        continue
    net = reset_pin.getNet()
    while True:
        driver = net.getFirstOutput()
        if driver is None or not is_buffer(driver.getInst()):
            break
        net = driver.getInst().findITerm("A").getNet()
    reset_roots[net.getName()] = reset_roots.get(net.getName(), 0) + 1
if not registers or not reset_roots:
    sys.exit(f"Error: {len(registers)} registers on {chain_clock}, {len(reset_roots)} reset roots")
reset_root = max(reset_roots, key=reset_roots.get)
print(f"Spares: {len(registers)} registers on {chain_clock}, {reset_roots[reset_root]} of them reset from "
      f"{reset_root}")

# List the core reset's nets, each with its driver's place and its loads
reset_nets = []
pending = [block.findNet(reset_root)]
while pending:
    net = pending.pop()
    driver = net.getFirstOutput()
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if driver is not None:
        reset_nets.append([net, centre(driver.getInst()), len(loads)])
    for load in loads:
        if is_buffer(load.getInst()):
            pending.append(load.getInst().findITerm("X").getNet())
print(f"Spares: the core reset has {len(reset_nets)} nets")

# Clock the flops in the register regions
# The top's registers stand in the north-west block and the west channel. A few of
# u_broadcast3's spill into the south margin's west end, where the tree's leaves come up
# to 0.45 ns after the mean: a stitched flop there missed shift hold from scan_en by
# 0.15 ns at fast, since sign-off times scan_en from the mean. Groups in the south margin
# therefore keep release 1.2's form, as in every other region.
clocked_regions = {"north_west", "west_channel"}
found = {name for name, box in regions if any(inside(point, box) for point in registers)}
print(f"Spares: regions with registers on {chain_clock}: {', '.join(sorted(found))};"
      f" clocked groups in {', '.join(sorted(clocked_regions))}")
if not clocked_regions <= found:
    sys.exit(f"Error: no register on {chain_clock} in {', '.join(sorted(clocked_regions - found))}")

# Free stretches of each row
rows = []
for row in block.getRows():
    box = row.getBBox()
    rows.append({"box": box, "y": box.yMin(), "x0": box.xMin(), "x1": box.xMax(),
                 "centre": (box.yMin() + box.yMax()) // 2, "site": row.getSite().getWidth(),
                 "orient": row.getOrient(), "blocked": []})
rows.sort(key=lambda row: (row["y"], row["x0"]))
row_starts = [row["y"] for row in rows]
row_height = max(row["box"].yMax() - row["box"].yMin() for row in rows)
macro_halo = 5 * dbu


def rows_over(y0, y1):
    first = bisect.bisect_left(row_starts, y0 - row_height)
    last = bisect.bisect_right(row_starts, y1)
    return [row for row in rows[first:last] if row["box"].yMax() > y0 and row["box"].yMin() < y1]


def block_box(x0, y0, x1, y1):
    for row in rows_over(y0, y1):
        if x1 > row["x0"] and x0 < row["x1"]:
            row["blocked"].append((x0, x1))


def merge(intervals):
    merged = []
    for left, right in sorted(tuple(interval) for interval in intervals):
        if merged and left <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], right)
        else:
            merged.append([left, right])
    return merged


for inst in block.getInsts():
    box = inst.getBBox()
    halo = macro_halo if inst.getMaster().isBlock() else 0
    block_box(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
for blockage in block.getBlockages():
    box = blockage.getBBox()
    block_box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
for row in rows:
    row["blocked"] = merge(row["blocked"])
    row["lefts"] = [left for left, _ in row["blocked"]]


def free_runs(row, x0, x1, taken):
    first = max(0, bisect.bisect_right(row["lefts"], x0) - 1)
    nearby = [interval for interval in row["blocked"][first:] if interval[0] < x1]
    runs = []
    cursor = max(x0, row["x0"])
    end = min(x1, row["x1"])
    for left, right in merge(nearby + taken):
        if right <= cursor:
            continue
        if left >= end:
            break
        if left > cursor:
            runs.append([cursor, left])
        cursor = max(cursor, right)
    if cursor < end:
        runs.append([cursor, end])
    return runs


def add_blocked(row, left, right):
    row["blocked"] = merge(row["blocked"] + [(left, right)])
    row["lefts"] = [interval[0] for interval in row["blocked"]]


def snap_up(value, row):
    offset = (value - row["x0"]) % row["site"]
    return value if offset == 0 else value + row["site"] - offset


# Pack one group around a centre, the widest cells first, each centre inside the box
def pack(point, box=group_box):
    half = box // 2
    window_rows = [row for row in rows_over(point[1] - half - row_height, point[1] + half + row_height)
                   if abs(row["centre"] - point[1]) <= half]
    if not window_rows:
        return None
    taken = {id(row): [] for row in window_rows}
    placed = {}
    for kind, cell in sorted(members, key=lambda member: -masters[member[1]].getWidth()):
        width = masters[cell].getWidth()
        best = None
        for row in window_rows:
            low = point[0] - half - width // 2
            high = point[0] + half + (width + 1) // 2
            for left, right in free_runs(row, low, high, taken[id(row)]):
                x = snap_up(left, row)
                while x + width <= right:
                    cost = abs(x + width // 2 - point[0]) + abs(row["centre"] - point[1])
                    if best is None or cost < best[0]:
                        best = (cost, row, x)
                    x += row["site"]
        if best is None:
            return None
        _, row, x = best
        taken[id(row)].append((x, x + width))
        placed[kind] = (row, x, cell)
    return placed


# Find the nearest spot around a point where a group fits
def search_spot(point, reach_um, box=group_box):
    step = 4 * dbu
    reach = reach_um * dbu // step
    candidates = []
    for dx in range(-reach, reach + 1):
        for dy in range(-reach, reach + 1):
            spot = (point[0] + dx * step, point[1] + dy * step)
            if abs(dx) + abs(dy) <= reach and not any(inside(spot, channel) for channel in channels):
                candidates.append((abs(dx) + abs(dy), spot))
    for _, spot in sorted(candidates):
        placed = pack(spot, box)
        if placed is not None:
            return spot, placed
    return None


def find_spot(point):
    return (search_spot(point, search_um) or search_spot(point, fill_search_um)
            or search_spot(point, fill_search_um, wide_group_box))


# Find the spot near an uncovered cell from which a group covers the most uncovered cells
def cover_spot(point, cells, box=group_box):
    step = 8 * dbu
    reach = fill_search_um * dbu // step
    best = None
    for dx in range(-reach, reach + 1):
        for dy in range(-reach, reach + 1):
            spot = (point[0] + dx * step, point[1] + dy * step)
            if abs(dx) + abs(dy) > reach or any(inside(spot, channel) for channel in channels):
                continue
            covered = sum(1 for cell in cells if distance(cell, spot) <= radius - dbu * 10)
            if best is not None and (covered, -abs(dx) - abs(dy)) <= best[0]:
                continue
            placed = pack(spot, box)
            if placed is not None:
                best = ((covered, -abs(dx) - abs(dy)), (spot, placed))
    return None if best is None else best[1]


# Place a group and tie its inputs
# A flop in a region with registers keeps its clock, reset and scan pins for the core clock,
# the core reset and its chain. Every other input goes to the nearest tie cell with room,
# and both diodes to the least loaded tie net.
def create_group(group, placed, clocked):
    instances = {}
    for kind, (row, x, cell) in placed.items():
        inst = odb.dbInst.create(block, masters[cell], f"spare_{group}_{kind}")
        inst.setOrient(row["orient"])
        inst.setLocation(x, row["y"])
        inst.setPlacementStatus("FIRM")
        add_blocked(row, x, x + masters[cell].getWidth())
        instances[kind] = inst
    ties = []
    for n in range(tie_count):
        tie = instances[f"tie{n}"]
        net = odb.dbNet.create(block, f"spare_{group}_low{n}")
        for iterm in tie.getITerms():
            if iterm.isOutputSignal():
                iterm.connect(net)
        ties.append([tie, net, 0])
    inputs = []
    for kind, inst in instances.items():
        if kind.startswith("tie") or kind.startswith("diode"):
            continue
        for iterm in inst.getITerms():
            if not iterm.isInputSignal():
                continue
            if clocked and kind == "flop" and iterm.getMTerm().getName() != "D":
                continue
            inputs.append(iterm)
    for iterm in inputs:
        pin = iterm.getBBox()
        open_ties = [tie for tie in ties if tie[2] < max_fanout - 1]
        choice = min(open_ties, key=lambda tie: abs(tie[0].getBBox().xMin() - pin.xMin())
                     + abs(tie[0].getBBox().yMin() - pin.yMin()))
        iterm.connect(choice[1])
        choice[2] += 1
    diode_tie = min(ties, key=lambda tie: tie[2])
    for kind in ("diode0", "diode1"):
        for iterm in instances[kind].getITerms():
            if iterm.getMTerm().getSigType() == "SIGNAL":
                iterm.connect(diode_tie[1])
                diode_tie[2] += 1
    return instances


def group_centre(instances):
    points = [centre(instances[kind]) for kind, _ in kinds]
    return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))


def nearest(point, candidates):
    return min((distance(point, other) for other in candidates), default=math.inf)


# Lay a grid over each region's whole area
# Later stages add cells where this stage finds none: in run t35 the route stage's repair
# put 19 repeaters 307 to 387 um from the nearest group, in a part of the area between
# u_partition3 and the keep-out that held no cell here. The grid therefore covers each
# region's box, so that every place where a cell can stand lies within grid_reach of a
# point, Manhattan, and within the radius of a group that stands up to 50 um from its
# point. Each region takes the fewest points that do so, in equal columns and lines.
def region_grid(box):
    width = box[2] - box[0]
    height = box[3] - box[1]
    best = None
    for lines in range(1, math.ceil(height / grid_reach) + 1):
        left = grid_reach - height / (2 * lines)
        if left <= 0:
            continue
        columns = max(1, math.ceil(width / (2 * left)))
        if best is None or columns * lines < best[0] * best[1]:
            best = (columns, lines)
    return best


points = []
for name, box in regions:
    cells = sum(1 for point in logic if inside(point, box))
    columns, lines = region_grid(box)
    for line in range(lines):
        for column in range(columns):
            points.append((name, (box[0] + (2 * column + 1) * (box[2] - box[0]) // (2 * columns),
                                  box[1] + (2 * line + 1) * (box[3] - box[1]) // (2 * lines))))
    print(f"Spares: region {name}, {cells} logic cells, grid {columns} x {lines} over"
          f" {um(box[2] - box[0]):.1f} x {um(box[3] - box[1]):.1f} um")

# Place a group at each grid point, then at the farthest cell still uncovered
groups = []
centres = []
for region, point in points:
    found = find_spot(point)
    if found is None:
        sys.exit(f"Error: no room for a group within {fill_search_um} um of {um(point[0]):.1f} {um(point[1]):.1f}")
    spot, placed = found
    clocked = region in clocked_regions
    instances = create_group(len(groups), placed, clocked)
    groups.append((region, spot, clocked, instances))
    centres.append(group_centre(instances))
    print(f"Spares: group {len(groups) - 1} in {region} at {um(spot[0]):.1f} {um(spot[1]):.1f},"
          f" {um(distance(spot, point)):.0f} um from its point, flop {'clocked' if clocked else 'clock tied low'}")


def uncovered():
    return [cell for cell in logic if nearest(cell, centres) > radius]


for extra in range(10):
    cells = uncovered()
    if not cells:
        break
    point = max(cells, key=lambda cell: nearest(cell, centres))
    region = region_of(point)
    print(f"Spares: {len(cells)} logic cells beyond {um(radius):.0f} um, a group goes to"
          f" {um(point[0]):.1f} {um(point[1]):.1f}")
    found = cover_spot(point, cells) or cover_spot(point, cells, wide_group_box)
    if found is None:
        sys.exit(f"Error: no room for a group near {um(point[0]):.1f} {um(point[1]):.1f}")
    spot, placed = found
    clocked = region in clocked_regions
    instances = create_group(len(groups), placed, clocked)
    groups.append((region, spot, clocked, instances))
    centres.append(group_centre(instances))
    print(f"Spares: group {len(groups) - 1} in {region} at {um(spot[0]):.1f} {um(spot[1]):.1f},"
          f" flop {'clocked' if clocked else 'clock tied low'}")
if uncovered():
    sys.exit(f"Error: {len(uncovered())} logic cells stay beyond {um(radius):.0f} um of a group")
print(f"Spares: {len(groups)} groups, every logic cell within {um(radius):.0f} um of one,"
      f" the farthest {um(max(nearest(cell, centres) for cell in logic)):.0f} um")


# Sample a path of waypoints in um every `step` um, in database units
def path_samples(waypoints, step):
    samples = []
    for (x0, y0), (x1, y1) in zip(waypoints, waypoints[1:]):
        length = abs(x1 - x0) + abs(y1 - y0)
        count = max(1, math.ceil(length / step))
        for index in range(count + 1):
            fraction = index / count
            samples.append((round((x0 + (x1 - x0) * fraction) * dbu), round((y0 + (y1 - y0) * fraction) * dbu)))
    return samples


# Cover the partitions' clock feeds
# The tree stage lays each partition's feed along a path that the settings fix, and the
# alignment pads it, so their buffers stand there only after this stage. Points along
# each path that lie in a region are covered like cells, within the radius less
# feed_margin for the pads that line up beside a feed buffer. Channels between
# partitions are in no region: their feed cells are left out by name. These groups keep
# release 1.2's form wherever they stand, since a clocked spare in the south margin failed
# shift hold in run t27 and a feed needs no flop.
feed_margin = 60 * dbu
feed_step_um = 20
feeds = tcl_lines("set text {}; dict for {clock paths} $block_clock_feeds { set root [dict get $paths root]; "
                  "dict for {pin path} $paths { if {$pin eq {root}} continue; "
                  "append text \"$clock $pin [concat {*}$root {*}[concat {*}$path]]\\n\" } }; set text")
feed_points = []
for clock, pin, *numbers in feeds:
    values = [float(value) for value in numbers]
    waypoints = list(zip(values[0::2], values[1::2]))
    samples = [point for point in path_samples(waypoints, feed_step_um) if region_of(point) != "none"]
    feed_points.extend(samples)
    print(f"Spares: feed {pin} of {clock}, {len(waypoints) - 1} legs, {len(samples)} points in regions")


def uncovered_feed():
    return [point for point in feed_points if nearest(point, centres) > radius - feed_margin]


feed_groups = []
for extra in range(20):
    cells = uncovered_feed()
    if not cells:
        break
    point = max(cells, key=lambda cell: nearest(cell, centres))
    region = region_of(point)
    print(f"Spares: {len(cells)} feed points beyond {um(radius - feed_margin):.0f} um, a group goes to"
          f" {um(point[0]):.1f} {um(point[1]):.1f}")
    found = cover_spot(point, cells) or cover_spot(point, cells, wide_group_box)
    if found is None:
        sys.exit(f"Error: no room for a group near the feed point {um(point[0]):.1f} {um(point[1]):.1f}")
    spot, placed = found
    instances = create_group(len(groups), placed, False)
    feed_groups.append(len(groups))
    groups.append((region, spot, False, instances))
    centres.append(group_centre(instances))
    print(f"Spares: group {len(groups) - 1} in {region} at {um(spot[0]):.1f} {um(spot[1]):.1f}"
          f" for the feeds, flop clock tied low")
if uncovered_feed():
    sys.exit(f"Error: {len(uncovered_feed())} feed points stay beyond {um(radius - feed_margin):.0f} um of a group")
print(f"Spares: {len(feed_groups)} groups for the feeds, every feed point within"
      f" {um(radius - feed_margin):.0f} um of a group, the farthest"
      f" {um(max((nearest(point, centres) for point in feed_points), default=0)):.0f} um")

# Clock and reset the flops in regions with registers
# Each takes the core clock at the port's net, where the tree stage finds its sinks, and
# the core reset from the nearest of its nets with room under the fanout limit
clocked_flops = [instances["flop"] for _, _, clocked, instances in groups if clocked]
for flop in clocked_flops:
    flop.findITerm("CLK").connect(clock_net)
    point = centre(flop)
    open_nets = [entry for entry in reset_nets if entry[2] < max_fanout] or reset_nets
    entry = min(open_nets, key=lambda entry: distance(point, entry[1]))
    flop.findITerm("RESET_B").connect(entry[0])
    entry[2] += 1
print(f"Spares: {len(clocked_flops)} flops on {chain_clock} and the core reset,"
      f" {len(groups) - len(clocked_flops)} with the clock tied low")


# Trace a chain from its scan input: the links, each a net and the scan input it feeds
def trace_chain(index):
    net = block.findBTerm(f"scan_in[{scan_port_base + index}]").getNet()
    links = []
    while True:
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        scan_loads = [iterm for iterm in loads if iterm.getMTerm().getName() == "SCD"]
        if len(scan_loads) > 1:
            sys.exit(f"Error: chain {index} forks on {net.getName()}")
        if scan_loads:
            links.append((net, scan_loads[0]))
            net = scan_loads[0].getInst().findITerm("Q").getNet()
            continue
        buffers = [iterm.getInst() for iterm in loads if iterm.getInst().getName().startswith("scan_in_buffer_")]
        if buffers:
            net = buffers[0].findITerm("X").getNet()
            continue
        return links


def link_cost(link, point):
    net, scan_input = link
    source = centre(net.getFirstOutput().getInst())
    target = centre(scan_input.getInst())
    return distance(source, point) + distance(point, target) - distance(source, target)


def is_gated(inst):
    driver = inst.findITerm("CLK").getNet().getFirstOutput()
    return driver is not None and driver.getInst().findITerm("GCLK") is not None


# Splice a flop ahead of a scan input, with a neighbour's scan enable
def splice(flop, net, scan_input, neighbour):
    output = odb.dbNet.create(block, f"{flop.getName()}_scan_q")
    flop.findITerm("Q").connect(output)
    flop.findITerm("SCD").connect(net)
    flop.findITerm("SCE").connect(neighbour.findITerm("SCE").getNet())
    scan_input.disconnect()
    scan_input.connect(output)
    return output


# Stitch the clocked flops into the core clock's chains
# The chains keep equal lengths, as the chain check expects, so each chain takes as many
# flops as its share of the new total, nearest links first. A flop goes ahead of a scan
# input, so that its output drives nothing but a scan input or a scan output.
chains = [trace_chain(index) for index in range(chain_count)]
lengths = [len(links) for links in chains]
total = sum(lengths) + len(clocked_flops)
room = [((index + 1) * total) // chain_count - (index * total) // chain_count - lengths[index]
        for index in range(chain_count)]
if min(room) < 0:
    sys.exit(f"Error: chains of {lengths} flops cannot take {len(clocked_flops)} more at equal lengths")
choices = sorted((min(link_cost(link, centre(flop)) for link in links), index, flop.getName())
                 for flop in clocked_flops for index, links in enumerate(chains))
chosen = {}
for cost, index, name in choices:
    if name not in chosen and room[index] > 0:
        chosen[name] = index
        room[index] -= 1

# End each chain on an ungated flop
# A chain's first and last flops are port registers, which sign-off holds within 0.5 ns of
# the clock's mean arrival. A telemetry counter there comes a gate and a leaf later than
# the mean (0.63 ns at slow in the first trial), so the nearest of the chain's spare flops
# takes the end instead.
added = 0
ends = 0
for index, links in enumerate(chains):
    members = [flop for flop in clocked_flops if chosen[flop.getName()] == index]
    first = links[0][1]
    if is_gated(first.getInst()) and members:
        flop = min(members, key=lambda flop: link_cost(links[0], centre(flop)))
        members.remove(flop)
        net, scan_input = links[0]
        added += link_cost(links[0], centre(flop))
        output = splice(flop, net, scan_input, scan_input.getInst())
        links[0:1] = [(net, flop.findITerm("SCD")), (output, scan_input)]
        ends += 1
        print(f"Spares: chain {index} starts on {flop.getName()} ahead of {first.getInst().getName()}")
    last = links[-1][1].getInst()
    if is_gated(last) and members:
        last_net = last.findITerm("Q").getNet()
        port_buffer = next(iterm for iterm in last_net.getITerms()
                           if iterm.isInputSignal() and iterm.getInst().getName().startswith("scan_out_buffer_"))
        flop = min(members, key=lambda flop: distance(centre(last), centre(flop)))
        members.remove(flop)
        added += 2 * distance(centre(last), centre(flop))
        splice(flop, last_net, port_buffer, last)
        ends += 1
        print(f"Spares: chain {index} ends on {flop.getName()} after {last.getName()}")
    for flop in members:
        point = centre(flop)
        position = min(range(len(links)), key=lambda position: link_cost(links[position], point))
        net, scan_input = links[position]
        added += link_cost(links[position], point)
        output = splice(flop, net, scan_input, scan_input.getInst())
        links[position:position + 1] = [(net, flop.findITerm("SCD")), (output, scan_input)]
for index in range(chain_count):
    spares = sum(1 for chain in chosen.values() if chain == index)
    print(f"Spares: chain {index} on {chain_clock}, {lengths[index]} flops and {spares} spare flops")
print(f"Spares: {ends} chain ends moved to spare flops, {um(added):.0f} um of scan wire added")

# Report the groups
with open(f"{out}/reports/spare_groups.tsv", "w") as file:
    file.write("group\tregion\tx\ty\tflop\tchain\tcover\n")
    for number, (region, spot, clocked, instances) in enumerate(groups):
        flop = instances["flop"].getName()
        file.write(f"{number}\t{region}\t{um(spot[0]):.1f}\t{um(spot[1]):.1f}\t"
                   f"{'clocked' if clocked else 'tied'}\t{chosen.get(flop, '-')}\t"
                   f"{'feeds' if number in feed_groups else 'logic'}\n")

# Connect the supplies and check the placement
tcl("global_connect")
tcl("check_placement -verbose")
design.writeDb(f"{out}/4_scan.odb")
print(f"Spares: {len(groups)} groups placed")
