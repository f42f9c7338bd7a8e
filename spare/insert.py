# Spare groups on a routed database
import bisect
import fnmatch
import math
import os
import sys

import odb
from openroad import Design, Tech

level = os.environ["LEVEL"]
start = os.environ["START_DIR"]
out = os.environ["BUILD_DIR"]
os.makedirs(f"{out}/reports", exist_ok=True)

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
design.readDb(f"{start}/7_final.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
tcl("source spare/spares.tcl")


def um(value):
    return value / dbu


def tcl_lines(script):
    return [line.split() for line in tcl(script).splitlines() if line.strip()]


# Rules by level
# Groups stand on a grid whose pitch keeps every cell of a region within the spread
# radius of a grid point, less the distance that a group may move from its point
radius = {"dbf_partition": 250, "dbf_top": 300}[level] * dbu
pitch = {"dbf_partition": 200, "dbf_top": 250}[level] * dbu
search_um = 60
fill_search_um = 200
flop_reach = 100 * dbu
group_box = 20 * dbu
wide_group_box = 30 * dbu
via_clearance = int(0.21 * dbu)

kinds = [line for line in tcl_lines("set text {}; foreach {kind cell} $spare_kinds { append text \"$kind $cell\\n\" }; set text")]
tie_cell = tcl("set spare_tie_cell")
tie_count = int(tcl("set spare_tie_count"))
max_fanout = int(tcl("set spare_max_fanout"))
members = kinds + [[f"tie{n}", tie_cell] for n in range(tie_count)]
masters = {cell: db_master for cell in {cell for _, cell in members}
           for db_master in [design.getDb().findMaster(cell)]}
for cell, master in masters.items():
    if master is None:
        sys.exit(f"Error: no cell {cell} in the library")

# Remove the fillers
tcl("remove_fillers")
print(f"Spares: {len(block.getInsts())} cells after fill is removed")

# Regions, and the channels where no group may stand
regions = []
region_script = "set text {}; foreach {name box} [spare_regions [ord::get_db_block]] { append text \"$name $box\\n\" }; set text"
for name, *box in tcl_lines(region_script):
    regions.append((name, [int(value) for value in box]))
channel_script = "set text {}; foreach box [spare_closed_channels [ord::get_db_block]] { append text \"$box\\n\" }; set text"
channels = [[int(value) for value in box] for box in tcl_lines(channel_script)]


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# Logic cells, without the partitions' clock feeds in the closed channels
physical = tcl("set spare_physical_masters").split()
feeds = tcl("set spare_feed_patterns").split()


def is_logic(inst):
    master = inst.getMaster()
    if master.isBlock() or master.getType() != "CORE":
        return False
    return not any(fnmatch.fnmatch(master.getName(), pattern) for pattern in physical)


logic = []
for inst in block.getInsts():
    if not is_logic(inst):
        continue
    box = inst.getBBox()
    centre = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    if (any(inside(centre, channel) for channel in channels)
            and any(fnmatch.fnmatch(inst.getName(), pattern) for pattern in feeds)):
        continue
    logic.append(centre)
print(f"Spares: {len(logic)} logic cells, clock feeds in the closed channels left out")

# Leaves with room and reset buffers with a free load
leaf_script = """
set block [ord::get_db_block]
set leaves [spare_clock_leaves $block clk]
set text ""
dict for {name loads} [spare_free_leaves $leaves] {
  lassign [spare_center [$block findInst $name]] x y
  append text "$x $y $loads\\n"
}
set text
"""
free_leaves = [(int(x), int(y)) for x, y, _ in tcl_lines(leaf_script)]
print(f"Spares: {len(free_leaves)} ungated clk leaves with room")

# Every ungated leaf may be full, as in the partition, whose leaves hold eight sinks each.
# A metal change then hangs the group's buffer on a tree net with room as a new leaf, so
# the groups are placed near such tree buffers instead.
leaf_kind = "free leaf"
if not free_leaves:
    tree_script = """
    set block [ord::get_db_block]
    set text ""
    dict for {name counts} [spare_clock_buffers $block clk] {
      if {[lindex $counts 0] < $spare_max_fanout} {
        lassign [spare_center [$block findInst $name]] x y
        append text "$x $y\\n"
      }
    }
    set text
    """
    free_leaves = [(int(x), int(y)) for x, y in tcl_lines(tree_script)]
    leaf_kind = "tree buffer with room"
    print(f"Spares: no ungated clk leaf has room, {len(free_leaves)} clk tree buffers with room")

reset_script = """
set block [ord::get_db_block]
set registers [spare_leaf_registers $block [spare_clock_leaves $block clk]]
set text ""
dict for {name loads} [spare_reset_buffers $block $registers] {
  lassign [spare_center [$block findInst $name]] x y
  append text "$x $y $loads\\n"
}
set text
"""
free_resets = [(int(x), int(y)) for x, y, _ in tcl_lines(reset_script)]
print(f"Spares: {len(free_resets)} reset buffers with a free load")


def nearest(point, candidates):
    if not candidates:
        return math.inf
    return min(abs(point[0] - x) + abs(point[1] - y) for x, y in candidates)


# Blocked stretches of each row
# A row is blocked by every cell, by macros with their halos and by blockages, and by each
# via whose bottom layer is Metal1, since a spare may stand only where no routed wire or via
# crosses its shapes.
rows = []
for row in block.getRows():
    box = row.getBBox()
    rows.append({"box": box, "y": box.yMin(), "x0": box.xMin(), "x1": box.xMax(),
                 "centre": (box.yMin() + box.yMax()) // 2, "site": row.getSite().getWidth(),
                 "orient": row.getOrient(), "blocked": [], "metal2": []})
rows.sort(key=lambda row: (row["y"], row["x0"]))
row_starts = [row["y"] for row in rows]
row_height = max(row["box"].yMax() - row["box"].yMin() for row in rows)
macro_halo = 5 * dbu


def rows_over(y0, y1):
    first = bisect.bisect_left(row_starts, y0 - row_height)
    last = bisect.bisect_right(row_starts, y1)
    return [row for row in rows[first:last] if row["box"].yMax() > y0 and row["box"].yMin() < y1]


def block_box(x0, y0, x1, y1, kind="blocked"):
    for row in rows_over(y0, y1):
        if x1 > row["x0"] and x0 < row["x1"]:
            row[kind].append((x0, x1))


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

# Keep off the places of groups whose tie nets came out open in an earlier round
avoid = f"{out}/spare_avoid.txt"
if os.path.exists(avoid):
    with open(avoid) as file:
        for line in file:
            x0, y0, x1, y1 = (int(value) for value in line.split())
            block_box(x0, y0, x1, y1)
            print(f"Spares: keeping off {um(x0):.1f} {um(y0):.1f} {um(x1):.1f} {um(y1):.1f}")
vias = 0
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                layer = via.getBottomLayer().getName()
                kind = {"Metal1": "blocked", "Metal2": "metal2"}.get(layer)
                vias += layer == "Metal1"
            else:
                kind = {"Metal1": "blocked", "Metal2": "metal2"}.get(item.getTechLayer().getName())
            if kind is None:
                continue
            box = item.getBox()
            block_box(box.xMin() - via_clearance, box.yMin() - via_clearance,
                      box.xMax() + via_clearance, box.yMax() + via_clearance, kind)
for row in rows:
    row["blocked"] = merge(row["blocked"])
    row["lefts"] = [left for left, _ in row["blocked"]]
    row["metal2"] = merge(row["metal2"])
    row["metal2_lefts"] = [left for left, _ in row["metal2"]]
print(f"Spares: {vias} Metal1 vias kept clear")

# Pin columns of each spare cell, from its Metal1 pin shapes
# A wired pin, an input or a tie output, must have no Metal2 over it: the router picks its
# access points without the held wiring. With Metal2 anywhere on the cells, run p21 ended
# with 245 spacing errors at spare pins, and with a free gap on each pin, run p22 shorted
# seven pins to Metal2 wires that crossed them.
pin_columns = {}
for cell, master in masters.items():
    pins = []
    for mterm in master.getMTerms():
        if mterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        if mterm.getIoType() != "INPUT" and cell != tie_cell:
            continue
        columns = []
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == "Metal1":
                    columns.append((box.xMin(), box.xMax()))
        pins.append(merge(columns))
    pin_columns[cell] = pins


def pins_clear(row, cell, x):
    for columns in pin_columns[cell]:
        for left, right in columns:
            left += x
            right += x
            index = bisect.bisect_right(row["metal2_lefts"], right) - 1
            if index >= 0 and row["metal2"][index][1] > left:
                return False
    return True


def free_runs(row, x0, x1, taken):
    blocked = row["blocked"]
    first = max(0, bisect.bisect_right(row["lefts"], x0) - 1)
    nearby = [interval for interval in blocked[first:] if interval[0] < x1]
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


# Pack one group around a centre
# Every cell's centre stays inside a 20 um box around the centre, the flop first since it
# is the widest, then the rest by width. Where no 20 um box has room, the box grows to
# 30 um.
def pack(centre, box=group_box):
    half = box // 2
    window_rows = [row for row in rows_over(centre[1] - half - row_height, centre[1] + half + row_height)
                   if abs(row["centre"] - centre[1]) <= half]
    if not window_rows:
        return None
    taken = {id(row): [] for row in window_rows}
    order = sorted(members, key=lambda member: -masters[member[1]].getWidth())
    placed = {}
    for kind, cell in order:
        width = masters[cell].getWidth()
        best = None
        for row in window_rows:
            row_centre = row["centre"]
            low = centre[0] - half - width // 2
            high = centre[0] + half + (width + 1) // 2
            for left, right in free_runs(row, low, high, taken[id(row)]):
                x = snap_up(left, row)
                while x + width <= right:
                    cost = abs(x + width // 2 - centre[0]) + abs(row_centre - centre[1])
                    if (best is None or cost < best[0]) and pins_clear(row, cell, x):
                        best = (cost, row, x)
                    x += row["site"]
        if best is None:
            return None
        _, row, x = best
        taken[id(row)].append((x, x + width))
        placed[kind] = (row, x, cell)
    return placed


# Lay the grid over each region's logic and search around each point
points = []
for name, box in regions:
    cells = [centre for centre in logic if inside(centre, box)]
    if not cells:
        print(f"Spares: region {name} holds no logic cell")
        continue
    x0 = min(x for x, _ in cells)
    x1 = max(x for x, _ in cells)
    y0 = min(y for _, y in cells)
    y1 = max(y for _, y in cells)
    columns = max(1, math.ceil((x1 - x0) / pitch))
    lines = max(1, math.ceil((y1 - y0) / pitch))
    kept = 0
    for line in range(lines):
        for column in range(columns):
            point = (x0 + (2 * column + 1) * (x1 - x0) // (2 * columns),
                     y0 + (2 * line + 1) * (y1 - y0) // (2 * lines))
            if nearest(point, cells) <= radius:
                points.append((name, point))
                kept += 1
    print(f"Spares: region {name}, {len(cells)} logic cells, grid {columns} x {lines}, {kept} points")


def search_spot(point, reach_um, box=group_box):
    candidates = []
    step = 4 * dbu
    reach = reach_um * dbu // step
    for dx in range(-reach, reach + 1):
        for dy in range(-reach, reach + 1):
            spot = (point[0] + dx * step, point[1] + dy * step)
            if abs(dx) + abs(dy) <= reach and not any(inside(spot, channel) for channel in channels):
                candidates.append((abs(dx) + abs(dy), spot))
    candidates.sort()
    fallback = None
    for _, spot in candidates:
        placed = pack(spot, box)
        if placed is None:
            continue
        row, x, cell = placed["flop"]
        flop = (x + masters[cell].getWidth() // 2, row["centre"])
        leaf = nearest(flop, free_leaves)
        reset = nearest(flop, free_resets)
        if reset <= flop_reach and leaf <= flop_reach:
            return spot, placed, leaf, reset
        if fallback is None:
            fallback = (spot, placed, leaf, reset)
    return fallback


# Search near the point first, and further out for a spot that meets the flop's rule or,
# in a crowded area, for any room at all
def find_spot(point):
    near = search_spot(point, search_um)
    if near is not None and near[2] <= flop_reach and near[3] <= flop_reach:
        return near
    far = search_spot(point, 2 * search_um)
    if far is not None and (near is None or far[2] <= flop_reach and far[3] <= flop_reach):
        return far
    if near is None and far is None:
        return search_spot(point, fill_search_um) or search_spot(point, fill_search_um, wide_group_box)
    return near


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
            covered = sum(1 for cell in cells if abs(cell[0] - spot[0]) + abs(cell[1] - spot[1]) <= radius - dbu * 10)
            if best is not None and (covered, -abs(dx) - abs(dy)) <= best[0]:
                continue
            placed = pack(spot, box)
            if placed is None:
                continue
            row, x, cell = placed["flop"]
            flop = (x + masters[cell].getWidth() // 2, row["centre"])
            best = ((covered, -abs(dx) - abs(dy)), (spot, placed, nearest(flop, free_leaves), nearest(flop, free_resets)))
    return None if best is None else best[1]


# Place and connect a group
def create_group(group, placed):
    instances = {}
    for kind, (row, x, cell) in placed.items():
        inst = odb.dbInst.create(block, masters[cell], f"spare_{group}_{kind}")
        inst.setOrient(row["orient"])
        inst.setLocation(x, row["y"])
        inst.setPlacementStatus("PLACED")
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
    # Tie each input to the nearest tie cell with room, and both diodes to the least loaded
    # tie net
    inputs = []
    for kind, inst in instances.items():
        if kind.startswith("tie") or kind.startswith("diode"):
            continue
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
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
    for tie, net, loads in ties:
        if loads > max_fanout:
            sys.exit(f"Error: {net.getName()} has {loads} loads")
    return instances


def group_span(instances):
    centres = [((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
               for box in (inst.getBBox() for inst in instances.values())]
    return max(max(x for x, _ in centres) - min(x for x, _ in centres),
               max(y for _, y in centres) - min(y for _, y in centres))


def group_centre(instances):
    spare_cells = [instances[kind] for kind, _ in kinds]
    boxes = [inst.getBBox() for inst in spare_cells]
    return (sum((box.xMin() + box.xMax()) // 2 for box in boxes) // len(boxes),
            sum((box.yMin() + box.yMax()) // 2 for box in boxes) // len(boxes))


def uncovered():
    return [cell for cell in logic if nearest(cell, centres) > radius]


# Place a group at each grid point, then at the farthest cell that is still uncovered
report = []
centres = []
spans = []
group = 0
for region, point in points:
    found = find_spot(point)
    if found is None:
        print(f"Spares: no room for a group within {fill_search_um} um of {um(point[0]):.1f} {um(point[1]):.1f} ({region})")
        report.append(f"{region}\t{um(point[0]):.1f}\t{um(point[1]):.1f}\t-\t-\t-\t-\tno room")
        continue
    spot, placed, leaf, reset = found
    instances = create_group(group, placed)
    centres.append(group_centre(instances))
    spans.append(group_span(instances))
    moved = abs(spot[0] - point[0]) + abs(spot[1] - point[1])
    print(f"Spares: group {group} in {region} at {um(spot[0]):.1f} {um(spot[1]):.1f}, {um(moved):.0f} um from its point,"
          f" flop {um(leaf):.0f} um from a {leaf_kind} and {um(reset):.0f} um from a free reset buffer")
    report.append(f"{region}\t{um(point[0]):.1f}\t{um(point[1]):.1f}\t{group}\t{um(spot[0]):.1f}\t{um(spot[1]):.1f}"
                  f"\t{um(leaf):.1f}\t{um(reset):.1f}")
    group += 1

extra = 0
while uncovered() and extra < 10:
    cells = uncovered()
    point = max(cells, key=lambda cell: nearest(cell, centres))
    region = next((name for name, box in regions if inside(point, box)), "none")
    print(f"Spares: {len(cells)} logic cells beyond {um(radius):.0f} um, a group goes to {um(point[0]):.1f} {um(point[1]):.1f}")
    points.append((region, point))
    extra += 1
    found = cover_spot(point, cells) or cover_spot(point, cells, wide_group_box)
    if found is None:
        sys.exit(f"Error: no room for a group near {um(point[0]):.1f} {um(point[1]):.1f}")
    spot, placed, leaf, reset = found
    instances = create_group(group, placed)
    centres.append(group_centre(instances))
    spans.append(group_span(instances))
    print(f"Spares: group {group} in {region} at {um(spot[0]):.1f} {um(spot[1]):.1f},"
          f" flop {um(leaf):.0f} um from a {leaf_kind} and {um(reset):.0f} um from a free reset buffer")
    report.append(f"{region}\t{um(point[0]):.1f}\t{um(point[1]):.1f}\t{group}\t{um(spot[0]):.1f}\t{um(spot[1]):.1f}"
                  f"\t{um(leaf):.1f}\t{um(reset):.1f}")
    group += 1
if uncovered():
    sys.exit(f"Error: {len(uncovered())} logic cells stay beyond {um(radius):.0f} um of a group")
print(f"Spares: the widest group spans {um(max(spans)):.1f} um between cell centres,"
      f" {sum(span > group_box for span in spans)} groups over {um(group_box):.0f} um")
print(f"Spares: every logic cell within {um(radius):.0f} um of a group,"
      f" the farthest {um(max(nearest(cell, centres) for cell in logic)):.0f} um")

with open(f"{out}/spare_boxes.txt", "w") as file:
    for number in range(group):
        boxes = [inst.getBBox() for inst in block.getInsts() if inst.getName().startswith(f"spare_{number}_")]
        file.write(f"{number} {min(box.xMin() for box in boxes)} {min(box.yMin() for box in boxes)}"
                   f" {max(box.xMax() for box in boxes)} {max(box.yMax() for box in boxes)}\n")

with open(f"{out}/reports/spare_groups.tsv", "w") as file:
    file.write("region\tpoint_x\tpoint_y\tgroup\tx\ty\tleaf_um\treset_um\n")
    file.write("\n".join(report) + "\n")

# Connect the supplies and check the placement
# The top's database is read from a DEF, which carries no connection rules, so they are
# set as the power grid stage sets them for standard cells
if tcl("llength [[ord::get_db_block] getGlobalConnects]") == "0":
    tcl("add_global_connection -net VDD -pin_pattern {^VDD$} -power")
    tcl("add_global_connection -net VSS -pin_pattern {^VSS$} -ground")
tcl("global_connect")
tcl("check_placement -verbose")
design.writeDb(f"{out}/6_1_placed.odb")
tcl(f"write_def {out}/6_1_placed.def")
print(f"Spares: {group} groups placed")
