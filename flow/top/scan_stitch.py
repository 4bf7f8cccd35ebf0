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


def driver(net):
    for pin in net.getITerms():
        if pin.isOutputSignal():
            return pin
    return None


# clock port and edge of a flop, through clock gates, buffers and inverters
def clock_of(inst):
    net = inst.findITerm("CLK").getNet()
    inverted = False
    for _ in range(32):
        if net is None:
            return None, None
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0], "fall" if inverted else "rise"
        source = driver(net)
        if source is None:
            return None, None
        gate = source.getInst()
        master = gate.getMaster().getName()
        if master.startswith("ICG"):
            net = gate.findITerm("CLK").getNet()
        elif master.startswith(("BUF", "HB")):
            net = gate.findITerm("A").getNet()
        elif master.startswith("INV"):
            net = gate.findITerm("A").getNet()
            inverted = not inverted
        else:
            return None, None
    return None, None


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
domains = {}
for inst in flops:
    if inst.findITerm("SI").getNet() is not None:
        fail(f"{inst.getName()} is stitched already")
    clock, edge = clock_of(inst)
    if clock is None:
        fail(f"no clock port found for {inst.getName()}")
    domains.setdefault((clock, edge), []).append(inst)
for (clock, edge), members in sorted(domains.items()):
    print(f"scan_stitch: {len(members)} scan flops on the {edge} of {clock}")

# Every flop of the top and of the partitions takes the rising edge, and
# no chain mixes clk and apb_clk, so no chain changes domain or phase and
# none needs a lockup latch.
if sorted(domains) != [("apb_clk", "rise"), ("clk", "rise")]:
    fail(f"unexpected clock domains {sorted(domains)}; a lockup latch would be needed")


# west to east through columns 2 um wide, up one column and down the next
def serpentine(members):
    column = 2 * dbu

    def order(inst):
        x, y = center(inst)
        slot = x // column
        return (slot, y if slot % 2 == 0 else -y, inst.getName())
    return sorted(members, key=order)


def link(members, first_net, tag):
    net = first_net
    for position, inst in enumerate(members):
        inst.findITerm("SI").connect(net)
        output = inst.findITerm("QN")
        net = output.getNet()
        if net is None:
            net = odb.dbNet_create(block, f"scan_{tag}_{position}")
            output.connect(net)
    return net


# The rtl passes each clk chain from u_partition1 straight to
# u_partition2. The top's own segment goes between them, the i-th eighth
# of the clk flops counted from the south for chain i, to match the order
# of the partitions' scan pins up their east and west edges.
partition1 = block.findInst("u_partition1")
partition2 = block.findInst("u_partition2")
fabric = sorted(domains[("clk", "rise")], key=lambda inst: (center(inst)[1], center(inst)[0], inst.getName()))
for index in range(chains):
    band = serpentine(fabric[len(fabric) * index // chains:len(fabric) * (index + 1) // chains])
    source = partition1.findITerm(f"scan_out[{index}]")
    sink = partition2.findITerm(f"scan_in[{index}]")
    through = source.getNet()
    if through is None or sink.getNet() != through:
        fail(f"u_partition1/scan_out[{index}] does not reach u_partition2/scan_in[{index}]")
    if any(pin.getInst() not in (partition1, partition2) for pin in through.getITerms()) or through.getBTerms():
        fail(f"the net from u_partition1/scan_out[{index}] has other pins")
    sink.disconnect()
    last = link(band, through, f"chain{index}")
    sink.connect(last)
    x, y = center(band[0])
    print(f"scan_stitch: chain {index} u_partition1/scan_out[{index}] -> {len(band)} flops -> "
          f"u_partition2/scan_in[{index}], from {x / dbu:.1f} {y / dbu:.1f} um")

# the apb chain from scan_in[8] to scan_out[8]
scan_in = block.findBTerm("scan_in[8]")
scan_out = block.findBTerm("scan_out[8]")
first = scan_in.getNet()
if first is None:
    first = odb.dbNet_create(block, "scan_in[8]")
    scan_in.connect(first)
if any(pin.isInputSignal() for pin in first.getITerms()):
    fail("scan_in[8] already has a load")
apb = serpentine(domains[("apb_clk", "rise")])
last = link(apb, first, "chain8")

# the rtl ties scan_out[8] low; the tie and its buffers go, and the port
# takes the last flop
dropped = scan_out.getNet()
scan_out.disconnect()
while dropped is not None and not dropped.getBTerms() and all(pin.isOutputSignal() for pin in dropped.getITerms()):
    drivers = [pin.getInst() for pin in dropped.getITerms()]
    if len(drivers) != 1 or not drivers[0].getMaster().getName().startswith(("TIE", "BUF")):
        fail(f"scan_out[8] is driven by {[inst.getName() for inst in drivers]}")
    gate = drivers[0]
    source = gate.findITerm("A").getNet() if gate.getMaster().getName().startswith("BUF") else None
    odb.dbInst_destroy(gate)
    odb.dbNet_destroy(dropped)
    dropped = source
scan_out.connect(last)
print(f"scan_stitch: chain 8 scan_in[8] -> {len(apb)} flops -> scan_out[8]")

design.writeDb(f"{build}/4_2_stitch.odb")
