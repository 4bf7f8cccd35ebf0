import collections
import json
import re
import sys

from openroad import Design, Tech

database, boxes_file = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def rect(box):
    return [box.xMin(), box.yMin(), box.xMax(), box.yMax()]


ecc_blocks = {("u_store_port", "u_encoder"), ("u_forward_unit", "u_decoder"), ("u_drain_unit", "u_decoder")}


def unit_of(name):
    parts = re.split(r"[./]", name.replace("\\", ""))
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    if tuple(parts[:2]) in ecc_blocks:
        return "ecc"
    return parts[0]


# clock nets
def is_clock(net):
    if net.getSigType() == "CLOCK":
        return True
    return any(pin.getMTerm().getSigType() == "CLOCK" for pin in net.getITerms())


clock_nets = {net.getName() for net in block.getNets() if is_clock(net)}
fanout_limit = 64


def searchable(net):
    if net is None or net.getName() in clock_nets:
        return False
    if net.getSigType() in ("POWER", "GROUND"):
        return False
    return net.getITermCount() + net.getBTermCount() <= fanout_limit


def drives_clock(inst):
    for pin in inst.getITerms():
        net = pin.getNet()
        if pin.isOutputSignal() and net is not None and net.getName() in clock_nets:
            return True
    return False


# fixed classes
def fixed_class(inst):
    master = inst.getMaster().getName()
    name = inst.getName()
    if master.startswith(("TAPCELL", "FILL", "DECAP")):
        return "physical"
    if master.startswith("ICG") or name.startswith(("clkbuf", "clkload")):
        return "clock"
    if master.startswith(("BUF", "INV")) and drives_clock(inst):
        return "clock"
    if master.startswith("HB") or name.startswith("hold"):
        return "hold"
    return None


instances = list(block.getInsts())
macros = []
cells = []
labels = {}
fixed = {}
# fill cells are left out, so that free space shows as such
instances = [inst for inst in instances if not inst.getMaster().getName().startswith("FILLER")]
for inst in instances:
    if inst.getMaster().isBlock():
        macros.append(inst)
    else:
        cells.append(inst)
        fixed[inst.getName()] = fixed_class(inst)
    if fixed.get(inst.getName()) in (None, "hold"):
        unit = unit_of(inst.getName())
        if unit is not None:
            labels[inst.getName()] = unit

# Unnamed logic takes the unit of the nearest named cell or macro over signal
# nets. Wide nets (resets, enables, scan_enable) are skipped because they
# would reach every unit in one step. Scan pins are skipped too, since the
# chains are stitched by position and would carry a label into whatever cell
# was placed next to it.
scan_pins = {"SI", "SE"}
queue = collections.deque(inst for inst in instances if inst.getName() in labels)
seen_nets = set()
while queue:
    inst = queue.popleft()
    unit = labels[inst.getName()]
    for pin in inst.getITerms():
        net = pin.getNet()
        if pin.getMTerm().getName() in scan_pins or not searchable(net) or net.getName() in seen_nets:
            continue
        seen_nets.add(net.getName())
        for other_pin in net.getITerms():
            other = other_pin.getInst()
            name = other.getName()
            if other_pin.getMTerm().getName() in scan_pins or name in labels:
                continue
            if fixed.get(name) not in (None, "hold"):
                continue
            labels[name] = unit
            queue.append(other)

# output
shapes = {
    "dbu": dbu,
    "die": rect(block.getDieArea()),
    "core": rect(block.getCoreArea()),
    "macros": [],
    "pins": [],
    "cells": [],
}
for inst in macros:
    shapes["macros"].append({"name": inst.getName(), "unit": labels.get(inst.getName(), "unassigned"),
                             "box": rect(inst.getBBox())})
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes["pins"].append({"name": bterm.getName(), "box": rect(box)})

count = collections.Counter()
area = collections.Counter()
for inst in cells:
    name = inst.getName()
    unit = fixed[name] or labels.get(name, "unassigned")
    master = inst.getMaster()
    shapes["cells"].append({"name": name, "unit": unit, "box": rect(inst.getBBox())})
    count[unit] += 1
    area[unit] += master.getWidth() * master.getHeight() / dbu ** 2
with open(boxes_file, "w") as handle:
    json.dump(shapes, handle)

# summary
print(f"{'unit':<22}{'cells':>8}{'area um2':>12}")
for unit, cells_in_unit in count.most_common():
    print(f"{unit:<22}{cells_in_unit:>8}{area[unit]:>12.1f}")
print(f"{'total':<22}{sum(count.values()):>8}{sum(area.values()):>12.1f}")
print(f"unit_boxes: {len(macros)} macros, {len(shapes['pins'])} pin shapes, {boxes_file}")
