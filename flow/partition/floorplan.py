import json
import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_1_floorplan.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()


def microns(value):
    return int(round(value * dbu))


def fail(message):
    sys.exit(f"floorplan: {message}")


# window buffer banks
sram_master = "fakeregfile_64x64"


def bank_order(inst):
    name = inst.getName()
    return (0 if "low" in name else 1 if "high" in name else 2, name)


srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == sram_master]
bank_a = sorted((inst for inst in srams if re.search(r"bank_?a", inst.getName(), re.I)), key=bank_order)
bank_b = sorted((inst for inst in srams if re.search(r"bank_?b", inst.getName(), re.I)), key=bank_order)
if len(srams) != 4 or len(bank_a) != 2 or len(bank_b) != 2:
    fail(f"expected two bank A and two bank B {sram_master}, found {[inst.getName() for inst in srams]}")

# Each bank is a facing pair against the west core edge. The west macro is
# mirrored so that both pin edges face the channel between them, which is
# 10 um wide for the two pin columns and their hold buffers. Bank A sits in
# the north-west corner beside the store and forward pins, bank B in the
# south-west corner above the release pins.
site = block.getRows()[0].getSite()
site_width = site.getWidth()
row_height = site.getHeight()
channel = 185 * site_width
macro_width = bank_a[0].getMaster().getWidth()
macro_height = bank_a[0].getMaster().getHeight()
west_x = core.xMin()
east_x = core.xMin() + -(-(macro_width + channel) // site_width) * site_width

# The macro's M4 pins lie on a 48 nm lattice from its origin, which the row
# grid misses by 12 to 36 nm. Off their tracks the detailed router found no
# path to any of them (DRT-0255), so each bank moves inward by less than one
# track pitch, onto the M4 tracks.
m4_grid = block.findTrackGrid(tech.getDB().getTech().findLayer("M4"))
m4_origin, _, m4_step = m4_grid.getGridPatternY(0)
pin_offsets = {(iterm.getBBox().yMin() + iterm.getBBox().yMax()) // 2 - bank_a[0].getBBox().yMin()
               for iterm in bank_a[0].getITerms() if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")}
pin_offset = min(pin_offsets)
if any((offset - pin_offset) % m4_step for offset in pin_offsets):
    fail(f"{sram_master} signal pins are not on one {m4_step} lattice")


def on_track(y, upward):
    shift = (m4_origin - y - pin_offset) % m4_step
    return y + shift if upward else y + shift - (m4_step if shift else 0)


north_y = on_track(core.yMax() - macro_height, False)
south_y = on_track(core.yMin(), True)
placements = [
    (bank_a[0], west_x, north_y, "MY"),
    (bank_a[1], east_x, north_y, "R0"),
    (bank_b[0], west_x, south_y, "MY"),
    (bank_b[1], east_x, south_y, "R0"),
]

# keep-out of 1.08 um around each macro, the same as taps.tcl
halo_x = 20 * site_width
halo_y = 4 * row_height
for inst, x, y, orient in placements:
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    if (box.xMin(), box.yMin()) != (x, y):
        fail(f"{inst.getName()} landed at {box.xMin()} {box.yMin()}")
    odb.dbBox_create(inst, halo_x, halo_y, halo_x, halo_y)
    print(f"floorplan: {inst.getName()} at {x / dbu:.3f} {y / dbu:.3f} {orient}")

# The global placer keeps the pin channels at most 40% full, to leave tracks
# for the macro pins and room for the hold buffers that the macro inputs
# will need. The blockage is soft so that legalization may still use them.
for y in (north_y, south_y):
    blockage = odb.dbBlockage_create(block, west_x + macro_width, y, east_x, y + macro_height)
    blockage.setMaxDensity(40)
    blockage.setSoft()

# port order as declared in the partition's rtl, each bus lsb first
design_name = os.environ["DESIGN"]
with open(f"designs/{design_name}.json") as handle:
    files = json.load(handle)["files"]
source = next(path for path in files if path.endswith(f"{design_name}.sv"))
declared = []
with open(source) as handle:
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


def track_positions(layer_name, vertical, low, high):
    grid = block.findTrackGrid(tech.getDB().getTech().findLayer(layer_name))
    points = grid.getGridX() if vertical else grid.getGridY()
    return [point for point in points if low <= point <= high]


# M5 straps of pdn.tcl. The core grid's VDD and VSS are 0.12 wide and
# 0.072 apart, every 5.4 um, the first centred 0.3 um into the core; the
# macro grid's have the same shape every 1.08 um, the first centred 0.3 um
# into each macro. Pins keep off every strap's track, so that each reaches
# the core on M5 without a jog.
strap_width = microns(0.12)
strap_pair = microns(0.12 + 0.072)
strap_clearance = microns(0.048)
strap_spans = []
for start, end, pitch in [(core.xMin(), core.xMax(), microns(5.4))] + \
        [(inst.getBBox().xMin(), inst.getBBox().xMax(), microns(1.08)) for inst in srams]:
    centre = start + microns(0.3)
    while centre - strap_width // 2 < end:
        strap_spans.append((centre - strap_width // 2 - strap_clearance,
                            centre - strap_width // 2 + strap_pair + strap_width + strap_clearance))
        centre += pitch


def clear_of_straps(x):
    return not any(low <= x <= high for low, high in strap_spans)


def spread(names, slots):
    if len(names) > len(slots):
        fail(f"{len(names)} pins do not fit in {len(slots)} tracks")
    step = len(slots) / len(names)
    return {name: slots[int(step * (index + 0.5))] for index, name in enumerate(names)}


pin_length = microns(0.2)


def place_pin(name, layer_name, x, y, edge):
    layer = tech.getDB().getTech().findLayer(layer_name)
    half = layer.getWidth() // 2
    bpin = odb.dbBPin_create(ports[name])
    if edge == "north":
        odb.dbBox_create(bpin, layer, x - half, die.yMax() - pin_length, x + half, die.yMax())
    elif edge == "south":
        odb.dbBox_create(bpin, layer, x - half, die.yMin(), x + half, die.yMin() + pin_length)
    elif edge == "west":
        odb.dbBox_create(bpin, layer, die.xMin(), y - half, die.xMin() + pin_length, y + half)
    else:
        odb.dbBox_create(bpin, layer, die.xMax() - pin_length, y - half, die.xMax(), y + half)
    bpin.setPlacementStatus("FIRM")


# core interface along the north edge in the core's pin order
north = [name for name in declared if name.startswith("core_")]
slots = [x for x in track_positions("M5", True, core.xMin(), core.xMax()) if clear_of_straps(x)]
for name, x in spread(north, slots).items():
    place_pin(name, "M5", x, None, "north")

# top interface along the south edge: the release stream west of the
# clock and reset, which sit in the middle, and the rest east of them
scan = [name for name in declared if name.startswith(("scan_in", "scan_out"))]
middle = ["clk", "rst_n"]
south = [name for name in declared if name not in north + scan + middle]
release = [name for name in south if name.startswith("release_")]
control = [name for name in south if name not in release]
center = (core.xMin() + core.xMax()) // 2
slots = [x for x in track_positions("M5", True, core.xMin(), core.xMax()) if clear_of_straps(x)]
middle_index = min(range(len(slots)), key=lambda index: abs(slots[index] - center))
gap = 4
for name, x in spread(release, slots[:middle_index - gap]).items():
    place_pin(name, "M5", x, None, "south")
for name, x in zip(middle, slots[middle_index - 1:middle_index + 1]):
    place_pin(name, "M5", x, None, "south")
for name, x in spread(control, slots[middle_index + gap:]).items():
    place_pin(name, "M5", x, None, "south")

# scan inputs on the west edge between the banks, scan outputs on the east
# edge, one per eighth of the core height, chain 0 lowest
bank_gap_low = south_y + macro_height + halo_y
bank_gap_high = north_y - halo_y
scan_in = [name for name in declared if name.startswith("scan_in")]
scan_out = [name for name in declared if name.startswith("scan_out")]
slots = track_positions("M4", False, bank_gap_low, bank_gap_high)
for name, y in spread(scan_in, slots).items():
    place_pin(name, "M4", None, y, "west")
height = core.yMax() - core.yMin()
slots = track_positions("M4", False, core.yMin(), core.yMax())
for index, name in enumerate(scan_out):
    target = core.yMin() + height * (2 * index + 1) // 16
    y = min(slots, key=lambda slot: abs(slot - target))
    place_pin(name, "M4", None, y, "east")

unplaced = [name for name, bterm in ports.items() if not bterm.getBPins()]
if unplaced:
    fail(f"ports without a pin: {unplaced}")

design.writeDb(f"{build}/2_2_macros_pins.odb")
