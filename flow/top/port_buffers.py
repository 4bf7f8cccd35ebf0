import os
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_floorplan.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    sys.exit(f"port_buffers: {message}")


master = tech.getDB().findMaster(os.environ["PORT_BUFFER"])
if master is None:
    fail(f"no cell {os.environ['PORT_BUFFER']}")
width = master.getWidth()
partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == "checker_partition"]
band_low = max(inst.getBBox().yMax() for inst in partitions)
die = block.getDieArea()


def over_partition(box):
    return any(box.xMin() < inst.getBBox().xMax() and inst.getBBox().xMin() < box.xMax() for inst in partitions)


# Band rows. Their taps stand one above the other every 25 um, so a pin
# over them would find no row free below it: the buffers go first and the
# taps then move aside within their rows.
rows = [row for row in block.getRows() if row.getBBox().yMin() >= band_low and over_partition(row.getBBox())]
if not rows:
    fail("no rows between the partitions and the north die edge")
taken = {row.getBBox().yMin(): [] for row in rows}
taps = [inst for inst in block.getInsts() if inst.getBBox().yMin() in taken]


# the port of each partition core pin, which floorplan.py wired and pinned
# above it on the north die edge
def port_of(iterm):
    net = iterm.getNet()
    if net is None:
        fail(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} has no net")
    bterms = list(net.getBTerms())
    if len(bterms) != 1 or len(net.getITerms()) != 1:
        fail(f"net {net.getName()} joins more than its port and {iterm.getInst().getName()}")
    boxes = [box for bpin in bterms[0].getBPins() for box in bpin.getBoxes()]
    if len(boxes) != 1 or boxes[0].yMax() != die.yMax():
        fail(f"{bterms[0].getName()} has no single pin on the north die edge")
    return bterms[0], boxes[0]


pins = []
for inst in partitions:
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName().startswith("core_"):
            bterm, box = port_of(iterm)
            pins.append((box.xMin(), box.xMax(), bterm, iterm))
pins.sort(key=lambda pin: pin[0])


# Buffers are wider than the closest pins are apart, so they take turns
# between the rows. Going east, each takes the row where it can stand
# furthest west with its pin still over it, which leaves the most room for
# the next. Going back west, each then moves east towards the middle of
# its pin as far as its neighbours allow.
def snap(row, x, upward):
    origin = row.getOrigin()[0]
    site = row.getSite().getWidth()
    steps = -(-(x - origin) // site) if upward else (x - origin) // site
    return origin + steps * site


def earliest(row, start, low):
    box = row.getBBox()
    left = snap(row, max(start, box.xMin()), True)
    return left if left <= low and left + width <= box.xMax() else None


cursor = {y: None for y in taken}
placed = []
for low, high, bterm, iterm in pins:
    best = None
    for row in rows:
        y = row.getBBox().yMin()
        left = earliest(row, max(cursor[y] or 0, high - width), low)
        if left is not None and (best is None or left < best[1]):
            best = (row, left)
    if best is None:
        fail(f"no free spot under {bterm.getName()} at {low / dbu:.3f} um")
    row, left = best
    cursor[row.getBBox().yMin()] = left + width
    placed.append([low, high, bterm, iterm, row, left])

bound = {row.getBBox().yMin(): row.getBBox().xMax() for row in rows}
for entry in reversed(placed):
    low, high, bterm, iterm, row, left = entry
    y = row.getBBox().yMin()
    middle = snap(row, (low + high - width) // 2, False)
    entry[5] = max(left, min(middle, snap(row, bound[y] - width, False), snap(row, low, False)))
    bound[y] = entry[5]

# The band holds the port buffers alone. Global placement is kept out of
# it by placement blockages, which place.tcl swaps for a region of the
# band's own before the first legalization.
for inst in partitions:
    box = inst.getBBox()
    odb.dbBlockage_create(block, box.xMin(), box.yMax(), box.xMax(), die.yMax())

# global_connect skips cells marked dont_touch, so the buffers take their
# supply here
supplies = {}
for name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
    supplies[name] = block.findNet(name) or odb.dbNet_create(block, name)
    supplies[name].setSpecial()
    supplies[name].setSigType(kind)

rows_used = {}
worst = 0
for low, high, bterm, iterm, row, left in placed:
    y = row.getBBox().yMin()
    rows_used[y] = rows_used.get(y, 0) + 1
    worst = max(worst, abs(2 * left + width - low - high) // 2)

    name = "band_" + bterm.getName().replace("[", "_").replace("]", "")
    buffer = odb.dbInst_create(block, master, name)
    buffer.setOrient(row.getOrient())
    buffer.setLocation(left, y)
    buffer.setPlacementStatus("FIRM")
    taken[y].append((left, left + width))
    for supply, net in supplies.items():
        buffer.findITerm(supply).connect(net)
    port_net = bterm.getNet()
    inner = odb.dbNet_create(block, f"{name}_partition")
    iterm.disconnect()
    iterm.connect(inner)
    if bterm.getIoType() == "INPUT":
        buffer.findITerm("A").connect(port_net)
        buffer.findITerm("Y").connect(inner)
    else:
        buffer.findITerm("A").connect(inner)
        buffer.findITerm("Y").connect(port_net)

    # repairs would otherwise size, move or remove the buffer, or buffer its nets again
    buffer.setDoNotTouch(True)
    port_net.setDoNotTouch(True)
    inner.setDoNotTouch(True)

# each tap in the way to the nearest free sites of its row
def in_the_way(tap):
    box = tap.getBBox()
    return any(box.xMin() < end and start < box.xMax() for start, end in taken[box.yMin()])


blocking = [tap for tap in taps if in_the_way(tap)]
for tap in taps:
    if tap not in blocking:
        taken[tap.getBBox().yMin()].append((tap.getBBox().xMin(), tap.getBBox().xMax()))
shift = 0
for tap in blocking:
    box = tap.getBBox()
    row = next(row for row in rows if row.getBBox().yMin() == box.yMin())
    span = box.xMax() - box.xMin()
    others = taken[box.yMin()]
    site = row.getSite().getWidth()
    for step in range(1, 100):
        spots = [box.xMin() + sign * step * site for sign in (-1, 1)]
        spots = [x for x in spots if not any(x < end and start < x + span for start, end in others)]
        if spots:
            break
    else:
        fail(f"no free sites for {tap.getName()} within 100 sites")
    status = tap.getPlacementStatus()
    tap.setPlacementStatus("PLACED")
    tap.setLocation(spots[0], box.yMin())
    tap.setPlacementStatus(status)
    others.append((spots[0], spots[0] + span))
    shift = max(shift, step * site)


print(f"port_buffers: {len(pins)} {master.getName()} in the band from {band_low / dbu:.3f} um, each under "
      f"its pin, middles at most {worst / dbu:.3f} um off it")
print(f"port_buffers: {len(blocking)} of {len(taps)} band taps moved aside, at most {shift / dbu:.3f} um")
for y, count in sorted(rows_used.items()):
    print(f"port_buffers: row at {y / dbu:.3f} um holds {count}")
design.writeDb(f"{build}/2_floorplan.odb")
