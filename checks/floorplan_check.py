import argparse
import json
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--settings", nargs="+", required=True)
parser.add_argument("--floorplan-odb", help="database before placement, for the starting utilization")
args = parser.parse_args()

misses = []


def miss(message):
    misses.append(message)
    print(f"floorplan_check: MISS {message}")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()

# flow settings
settings = ""
for path in args.settings:
    with open(path) as handle:
        settings += handle.read() + "\n"
target = re.search(r"^\s*set utilization\s+([0-9.]+)", settings, re.M)
layers = re.findall(r"^\s*set_routing_layers\s+.*-signal\s+(M\d+)-(M\d+)", settings, re.M)
clock_layers = re.findall(r"^\s*set_routing_layers\s+.*-clock\s+(M\d+)-(M\d+)", settings, re.M)
halo_setting = re.search(r"-halo_width_x\s+([0-9.]+)\s+-halo_width_y\s+([0-9.]+)", settings)
if target is None:
    miss("no 'set utilization' in the settings")
if not layers:
    miss("no set_routing_layers -signal in the settings")
if halo_setting is None:
    miss("no macro halo (-halo_width_x, -halo_width_y) in the settings")
for low, high in layers + clock_layers:
    if layer_number(high) > 6:
        miss(f"routing layers reach {high}, above M6")

# utilization: cells, taps and macros over the core
def utilization_of(db_block):
    area = db_block.getCoreArea()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in db_block.getInsts())
    return used / (area.dx() * area.dy())


# the floorplan starts at the target; placement then adds repair buffers
if args.floorplan_odb:
    floorplan_db = odb.dbDatabase.create()
    odb.read_db(floorplan_db, args.floorplan_odb)
    start = utilization_of(floorplan_db.getChip().getBlock())
    print(f"floorplan_check: utilization {100 * start:.1f}% at the floorplan")
    if target is not None and abs(start - float(target.group(1))) > 0.02:
        miss(f"floorplan utilization {100 * start:.1f}% is not within 2 points of {100 * float(target.group(1)):.0f}%")
utilization = utilization_of(block)
print(f"floorplan_check: utilization {100 * utilization:.1f}% placed")
if target is not None and not args.floorplan_odb and abs(utilization - float(target.group(1))) > 0.04:
    miss(f"utilization {100 * utilization:.1f}% is not within 4 points of {100 * float(target.group(1)):.0f}%")
if utilization > 0.62:
    miss(f"placed utilization {100 * utilization:.1f}% is above 62%, too dense to route")

# macros: two facing pairs against the west edge, bank A north, bank B south
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if len(macros) != 4:
    miss(f"{len(macros)} macros, expected 4")


def pin_edge(inst):
    box = inst.getBBox()
    xs = []
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        pin_box = iterm.getBBox()
        xs.append((pin_box.xMin() + pin_box.xMax()) // 2)
    middle = (box.xMin() + box.xMax()) // 2
    return "west" if sum(xs) / len(xs) < middle else "east"


for bank, edge in (("a", "north"), ("b", "south")):
    pair = sorted((inst for inst in macros if re.search(rf"bank_?{bank}", inst.getName(), re.I)),
                  key=lambda inst: inst.getBBox().xMin())
    if len(pair) != 2:
        miss(f"bank {bank.upper()} has {len(pair)} macros, expected 2")
        continue
    west, east = pair
    if west.getBBox().xMin() != core.xMin():
        miss(f"{west.getName()} is not flush with the west core edge")
    # flush, or moved inward by less than one M4 pitch onto the pin tracks
    m4_step = block.findTrackGrid(tech.getDB().getTech().findLayer("M4")).getGridPatternY(0)[2]
    for inst in pair:
        box = inst.getBBox()
        gap = core.yMax() - box.yMax() if edge == "north" else box.yMin() - core.yMin()
        flush = 0 <= gap < m4_step
        if not flush:
            miss(f"{inst.getName()} is not flush with the {edge} core edge")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            miss(f"{inst.getName()} is not fixed")
    if (pin_edge(west), pin_edge(east)) != ("east", "west"):
        miss(f"bank {bank.upper()} pins face {pin_edge(west)} and {pin_edge(east)}, not each other "
             f"(orientations {west.getOrient()} {east.getOrient()})")

# keep-outs: a halo on every macro and no cell inside it
halo_x = int(round(float(halo_setting.group(1)) * dbu)) if halo_setting else 0
halo_y = int(round(float(halo_setting.group(2)) * dbu)) if halo_setting else 0
for inst in macros:
    halo = inst.getHalo()
    if halo is None or min(halo.xMin(), halo.xMax()) < halo_x or min(halo.yMin(), halo.yMax()) < halo_y:
        miss(f"{inst.getName()} has no keep-out of {halo_x / dbu} by {halo_y / dbu} um")
    box = inst.getBBox()
    for other in block.getInsts():
        if other.getMaster().isBlock():
            continue
        cell = other.getBBox()
        if (cell.xMin() < box.xMax() + halo_x and box.xMin() - halo_x < cell.xMax()
                and cell.yMin() < box.yMax() + halo_y and box.yMin() - halo_y < cell.yMax()):
            if not other.getMaster().getName().startswith("TAPCELL"):
                miss(f"{other.getName()} lies in the keep-out of {inst.getName()}")
                break

# pins: sides, layers and the core's order
with open(args.design) as handle:
    design_json = json.load(handle)
source = next(path for path in design_json["files"] if path.endswith(f"{design_json['top']}.sv"))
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

pins = {}
for bterm in block.getBTerms():
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if bterm.getSigType() in ("POWER", "GROUND"):
        for box in boxes:
            if box.getTechLayer().getName() != "M6":
                miss(f"supply pin {bterm.getName()} on {box.getTechLayer().getName()}, not M6")
        continue
    if not boxes:
        miss(f"port {bterm.getName()} has no pin")
        continue
    box = boxes[0]
    if box.yMax() == die.yMax():
        side = "north"
    elif box.yMin() == die.yMin():
        side = "south"
    elif box.xMin() == die.xMin():
        side = "west"
    elif box.xMax() == die.xMax():
        side = "east"
    else:
        side = "inside"
    pins[bterm.getName()] = (side, (box.xMin() + box.xMax()) // 2, box.getTechLayer().getName())
    if layer_number(box.getTechLayer().getName()) > 6:
        miss(f"pin {bterm.getName()} on {box.getTechLayer().getName()}, above M6")

if set(pins) != set(declared):
    miss(f"ports differ from the rtl: {sorted(set(pins) ^ set(declared))[:8]}")
for name in declared:
    if name not in pins:
        continue
    side = pins[name][0]
    if name.startswith("core_"):
        wanted = "north"
    elif name.startswith("scan_in"):
        wanted = "west"
    elif name.startswith("scan_out"):
        wanted = "east"
    else:
        wanted = "south"
    if side != wanted:
        miss(f"pin {name} on the {side} edge, expected {wanted}")
north = [name for name in declared if name.startswith("core_") and name in pins]
positions = [pins[name][1] for name in north]
for before, after, position, following in zip(north, north[1:], positions, positions[1:]):
    if following <= position:
        miss(f"core pin order broken: {after} is not east of {before}")
        break
# Edge pins on M5 stay off the track of every M5 strap, of the core grid and
# of the macro grids, so that each reaches the core straight.
straps = []
for net in block.getNets():
    if not net.isSpecial():
        continue
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M5":
                straps.append((box.xMin(), box.xMax()))
if not straps:
    miss("no M5 straps found")
spacing = int(0.024 * dbu)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer().getName() != "M5":
                continue
            if any(low - spacing < box.xMax() and box.xMin() < high + spacing for low, high in straps):
                miss(f"pin {bterm.getName()} lies on an M5 strap's track")

middle = (die.xMin() + die.xMax()) / 2
for name in ("clk", "rst_n"):
    if name in pins and abs(pins[name][1] - middle) > 0.05 * die.dx():
        miss(f"{name} is {abs(pins[name][1] - middle) / dbu:.1f} um from the middle of the south edge")

# scan: every flop a scan flop, eight chains from scan_in[i] to scan_out[i]
flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFF", inst.getMaster().getName())]
if plain:
    miss(f"{len(plain)} flops without scan, such as {plain[0]}")


def next_stage(net):
    # the scan input fed by this net, through buffers added by repair
    for iterm in net.getITerms():
        name = iterm.getMTerm().getName()
        master = iterm.getInst().getMaster().getName()
        if name == "SI":
            return iterm.getInst()
        if master.startswith(("BUF", "HB")) and iterm.isInputSignal():
            found = next_stage(iterm.getInst().findITerm("Y").getNet())
            if found is not None:
                return found
    return None


def reaches_port(net, port):
    for bterm in net.getBTerms():
        if bterm.getName() == port:
            return True
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().getName().startswith(("BUF", "HB")) and iterm.isInputSignal():
            if reaches_port(iterm.getInst().findITerm("Y").getNet(), port):
                return True
    return False


seen = set()
lengths = []
for index in range(8):
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        miss(f"scan_in[{index}] is not connected")
        continue
    stage = next_stage(port.getNet())
    count = 0
    last = None
    while stage is not None and stage.getName() not in seen:
        seen.add(stage.getName())
        count += 1
        last = stage
        output = stage.findITerm("QN").getNet()
        if output is None:
            break
        stage = next_stage(output)
    if last is None or last.findITerm("QN").getNet() is None or \
            not reaches_port(last.findITerm("QN").getNet(), f"scan_out[{index}]"):
        miss(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
    lengths.append(count)
print(f"floorplan_check: chain lengths {lengths}")
if seen != flops:
    miss(f"{len(flops - seen)} scan flops are on no chain")
if lengths and max(lengths) - min(lengths) > 1:
    miss(f"chains are unbalanced: {min(lengths)} to {max(lengths)} flops")

# threshold voltage mix: slvt at most 28% of the cells
cells = [inst.getMaster().getName() for inst in block.getInsts()
         if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("TAPCELL")]
slvt = sum(1 for name in cells if name.endswith("_SL"))
share = slvt / len(cells) if cells else 1.0
print(f"floorplan_check: slvt share {100 * share:.1f}% of {len(cells)} cells")
if share > 0.28:
    miss(f"slvt share {100 * share:.1f}% is above 28%")

if misses:
    sys.exit(f"floorplan_check: {len(misses)} misses")
print("floorplan_check: pass")
