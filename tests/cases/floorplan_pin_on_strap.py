# a partition whose first north pin above a macro is moved onto the track
# of that macro grid's nearest M5 strap, which the floorplan check must refuse
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
die = block.getDieArea()

macro_straps = []
for net in block.getNets():
    if not net.isSpecial():
        continue
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M5" and box.yMax() - box.yMin() < die.dy() // 2:
                macro_straps.append(box)
for bterm in sorted(block.getBTerms(), key=lambda bterm: bterm.getName()):
    if not bterm.getName().startswith("core_"):
        continue
    bpin = bterm.getBPins()[0]
    box = bpin.getBoxes()[0]
    centre = (box.xMin() + box.xMax()) // 2
    strap = min(macro_straps, key=lambda strap: abs((strap.xMin() + strap.xMax()) // 2 - centre))
    shift = (strap.xMin() + strap.xMax()) // 2 - centre
    if abs(shift) < 2000:
        layer = box.getTechLayer()
        corners = (box.xMin() + shift, box.yMin(), box.xMax() + shift, box.yMax())
        odb.dbBPin_destroy(bpin)
        bpin = odb.dbBPin_create(bterm)
        odb.dbBox_create(bpin, layer, *corners)
        bpin.setPlacementStatus("FIRM")
        print(f"moved {bterm.getName()} by {shift} onto a macro strap's track")
        break
else:
    sys.exit("no core pin near a macro strap")
design.writeDb(target)
