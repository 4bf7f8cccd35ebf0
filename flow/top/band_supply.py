import os
import sys
from collections import Counter

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/3_pdn.odb")
block = design.getBlock()
layers = tech.getDB().getTech()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    sys.exit(f"band_supply: {message}")


def microns(value):
    return int(round(value * dbu))


partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == "checker_partition"]
band_low = max(inst.getBBox().yMax() for inst in partitions)
core = block.getCoreArea()
nets = {name: block.findNet(name) for name in ("VDD", "VSS")}


def wires(net):
    return [box for swire in net.getSWires() for box in swire.getWires()]


# pdngen's own vias where two of its straps cross, taken at the kind of
# crossing it made most often with the given lower layers
def stack(lower):
    crossings = {}
    for box in wires(nets["VDD"]):
        if box.isVia() and box.getBlockVia() is not None:
            via = box.getBlockVia()
            crossings.setdefault(tuple(box.getViaXY()), []).append((via.getBottomLayer().getName(), via.getName()))
    kinds = Counter(tuple(sorted(vias)) for vias in crossings.values()
                    if sorted(layer for layer, name in vias) == sorted(lower))
    if not kinds:
        fail(f"pdngen left no via from {lower} to copy")
    return [block.findVia(name) for layer, name in kinds.most_common(1)[0][0]]


rail_stack = stack(["M2", "M3", "M4"])
strap_via = stack(["M5"])
mesh_via = stack(["M6"])


# The core grid leaves the band over the partitions to this script, since
# its M5 straps there would stand on the port pins' tracks. Each partition
# keeps its own M5 straps in the gaps between its north pins, so the band's
# straps go in the same gaps, found from the abstract. They join the band
# rows' rails to an M6 pair along the band, which meets the core grid's M5
# and M7 straps in the channels, the center and both ends.
def north_pins(inst):
    x0, y0 = inst.getOrigin()
    master = inst.getMaster()
    return sorted((shape.xMin() + shape.xMax()) // 2 + x0
                  for mterm in master.getMTerms() if mterm.getName().startswith("core_")
                  for mpin in mterm.getMPins() for shape in mpin.getGeometry()
                  if shape.yMax() == master.getHeight())


m5 = layers.findLayer("M5")
m6 = layers.findLayer("M6")
strap = microns(0.12)
spacing = microns(0.072)
pair = 2 * strap + spacing
clearance = 2 * m5.getPitch()
mesh = microns(0.416)
mesh_spacing = microns(0.096)

rails = {name: [box for box in wires(net) if not box.isVia() and box.getTechLayer().getName() == "M2"
                and box.yMin() > band_low and box.yMax() <= core.yMax() + microns(0.01)]
         for name, net in nets.items()}
if not rails["VDD"] or not rails["VSS"]:
    fail("the band rows have no rails")
band_top = max(box.yMax() for boxes in rails.values() for box in boxes)
mesh_low = band_low + microns(0.1)
lines = {"VSS": (mesh_low, mesh_low + mesh), "VDD": (mesh_low + mesh + mesh_spacing, mesh_low + 2 * mesh + mesh_spacing)}
if lines["VDD"][1] > band_top:
    fail("the band is too low for its M6 pair")

# Each line of the pair runs along the whole band but stops short of any
# other M6 shape (over the center, the core grid's own), and takes a via to
# each core grid M5 and M7 strap of its net that crosses it.
margin = microns(0.1)
segments = {}
crossed = []
for name, (low, high) in lines.items():
    others = sorted((box.xMin() - margin, box.xMax() + margin) for net in nets.values() for box in wires(net)
                    if not box.isVia() and box.getTechLayer().getName() == "M6"
                    and box.yMin() < high + margin and low - margin < box.yMax())
    start = core.xMin()
    segments[name] = []
    for west, east in others + [(core.xMax(), core.xMax())]:
        if west > start:
            segments[name].append((start, min(west, core.xMax())))
        start = max(start, east)
    for box in wires(nets[name]):
        if box.isVia() or box.yMax() < high or box.yMin() > low or box.xMax() - box.xMin() >= box.yMax() - box.yMin():
            continue
        x = (box.xMin() + box.xMax()) // 2
        if box.getTechLayer().getName() in ("M5", "M7") and any(west <= box.xMin() and box.xMax() <= east
                                                                 for west, east in segments[name]):
            crossed.append((name, box.getTechLayer().getName(), x))

swires = {name: odb.dbSWire_create(net, "ROUTED") for name, net in nets.items()}
for name, (low, high) in lines.items():
    for west, east in segments[name]:
        odb.dbSBox_create(swires[name], m6, west, low, east, high, "STRIPE")


def place(name, vias, x, y):
    for via in vias:
        odb.dbSBox_create(swires[name], via, x, y, "STRIPE")


straps = 0
for inst in partitions:
    pins = north_pins(inst)
    for west, east in zip(pins, pins[1:]):
        if east - west < pair + 2 * clearance:
            continue
        middle = (west + east) // 2
        for name, low in (("VDD", middle - pair // 2), ("VSS", middle + pair // 2 - strap)):
            odb.dbSBox_create(swires[name], m5, low, mesh_low, low + strap, band_top, "STRIPE")
            centre = low + strap // 2
            for rail in rails[name]:
                if rail.xMin() <= centre <= rail.xMax():
                    place(name, rail_stack, centre, (rail.yMin() + rail.yMax()) // 2)
            place(name, strap_via, centre, sum(lines[name]) // 2)
        straps += 1

joins = Counter()
for name, layer, x in crossed:
    place(name, strap_via if layer == "M5" else mesh_via, x, sum(lines[name]) // 2)
    joins[layer] += 1

print(f"band_supply: {straps} M5 strap pairs in the partitions' pin gaps, an M6 pair from "
      f"{mesh_low / dbu:.3f} to {lines['VDD'][1] / dbu:.3f} um in {len(segments['VDD'])} and "
      f"{len(segments['VSS'])} pieces, joined to {joins['M5']} M5 and {joins['M7']} M7 straps of the core grid")
design.writeDb(f"{build}/3_pdn.odb")
