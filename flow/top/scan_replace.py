import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_3_taps.odb")
block = design.getBlock()
db = tech.getDB()


def fail(message):
    sys.exit(f"scan_replace: {message}")


scan_enable = block.findBTerm("scan_enable").getNet()
if scan_enable is None:
    fail("scan_enable has no net")

# The synchronizers are the only flops with an asynchronous reset, which
# no scan flop has, so they stay out of scan.
plain = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$")
synchronizer = re.compile(r"^DFFASRHQNx1_ASAP7_75t_(R|L|SL)$")
untwinned = re.compile(r"^(DFF|DHL|DLL|SDF)")
swapped = 0
kept = []

for inst in list(block.getInsts()):
    name = inst.getMaster().getName()

    if name.startswith("ICG"):
        if inst.findITerm("SE").getNet() != scan_enable:
            fail(f"{inst.getName()} has its test enable off scan_enable")
        continue

    if synchronizer.match(name):
        kept.append(inst.getName())
        continue

    match = plain.match(name)
    if match is None:
        if untwinned.match(name):
            fail(f"{inst.getName()} is a {name}, which has no scan twin")
        continue

    # same name, connections and region group; SI is left open for stitching
    twin = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    nets = {pin.getMTerm().getName(): pin.getNet() for pin in inst.getITerms() if pin.getNet() is not None}
    instance_name = inst.getName()
    group = inst.getGroup()
    odb.dbInst_destroy(inst)
    scan_flop = odb.dbInst_create(block, twin, instance_name)
    if group is not None:
        group.addInst(scan_flop)
    for pin_name in ("D", "CLK", "QN", "VDD", "VSS"):
        if pin_name in nets:
            scan_flop.findITerm(pin_name).connect(nets[pin_name])
    scan_flop.findITerm("SE").connect(scan_enable)
    swapped += 1

print(f"scan_replace: {swapped} flops swapped to SDFH, {len(kept)} synchronizer flops kept")
for name in sorted(kept):
    print(f"scan_replace: kept {name}")
if swapped == 0:
    fail("no flop was swapped")
design.writeDb(f"{build}/2_floorplan.odb")
