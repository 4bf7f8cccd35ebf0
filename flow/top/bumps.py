import os

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
pitch = float(os.environ.get("BUMP_PITCH_UM", "50"))
pad = float(os.environ.get("BUMP_PAD_UM", "16"))
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/3_pdn.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.dx() / dbu
height = die.dy() / dbu

# M9 straps of each supply net
straps = {}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and wire.getTechLayer().getName() == "M9":
                straps.setdefault(net.getName(), []).append(wire)

# Bump sites every half pitch along two rows, at a quarter and three
# quarters of the height, VDD and VSS alternating and swapped between the
# rows, so that each net's bumps stand one pitch apart in a row. Each bump
# is a supply pin on every M9 strap of its net under its pad, as long as
# the pad, so that the drop analysis feeds the mesh where the bump lands.
m9 = tech.getDB().getTech().findLayer("M9")
bumps = {"VDD": 0, "VSS": 0}
pins = {"VDD": 0, "VSS": 0}
for row, y in enumerate((height / 4, 3 * height / 4)):
    site = 0
    x = pitch / 4
    while x < width:
        name = ("VDD", "VSS")[(site + row) % 2]
        net = block.findNet(name)
        bterm = block.findBTerm(name) or odb.dbBTerm_create(net, name)
        bterm.setSigType("POWER" if name == "VDD" else "GROUND")
        bterm.setIoType("INOUT")
        bterm.setSpecial()
        bumps[name] += 1
        low = int(round((y - pad / 2) * dbu))
        high = int(round((y + pad / 2) * dbu))
        for wire in straps.get(name, []):
            centre = (wire.xMin() + wire.xMax()) / 2 / dbu
            if abs(centre - x) <= pad / 2 and wire.yMin() <= low and high <= wire.yMax():
                bpin = odb.dbBPin_create(bterm)
                odb.dbBox_create(bpin, m9, wire.xMin(), low, wire.xMax(), high)
                bpin.setPlacementStatus("FIRM")
                pins[name] += 1
        site += 1
        x += pitch / 2

for name in bumps:
    print(f"bumps: {name} {bumps[name]} bumps, {pins[name]} pins on M9 straps")
    if not pins[name]:
        raise SystemExit(f"bumps: no M9 strap of {name} under any bump")
design.writeDb(f"{build}/3_pdn.odb")
