import math
import os
import re
import sys
from collections import deque

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_1_linked.odb")
block = design.getBlock()
db_tech = tech.getDB().getTech()
dbu = block.getDbUnitsPerMicron()


def microns(value):
    return int(round(value * dbu))


def um(value):
    return f"{value / dbu:.3f}"


def fail(message):
    sys.exit(f"floorplan: {message}")


def up(value, grid):
    return -(-value // grid) * grid


def nearest(value, grid):
    return int(round(value / grid)) * grid


site = next(site for lib in tech.getDB().getLibs() for site in lib.getSites() if site.getName() == "asap7sc7p5t")
site_width = site.getWidth()
row_height = site.getHeight()

# partition x places share the M5 track grid as well as the site grid, so
# that each partition's own pins stay on the top's M5 tracks
m5_pitch = db_tech.findLayer("M5").getPitch()
pin_grid = math.lcm(site_width, m5_pitch)

partitions = {}
for inst in block.getInsts():
    match = re.fullmatch(r"u_partition(\d)", inst.getName())
    if match and inst.getMaster().getName() == "checker_partition":
        partitions[int(match.group(1))] = inst
if sorted(partitions) != [0, 1, 2, 3]:
    fail(f"expected u_partition0 to u_partition3, found {sorted(partitions)}")
queues = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_128x64"]
if len(queues) != 8:
    fail(f"expected eight fakeregfile_128x64, found {len(queues)}")

# strip arithmetic: west end, partitions 0 and 1, center, partitions 2 and
# 3, with a channel on each side of every partition that faces another
# region; the south channel runs under all of them, the port buffer band
# over them, and an east end beside partition 3 takes its scan outputs
partition_master = partitions[0].getMaster()
partition_width = partition_master.getWidth()
partition_height = partition_master.getHeight()
west_end = nearest(microns(float(os.environ.get("WEST_END_UM", "10"))), pin_grid)
channel = microns(float(os.environ.get("CHANNEL_UM", "6")))
center_width = microns(float(os.environ.get("CENTER_UM", "70")))
east_end = microns(float(os.environ.get("EAST_END_UM", "6")))
south_channel = int(os.environ.get("SOUTH_CHANNEL_ROWS", "69")) * row_height

# The rows stop two rows and ten sites short of the die edge, so that the
# outer rails lie inside the die, and two rows short of every partition
# (taps.tcl), which is also the partitions' placement halo.
margin_x = 10 * site_width
margin_y = 2 * row_height
halo_rows = 2


# Band rows: every core port has a buffer under its pin, and a buffer wider
# than the closest pair of pins needs a second row, so the rows are the
# buffer width over the closest pitch, rounded up, and never fewer than the
# buffers' total width needs.
pin_xs = sorted((shape.xMin() + shape.xMax()) // 2 for mterm in partition_master.getMTerms()
                if mterm.getName().startswith("core_") for mpin in mterm.getMPins()
                for shape in mpin.getGeometry() if shape.yMax() == partition_height)
buffer_master = tech.getDB().findMaster(os.environ["PORT_BUFFER"])
if buffer_master is None:
    fail(f"no cell {os.environ['PORT_BUFFER']}")
buffer_width = buffer_master.getWidth()
closest = min(high - low for low, high in zip(pin_xs, pin_xs[1:]))
band_rows = max(-(-buffer_width // closest), -(-len(pin_xs) * buffer_width // partition_width))
band = (margin_y // row_height + band_rows + halo_rows) * row_height
print(f"floorplan: {len(pin_xs)} north core pins a partition, closest {um(closest)} apart, "
      f"{os.environ['PORT_BUFFER']} {um(buffer_width)} wide: {band_rows} buffer rows, "
      f"{len(pin_xs) * buffer_width / (band_rows * partition_width):.0%} of them filled, band {um(band)}")

x0 = west_end
x1 = up(x0 + partition_width + channel, pin_grid)
center_low = up(x1 + partition_width + channel, site_width)
x2 = up(center_low + center_width + channel, pin_grid)
center_high = up(x2 - channel, site_width)
x3 = up(x2 + partition_width + channel, pin_grid)
die_width = up(x3 + partition_width + east_end, site_width)
die_height = south_channel + up(partition_height, row_height) + band
partition_y = die_height - band - partition_height
print(f"floorplan: partition {um(partition_width)} by {um(partition_height)}, die {um(die_width)} by "
      f"{um(die_height)}, {die_width * die_height / dbu / dbu:.0f} um2, ratio {die_width / die_height:.2f}")
print(f"floorplan: west end {um(x0)}, channels {um(x1 - x0 - partition_width)} "
      f"{um(center_low - x1 - partition_width)} {um(x2 - center_high)} {um(x3 - x2 - partition_width)}, "
      f"center {um(center_low)} to {um(center_high)} ({um(center_high - center_low)}), "
      f"east end {um(die_width - x3 - partition_width)}, south channel {um(partition_y)}, "
      f"band {um(partition_y + partition_height)} to {um(die_height)}")
design.evalTclString(f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {um(die_width)} {um(die_height)}}} "
                     f"-core_area {{{um(margin_x)} {um(margin_y)} {um(die_width - margin_x)} "
                     f"{um(die_height - margin_y)}}}")
design.evalTclString("source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl")
die = block.getDieArea()


def place(inst, x, y, orient, halo_x, halo_y):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    if (box.xMin(), box.yMin()) != (x, y):
        fail(f"{inst.getName()} landed at {um(box.xMin())} {um(box.yMin())}")
    odb.dbBox_create(inst, halo_x, halo_y, halo_x, halo_y)
    print(f"floorplan: {inst.getName()} at {um(x)} {um(y)} {orient}")


# partitions unmirrored, under their cores and the band
for index, x in enumerate((x0, x1, x2, x3)):
    place(partitions[index], x, partition_y, "R0", 10 * site_width, halo_rows * row_height)


# The APB registers and every synchronizer (the only flops with an
# asynchronous reset) are held in the west end region, next to the APB
# pins, so that only synchronized signals run along the south channel.
# The region leaves the partition's keep-out free.
west_end_region = odb.dbRegion_create(block, "west_end")
odb.dbBox_create(west_end_region, margin_x, margin_y, x0 - 10 * site_width, die_height - margin_y)
west_end_group = odb.dbGroup_create(west_end_region, "west_end")
for inst in block.getInsts():
    master = inst.getMaster()
    if inst.getName().startswith("u_registers.") or master.findMTerm("RESETN") is not None:
        west_end_group.addInst(inst)
print(f"floorplan: {len(west_end_group.getInsts())} apb registers and synchronizer flops held in the west end")


# Each queue memory is traced back through the release path to the
# partition output that feeds its first data bit; that gives its core and
# which half of the 128-bit request word it holds.
def partition_source(iterm, depth=12):
    seen = set()
    frontier = deque([(iterm, 0)])
    while frontier:
        current, level = frontier.popleft()
        net = current.getNet()
        if net is None or net.getId() in seen or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        seen.add(net.getId())
        for driver in net.getITerms():
            if not driver.isOutputSignal():
                continue
            inst = driver.getInst()
            if inst.getMaster().getName() == "checker_partition":
                return inst, driver.getMTerm().getName()
            if level < depth:
                for pin in inst.getITerms():
                    if pin.isInputSignal() and pin.getMTerm().getName() not in ("CLK", "SE"):
                        frontier.append((pin, level + 1))
    return None, None


pairs = {}
for memory in queues:
    source, pin = partition_source(memory.findITerm("wdata_in[0]"))
    match = re.fullmatch(r"release_request\[(\d+)\]", pin or "")
    if source is None or not match:
        fail(f"{memory.getName()} is not fed from a partition's release_request ({pin})")
    core = int(source.getName()[-1])
    half = "low" if int(match.group(1)) < 64 else "high"
    pairs.setdefault(core, {})[half] = memory
    print(f"floorplan: {memory.getName()} holds core {core} {half} half")
if any(sorted(pairs.get(core, {})) != ["high", "low"] for core in range(4)):
    fail("every core needs a low and a high queue memory")

# Queue memories: two rows of facing pairs, cores 0 and 1 west of the
# center line and 2 and 3 east of it. The far partitions (0, 3) take the
# north row, so the near ones (1, 2) sit closer to the arbiter and the L2
# pins. In each pair the west memory is mirrored so that both pin edges face
# the channel between them, which holds their address and data buffers.
memory_master = queues[0].getMaster()
memory_span = up(memory_master.getWidth(), site_width)
memory_height = memory_master.getHeight()
edge_margin = 40 * site_width
pin_channel = 120 * site_width
row_gap = 8 * row_height
# The memories' pins are 24 nm squares on M4, centered on M4 tracks of
# their own origin, so each memory's y stays on both the row and the M4
# grid; off it, the router found no path to them (DRT-0255).
memory_grid = math.lcm(row_height, db_tech.findLayer("M4").getPitch())
north_row = (partition_y + partition_height - memory_height) // memory_grid * memory_grid
south_row = (north_row - row_gap - memory_height) // memory_grid * memory_grid
pair_width = 2 * memory_span + pin_channel
west_pair = center_low + edge_margin
east_pair = center_high - edge_margin - pair_width
for core, x, y in ((0, west_pair, north_row), (1, west_pair, south_row),
                   (3, east_pair, north_row), (2, east_pair, south_row)):
    place(pairs[core]["low"], x, y, "MY", 20 * site_width, 4 * row_height)
    place(pairs[core]["high"], x + memory_span + pin_channel, y, "R0", 20 * site_width, 4 * row_height)

# port order as declared in the rtl, each bus lsb first
declared = []
with open(os.environ["TOP_RTL"]) as handle:
    for line in handle:
        match = re.match(r"\s*(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)", line)
        if match:
            name = match.group(5)
            if match.group(2):
                low, high = sorted((int(match.group(3)), int(match.group(4))))
                declared += [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                declared.append(name)
ports = {bterm.getName(): bterm for bterm in block.getBTerms()}
if set(declared) != set(ports):
    fail(f"rtl ports and netlist ports differ: {sorted(set(declared) ^ set(ports))[:10]}")


def add_pin(name, layer, box):
    bpin = odb.dbBPin_create(ports[name])
    odb.dbBox_create(bpin, layer, *box)
    bpin.setPlacementStatus("FIRM")


# Each core port's pin is its partition pin's shape, moved up the band to the
# north die edge, so the top keeps the core's pin order and each port
# buffer (port_buffers.py) stands between the two pins. The partitions are
# unmirrored, so their pin shapes only shift by the origin.
def partition_pin(inst, pin_name):
    mterm = inst.getMaster().findMTerm(pin_name)
    x, y = inst.getOrigin()
    top = inst.getBBox().yMax()
    for mpin in mterm.getMPins() if mterm else []:
        for shape in mpin.getGeometry():
            if shape.yMax() + y == top:
                return shape.getTechLayer(), (shape.xMin() + x, shape.xMax() + x, shape.yMax() - shape.yMin())
    return None, None


def wired_to(name, inst, pin_name):
    net = ports[name].getNet()
    return net is not None and any(iterm.getInst() == inst and iterm.getMTerm().getName() == pin_name
                                   for iterm in net.getITerms())


for name in declared:
    match = re.fullmatch(r"core(\d)_(.+)", name)
    if not match:
        continue
    inst, pin_name = partitions[int(match.group(1))], f"core_{match.group(2)}"
    layer, shape = partition_pin(inst, pin_name)
    if layer is None:
        fail(f"{inst.getName()}/{pin_name} is not on the partition's north edge")
    if not wired_to(name, inst, pin_name):
        fail(f"{name} is not wired to {inst.getName()}/{pin_name}")
    low, high, length = shape
    add_pin(name, layer, (low, die.yMax() - length, high, die.yMax()))


def tracks(layer_name, vertical, low, high):
    grid = block.findTrackGrid(db_tech.findLayer(layer_name))
    points = grid.getGridX() if vertical else grid.getGridY()
    return [point for point in points if low <= point <= high]


def spread(names, slots):
    if len(names) > len(slots):
        fail(f"{len(names)} pins do not fit in {len(slots)} tracks")
    step = len(slots) / len(names)
    return {name: slots[int(step * (index + 0.5))] for index, name in enumerate(names)}


pin_length = microns(0.2)


def edge_pin(name, layer_name, position, edge):
    layer = db_tech.findLayer(layer_name)
    half = layer.getWidth() // 2
    if edge == "south":
        box = (position - half, die.yMin(), position + half, die.yMin() + pin_length)
    else:
        box = (die.xMin(), position - half, die.xMin() + pin_length, position + half)
    add_pin(name, layer, box)


# L2 write ports centered on the south edge, below the arbiter, about four
# M5 tracks apart. They keep off the tracks of pdn.tcl's M5 straps (a VDD and
# VSS pair, 0.312 um wide, every 5.4 um from 0.3 um into the core), so that
# each pin reaches the core on M5 without a jog.
strap_pitch = microns(5.4)
strap_start = microns(0.3) - microns(0.06)
strap_end = microns(0.3 + 0.312) + microns(0.06)


def clear_of_straps(x):
    return not strap_start <= (x - margin_x) % strap_pitch <= strap_end


south = [name for name in declared if name.startswith("l2_")]
middle = (die.xMin() + die.xMax()) // 2
span = 4 * m5_pitch * len(south)
slots = [x for x in tracks("M5", True, middle - span // 2, middle + span // 2) if clear_of_straps(x)]
for name, x in spread(south, slots).items():
    edge_pin(name, "M5", x, "south")

# West edge, from the south: the fabric clock and reset at the end of the
# south channel, which carries the clock to the center, and the scan
# outputs beside them, where the clk chains end after running west along
# the south channel (scan_stitch.py); then APB, the interrupt and the test
# inputs above them in the west end region.
west_order = ["clk", "rst_n"] + [name for name in declared if name.startswith("scan_out")] + \
    [name for name in declared if name.startswith("apb_")] + ["irq_error"] + \
    [name for name in declared if name in ("scan_enable", "test_mode") or name.startswith("scan_in")]
slots = tracks("M4", False, die.yMin() + microns(2), die.yMax() - microns(2))
for name, y in spread(west_order, slots).items():
    edge_pin(name, "M4", y, "west")

unplaced = [name for name, bterm in ports.items() if not bterm.getBPins()]
if unplaced:
    fail(f"ports without a pin: {unplaced}")

design.writeDb(f"{build}/2_2_macros_pins.odb")
