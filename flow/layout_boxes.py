import json
import os
import sys

from openroad import Design, Tech

database, boxes_file = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()


def rect(box):
    return [box.xMin(), box.yMin(), box.xMax(), box.yMax()]


def kind(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith(("SDF", "DFF")):
        return "flop"
    if name.startswith("ICG"):
        return "clock_gate"
    if name.startswith(("TAPCELL", "FILL", "DECAP")):
        return "physical"
    if name.startswith(("BUF", "HB")):
        return "buffer"
    return "logic"


shapes = {"die": [rect(block.getDieArea())], "core": [rect(block.getCoreArea())]}
for inst in block.getInsts():
    shapes.setdefault(kind(inst.getMaster()), []).append(rect(inst.getBBox()))
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.setdefault("pin", []).append(rect(box))
with open(boxes_file, "w") as handle:
    json.dump({"dbu": block.getDbUnitsPerMicron(), "shapes": shapes}, handle)
