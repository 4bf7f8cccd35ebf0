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


# Each clk chain runs through the four partitions as the rtl connects them
# and then through the top's own segment to scan_out[i], so that stitching
# changes no partition input. The segment enters the top at partition 3's
# east edge and leaves at the scan outputs low on the west edge, so it runs
# from east to west: along lane i of the south channel (the i-th eighth of
# its clk flops counted from the south), and up into stripe i of each
# region between the partitions (the i-th eighth of that region's clk flops)
# as the lane passes under it. Repair buffers go on the straight line
# between two pins, so no link may cross a partition far from a channel.
partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "checker_partition"),
                    key=lambda inst: inst.getBBox().xMin())
partition3 = block.findInst("u_partition3")
channel_top = min(inst.getBBox().yMin() for inst in partitions)
die = block.getDieArea()
edges = [die.xMin()] + [x for inst in partitions for x in (inst.getBBox().xMin(), inst.getBBox().xMax())] + [die.xMax()]
regions = list(zip(edges[0::2], edges[1::2]))


def eighth(members, index):
    members = sorted(members, key=lambda inst: (center(inst)[1], center(inst)[0], inst.getName()))
    return members[len(members) * index // chains:len(members) * (index + 1) // chains]


fabric = domains[("clk", "rise")]
south = [inst for inst in fabric if center(inst)[1] < channel_top]
above = {}
for inst in fabric:
    x, y = center(inst)
    if y >= channel_top:
        nearest = min(range(len(regions)), key=lambda index: max(regions[index][0] - x, x - regions[index][1], 0))
        above.setdefault(nearest, []).append(inst)

longest = 0
for index in range(chains):
    excursions = sorted(((sum(regions[region]) // 2, serpentine(eighth(members, index))[::-1])
                         for region, members in above.items()), key=lambda item: -item[0])
    segment = []
    for inst in serpentine(eighth(south, index))[::-1]:
        while excursions and center(inst)[0] < excursions[0][0]:
            segment += excursions.pop(0)[1]
        segment.append(inst)
    for middle, members in excursions:
        segment += members

    source = partition3.findITerm(f"scan_out[{index}]")
    port = block.findBTerm(f"scan_out[{index}]")
    through = source.getNet()
    if through is None or port.getNet() != through:
        fail(f"u_partition3/scan_out[{index}] does not reach the port scan_out[{index}]")
    if len(through.getITerms()) != 1 or len(through.getBTerms()) != 1:
        fail(f"the net from u_partition3/scan_out[{index}] has other pins")

    # The port's own net goes, and partition 3's output takes a net of its
    # own name: a net that kept the port's name would be the port again in
    # the written Verilog, driven by partition 3 beside the last flop.
    port.disconnect()
    source.disconnect()
    odb.dbNet_destroy(through)
    entry = odb.dbNet_create(block, f"scan_chain{index}_top")
    source.connect(entry)
    last = link(segment, entry, f"chain{index}")
    port.connect(last)

    box = source.getBBox()
    points = [((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)] + [center(inst) for inst in segment]
    hops = [abs(xa - xb) + abs(ya - yb) for (xa, ya), (xb, yb) in zip(points, points[1:])]
    longest = max(longest, max(hops))
    x, y = center(segment[-1])
    print(f"scan_stitch: chain {index} u_partition3/scan_out[{index}] -> {len(segment)} flops -> "
          f"scan_out[{index}], first link {hops[0] / dbu:.1f} um, last flop at {x / dbu:.1f} {y / dbu:.1f} um, "
          f"longest link {max(hops) / dbu:.1f} um")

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
