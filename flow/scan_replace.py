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


enable_port = block.findBTerm("scan_enable")
if enable_port is None:
    fail("no scan_enable port")
scan_enable = enable_port.getNet()
if scan_enable is None:
    scan_enable = odb.dbNet_create(block, "scan_enable")
    enable_port.connect(scan_enable)

plain = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$")
untwinned = re.compile(r"^(DFF|DHL|DLL|SDF)")
swapped = 0
gates = 0
dropped_ties = {}

for inst in list(block.getInsts()):
    master = inst.getMaster()
    name = master.getName()

    # clock gates take the scan enable on their test enable
    if name.startswith("ICG"):
        pin = inst.findITerm("SE")
        old = pin.getNet()
        if old is not None and old != scan_enable:
            dropped_ties[old.getId()] = old
        pin.disconnect()
        pin.connect(scan_enable)
        gates += 1
        continue

    match = plain.match(name)
    if match is None:
        if untwinned.match(name):
            fail(f"{inst.getName()} is a {name}, which has no scan twin")
        continue

    # same name, place and connections; SI is left open for stitching
    twin = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    nets = {pin.getMTerm().getName(): pin.getNet() for pin in inst.getITerms() if pin.getNet() is not None}
    instance_name = inst.getName()
    odb.dbInst_destroy(inst)
    scan_flop = odb.dbInst_create(block, twin, instance_name)
    for pin_name, net in nets.items():
        if pin_name in ("D", "CLK", "QN", "VDD", "VSS"):
            scan_flop.findITerm(pin_name).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable)
    swapped += 1

# tie cells left without a load after the gates moved to scan_enable
removed = 0
for net in dropped_ties.values():
    loads = [pin for pin in net.getITerms() if pin.isInputSignal()]
    if loads or net.getBTerms():
        continue
    for pin in list(net.getITerms()):
        if pin.getInst().getMaster().getName().startswith("TIE"):
            odb.dbInst_destroy(pin.getInst())
            removed += 1
    odb.dbNet_destroy(net)

print(f"scan_replace: {swapped} flops swapped to SDFH, {gates} clock gates on scan_enable, {removed} tie cells removed")
if swapped == 0:
    fail("no flop was swapped")
design.writeDb(f"{build}/2_floorplan.odb")
