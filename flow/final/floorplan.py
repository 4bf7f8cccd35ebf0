import os
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_1_floorplan.odb")
block = design.getBlock()


def fail(message):
    sys.exit(f"final floorplan: {message}")


# the base revision's final database
base_db = odb.dbDatabase.create()
base_db = odb.read_db(base_db, os.environ["BASE_DB"])
base = base_db.getChip().getBlock()

# outline
for name in ("getDieArea", "getCoreArea"):
    ours, theirs = getattr(block, name)(), getattr(base, name)()
    if (ours.xMin(), ours.yMin(), ours.xMax(), ours.yMax()) != (theirs.xMin(), theirs.yMin(), theirs.xMax(), theirs.yMax()):
        fail(f"{name[3:]} differs from the base revision's")

# macros in the base's places, with their halos
for base_inst in base.getInsts():
    if not base_inst.getMaster().isBlock():
        continue
    inst = block.findInst(base_inst.getName())
    if inst is None or inst.getMaster().getName() != base_inst.getMaster().getName():
        fail(f"macro {base_inst.getName()} is missing")
    inst.setOrient(base_inst.getOrient())
    inst.setLocation(*base_inst.getLocation())
    inst.setPlacementStatus(base_inst.getPlacementStatus())
    halo = base_inst.getHalo()
    if halo is not None:
        odb.dbBox_create(inst, halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())
    print(f"final floorplan: {inst.getName()} at {inst.getLocation()} {inst.getOrient()}")

# placement blockages
for base_blockage in base.getBlockages():
    box = base_blockage.getBBox()
    blockage = odb.dbBlockage_create(block, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    blockage.setMaxDensity(base_blockage.getMaxDensity())
    if base_blockage.isSoft():
        blockage.setSoft()

# signal pins, shape by shape; the supply pins come with the power grid
ports = {bterm.getName(): bterm for bterm in block.getBTerms()}
base_ports = {bterm.getName(): bterm for bterm in base.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
if set(ports) != set(base_ports):
    fail(f"ports differ from the base revision's: {sorted(set(ports) ^ set(base_ports))[:10]}")
for name, base_bterm in base_ports.items():
    for base_bpin in base_bterm.getBPins():
        bpin = odb.dbBPin_create(ports[name])
        for box in base_bpin.getBoxes():
            odb.dbBox_create(bpin, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        bpin.setPlacementStatus(base_bpin.getPlacementStatus())

design.writeDb(f"{build}/2_2_macros_pins.odb")
