import os
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
chains = 8
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/4_1_global.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    sys.exit(f"scan_stitch: {message}")


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
if len(flops) < chains:
    fail(f"only {len(flops)} scan flops")
for inst in flops:
    if inst.findITerm("SI").getNet() is not None:
        fail(f"{inst.getName()} is stitched already")

# Chain i takes the i-th eighth of the flops counted from the south. Inside
# its band a chain runs west to east through columns 2 um wide, up one
# column and down the next.
flops.sort(key=lambda inst: (center(inst)[1], center(inst)[0], inst.getName()))
column = 2 * dbu
bands = [flops[len(flops) * index // chains:len(flops) * (index + 1) // chains] for index in range(chains)]
for index, band in enumerate(bands):
    def order(inst):
        x, y = center(inst)
        slot = x // column
        return (slot, y if slot % 2 == 0 else -y, inst.getName())
    band.sort(key=order)

    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None:
        fail(f"no scan_in[{index}] or scan_out[{index}] port")
    net = scan_in.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_in[{index}]")
        scan_in.connect(net)

    for position, inst in enumerate(band):
        inst.findITerm("SI").connect(net)
        output = inst.findITerm("QN")
        net = output.getNet()
        if net is None:
            net = odb.dbNet_create(block, f"scan_chain{index}_{position}")
            output.connect(net)

    # the rtl ties scan_out low; the tie and its buffers go, and the port
    # takes the last flop
    dropped = scan_out.getNet()
    scan_out.disconnect()
    while dropped is not None and not dropped.getBTerms() and all(pin.isOutputSignal() for pin in dropped.getITerms()):
        drivers = [pin.getInst() for pin in dropped.getITerms()]
        if len(drivers) != 1 or not drivers[0].getMaster().getName().startswith(("TIE", "BUF")):
            break
        driver = drivers[0]
        source = driver.findITerm("A").getNet() if driver.getMaster().getName().startswith("BUF") else None
        odb.dbInst_destroy(driver)
        odb.dbNet_destroy(dropped)
        dropped = source
    scan_out.connect(net)
    print(f"scan_stitch: chain {index} scan_in[{index}] -> {len(band)} flops -> scan_out[{index}]")

design.writeDb(f"{build}/4_2_stitch.odb")
