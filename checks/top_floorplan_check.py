#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import deque

PARTITION = "checker_partition"
QUEUE_MEMORY = "fakeregfile_128x64"
RTL = "rtl/fingerprint_checker.sv"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
WEST_PORTS = re.compile(r"^(clk|rst_n|apb_.+|irq_error|scan_enable|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$")

# targets
RATIO = (4.5, 5.5)
MAX_CHANNEL_UM = 10.0
SOUTH_CHANNEL_UM = (17.5, 20.0)
WEST_END_UM = (9.0, 11.0)
EAST_END_UM = (4.0, 10.0)
CENTER_UM = (60.0, 90.0)
L2_CENTERING_UM = 5.0
TOP_ROUTING_LAYER = "M7"


# runs inside openroad -python and writes what judge() needs as JSON, so
# that a test case can stand in for a database
def extract(database, facts_file):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()

    def rect(box):
        return [box.xMin(), box.yMin(), box.xMax(), box.yMax()]

    site = block.getRows()[0].getSite()
    facts = {
        "dbu": block.getDbUnitsPerMicron(),
        "die": rect(block.getDieArea()),
        "core": rect(block.getCoreArea()),
        "site": [site.getWidth(), site.getHeight()],
        "macros": [],
        "pins": [],
        "obstruction_layers": {},
        "supply_shapes": [],
        "rows": [rect(row.getBBox()) for row in block.getRows()],
        "cells": [],
    }

    # the core each queue memory serves, traced back from its first data bit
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
                if inst.getMaster().getName() == PARTITION:
                    return inst.getName(), driver.getMTerm().getName()
                # buffers from timing repair add no logic level
                step = 0 if inst.getMaster().getName().startswith(("BUF", "HB")) else 1
                if level + step <= depth:
                    for pin in inst.getITerms():
                        if pin.isInputSignal() and pin.getMTerm().getName() not in ("CLK", "SE", "SI"):
                            frontier.append((pin, level + step))
        return None, None

    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            entry = {"name": inst.getName(), "master": master.getName(), "orient": inst.getOrient(),
                     "box": rect(inst.getBBox()), "status": inst.getPlacementStatus()}
            if master.getName() == PARTITION:
                x, y = inst.getOrigin()
                entry["core_pins"] = {}
                for mterm in master.getMTerms():
                    if mterm.getName().startswith("core_"):
                        shapes = [[shape.getTechLayer().getName(), shape.xMin() + x, shape.yMin() + y,
                                   shape.xMax() + x, shape.yMax() + y]
                                  for mpin in mterm.getMPins() for shape in mpin.getGeometry()]
                        entry["core_pins"][mterm.getName()] = shapes
            if master.getName() == QUEUE_MEMORY:
                source, pin = partition_source(inst.findITerm("wdata_in[0]"))
                entry["source"] = [source, pin]
            facts["macros"].append(entry)
            if master.getName() not in facts["obstruction_layers"]:
                layers = sorted({box.getTechLayer().getName() for box in master.getObstructions()
                                 if box.getTechLayer() is not None})
                facts["obstruction_layers"][master.getName()] = layers
        elif not master.getName().startswith(("TAPCELL", "FILL", "DECAP")):
            facts["cells"].append(rect(inst.getBBox()))
            facts.setdefault("named_cells", []).append([inst.getName()] + rect(inst.getBBox()))
            # the apb registers and the synchronizers, the only flops with an asynchronous reset
            if inst.getName().startswith("u_registers.") or master.findMTerm("RESETN") is not None:
                facts.setdefault("west_end_cells", []).append([inst.getName()] + rect(inst.getBBox()))
    # the cells on each core port's net, and where each cell's other signal pins lead
    facts["port_cells"] = {}
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("core") or bterm.getNet() is None:
            continue
        found = []
        for iterm in bterm.getNet().getITerms():
            inst = iterm.getInst()
            if inst.getMaster().isBlock():
                found.append({"name": inst.getName(), "pin": iterm.getMTerm().getName(), "block": True})
                continue
            beyond = []
            for other in inst.getITerms():
                if other.getMTerm().getName() == iterm.getMTerm().getName() or other.getNet() is None \
                        or other.getSigType() in ("POWER", "GROUND"):
                    continue
                beyond += [f"{far.getInst().getName()}/{far.getMTerm().getName()}"
                           for far in other.getNet().getITerms() if far.getInst() != inst]
                beyond += [far.getName() for far in other.getNet().getBTerms()]
            found.append({"name": inst.getName(), "master": inst.getMaster().getName(), "box": rect(inst.getBBox()),
                          "dont_touch": inst.isDoNotTouch(), "status": inst.getPlacementStatus(), "beyond": beyond})
        facts["port_cells"][bterm.getName()] = found
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                facts["pins"].append([bterm.getName(), box.getTechLayer().getName()] + rect(box))
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    facts["supply_shapes"].append([wire.getTechLayer().getName()] + rect(wire))
    with open(facts_file, "w") as handle:
        json.dump(facts, handle)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Z_]+)\s*\??=\s*(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def declared_ports(path):
    ports = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)", line)
            if match:
                name = match.group(5)
                if match.group(2):
                    low, high = sorted((int(match.group(3)), int(match.group(4))))
                    ports += [f"{name}[{bit}]" for bit in range(low, high + 1)]
                else:
                    ports.append(name)
    return ports


def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


def judge(facts, settings, ports):
    misses = []
    dbu = facts["dbu"]
    die = facts["die"]
    site_width, row_height = facts["site"]

    def um(value):
        return value / dbu

    # outline and grid
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    if not RATIO[0] <= ratio <= RATIO[1]:
        misses.append(f"strip ratio {ratio:.2f} is outside {RATIO[0]} to {RATIO[1]}")
    if width % site_width or height % row_height:
        misses.append(f"die {um(width):.3f} by {um(height):.3f} um is off the site and row grid")

    # partitions
    partitions = {}
    for macro in facts["macros"]:
        match = re.fullmatch(r"u_partition(\d)", macro["name"])
        if macro["master"] == PARTITION and match:
            partitions[int(match.group(1))] = macro
    if sorted(partitions) != [0, 1, 2, 3]:
        misses.append(f"expected u_partition0 to u_partition3, found {sorted(partitions)}")
        return misses
    for index, macro in sorted(partitions.items()):
        box = macro["box"]
        if macro["orient"] != "R0":
            misses.append(f"u_partition{index} is placed {macro['orient']}, not unmirrored (R0)")
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            misses.append(f"u_partition{index} is {macro['status']}, not fixed")
        if (box[0] - die[0]) % site_width or (box[1] - die[1]) % row_height:
            misses.append(f"u_partition{index} at {um(box[0]):.3f} {um(box[1]):.3f} is off the site and row grid")
    order = sorted(partitions, key=lambda index: partitions[index]["box"][0])
    if order != [0, 1, 2, 3]:
        misses.append(f"partitions from west to east are {order}, not 0 1 2 3")
        return misses
    boxes = [partitions[index]["box"] for index in range(4)]
    band_low = boxes[0][3]
    if any(box[3] != band_low for box in boxes):
        misses.append(f"partition top edges differ ({sorted({um(box[3]) for box in boxes})}), so no band runs above them")
    if band_low >= die[3]:
        misses.append("the partitions reach the north die edge, which leaves no band for the port buffers")
    east_end = um(die[2] - boxes[3][2])
    if not EAST_END_UM[0] <= east_end <= EAST_END_UM[1]:
        misses.append(f"east end beside partition 3 is {east_end:.3f} um, outside {EAST_END_UM[0]} to "
                      f"{EAST_END_UM[1]}, so its scan outputs have no room to reach the top")
    for west, east in ((0, 1), (2, 3)):
        channel = um(boxes[east][0] - boxes[west][2])
        if not 0 < channel <= MAX_CHANNEL_UM:
            misses.append(f"channel between partitions {west} and {east} is {channel:.3f} um, "
                          f"not above 0 and at most {MAX_CHANNEL_UM}")
    west_end = um(boxes[0][0] - die[0])
    if not WEST_END_UM[0] <= west_end <= WEST_END_UM[1]:
        misses.append(f"west end region is {west_end:.3f} um, outside {WEST_END_UM[0]} to {WEST_END_UM[1]}")
    south = um(min(box[1] for box in boxes) - die[1])
    if not SOUTH_CHANNEL_UM[0] <= south <= SOUTH_CHANNEL_UM[1]:
        misses.append(f"south channel is {south:.3f} um, outside {SOUTH_CHANNEL_UM[0]} to {SOUTH_CHANNEL_UM[1]}")
    rows = settings.get("TOP_SOUTH_CHANNEL_ROWS")
    if rows is None or round(south * dbu / row_height) != int(rows):
        misses.append(f"south channel is {south * dbu / row_height:.1f} rows, the flow asks for {rows}")
    if float(settings.get("TOP_CHANNEL_UM", "inf")) > MAX_CHANNEL_UM:
        misses.append(f"TOP_CHANNEL_UM is {settings.get('TOP_CHANNEL_UM')}, not at most {MAX_CHANNEL_UM}")
    gap = um(boxes[2][0] - boxes[1][2])
    if not CENTER_UM[0] <= gap <= CENTER_UM[1]:
        misses.append(f"the center between partitions 1 and 2 is {gap:.3f} um, outside {CENTER_UM[0]} to {CENTER_UM[1]}")

    # the apb registers and synchronizers stay in the west end, so that only
    # synchronized signals run along the south channel
    west_end_cells = facts.get("west_end_cells", [])
    if not west_end_cells:
        misses.append("found no apb register or synchronizer")
    for name, *box in west_end_cells:
        if box[2] > boxes[0][0]:
            misses.append(f"{name} lies east of the west end region, at {um(box[0]):.3f} {um(box[1]):.3f}")

    # queue memories: two rows of facing pairs in the center, cores 0 and 1 west of its middle line
    memories = [macro for macro in facts["macros"] if macro["master"] == QUEUE_MEMORY]
    middle = (boxes[1][2] + boxes[2][0]) / 2
    if len(memories) != 8:
        misses.append(f"expected eight {QUEUE_MEMORY}, found {len(memories)}")
    for memory in memories:
        box = memory["box"]
        source, pin = memory.get("source", [None, None])
        core = int(source[-1]) if source and re.fullmatch(r"u_partition\d", source) else None
        if core is None:
            misses.append(f"{memory['name']} is not fed from a partition")
            continue
        if not (boxes[1][2] < box[0] and box[2] < boxes[2][0]):
            misses.append(f"{memory['name']} (core {core}) is not inside the center")
        if (core in (0, 1)) != (box[2] <= middle):
            misses.append(f"{memory['name']} (core {core}) is on the wrong side of the center line")
        if memory["orient"] not in ("R0", "MY"):
            misses.append(f"{memory['name']} is placed {memory['orient']}; only R0 and MY keep its pins upright")
        if memory["status"] not in ("FIRM", "LOCKED", "COVER"):
            misses.append(f"{memory['name']} is {memory['status']}, not fixed")
        if (box[0] - die[0]) % site_width or (box[1] - die[1]) % row_height:
            misses.append(f"{memory['name']} at {um(box[0]):.3f} {um(box[1]):.3f} is off the site and row grid")
    rows_of_memories = sorted({memory["box"][1] for memory in memories})
    if len(rows_of_memories) != 2:
        misses.append(f"queue memories stand in {len(rows_of_memories)} rows, not two")
    for row in rows_of_memories:
        in_row = sorted((memory for memory in memories if memory["box"][1] == row), key=lambda memory: memory["box"][0])
        for west, east in zip(in_row[0::2], in_row[1::2]):
            if (west["orient"], east["orient"]) != ("MY", "R0") or west.get("source", [None])[0] != east.get("source", [None])[0]:
                misses.append(f"{west['name']} and {east['name']} are not a facing pair of one core "
                              f"(MY then R0, pin edges toward each other)")

    # pins
    pins = {}
    for name, layer, *box in facts["pins"]:
        pins.setdefault(name, []).append((layer, box))
    for name in ports:
        if name not in pins:
            misses.append(f"port {name} has no pin")
    if set(pins) - set(ports):
        misses.append(f"pins without an rtl port: {sorted(set(pins) - set(ports))[:5]}")

    def side(box):
        if box[3] == die[3]:
            return "north"
        if box[1] == die[1]:
            return "south"
        if box[0] == die[0]:
            return "west"
        if box[2] == die[2]:
            return "east"
        return "inside"

    for name, shapes in pins.items():
        for layer, box in shapes:
            if layer not in LAYERS or LAYERS.index(layer) > LAYERS.index(TOP_ROUTING_LAYER):
                misses.append(f"pin {name} is on {layer}, above {TOP_ROUTING_LAYER}")
            expected = ("north" if name.startswith("core") else "south" if name.startswith("l2_")
                        else "west" if WEST_PORTS.match(name) else "?")
            if side(box) != expected:
                misses.append(f"pin {name} is on the {side(box)} edge, not the {expected}")

    for core in range(4):
        names = [name for name in ports if name.startswith(f"core{core}_") and name in pins]
        span = boxes[core]
        outside = [name for name in names if not (span[0] <= pins[name][0][1][0] and pins[name][0][1][2] <= span[2])]
        if outside:
            misses.append(f"core {core} pins outside partition {core}'s width: {outside[:4]}")
        partition_pins = partitions[core].get("core_pins", {})
        unaligned = [name for name in names
                     if not any(shape[0] == pins[name][0][0] and shape[1] == pins[name][0][1][0]
                                and shape[3] == pins[name][0][1][2] and shape[4] == band_low
                                for shape in partition_pins.get("core_" + name.split("_", 1)[1], []))]
        if unaligned:
            misses.append(f"core {core} pins not straight above partition {core}'s own pin on its layer: "
                          f"{unaligned[:4]}")
        by_x = sorted(names, key=lambda name: pins[name][0][1][0])
        if by_x != names:
            first = next(index for index, (a, b) in enumerate(zip(by_x, names)) if a != b)
            misses.append(f"core {core} pins are out of the core's pin order from {names[first]} "
                          f"(found {by_x[first]} there)")
    # Port buffers: every core port meets exactly one cell, a buffer of the
    # top's own marked dont_touch, whose other side reaches its partition
    # pin alone; it stands in the band, under the port's pin. The band holds
    # nothing else.
    faults = {}
    port_cells = facts.get("port_cells", {})
    buffers = {cell["name"] for cells in port_cells.values() for cell in cells if not cell.get("block")}
    for name in ports:
        match = re.fullmatch(r"core(\d)_(.+)", name)
        if not match or name not in pins:
            continue
        target = f"u_partition{match.group(1)}/core_{match.group(2)}"
        cells = port_cells.get(name, [])
        pin = pins[name][0][1]
        if any(cell.get("block") for cell in cells):
            kind = "meet their partition pin with no buffer"
        elif len(cells) != 1:
            kind = f"meet {len(cells)} cells, not exactly one buffer"
        elif not cells[0]["master"].startswith("BUF"):
            kind = "meet a cell that is no buffer"
        elif cells[0]["beyond"] != [target]:
            kind = "have a buffer that does not lead to their partition pin alone"
        elif not (band_low <= cells[0]["box"][1] and cells[0]["box"][3] <= die[3]):
            kind = "have their buffer outside the band"
        elif not (cells[0]["box"][0] <= pin[0] and pin[2] <= cells[0]["box"][2]):
            kind = "have their buffer off the column under their pin"
        elif not cells[0]["dont_touch"]:
            kind = "have a buffer that repairs may change (no dont_touch)"
        else:
            continue
        faults.setdefault(kind, []).append(name)
    for kind, names in faults.items():
        misses.append(f"core ports that {kind}: {len(names)}, for example {', '.join(names[:3])}")
    if not port_cells:
        misses.append("no cell facts for the core ports")
    strangers = [name for name, *box in facts.get("named_cells", [])
                 if name not in buffers and box[1] >= band_low and any(overlap(box, [span[0], band_low, span[2], die[3]])
                                                                       for span in boxes)]
    if strangers:
        misses.append(f"cells other than port buffers in the band: {len(strangers)}, for example {strangers[:3]}")

    l2 = [pins[name][0][1] for name in ports if name.startswith("l2_") and name in pins]
    if l2:
        center = (min(box[0] for box in l2) + max(box[2] for box in l2)) / 2
        offset = um(center - (die[0] + die[2]) / 2)
        if abs(offset) > L2_CENTERING_UM:
            misses.append(f"L2 pins are centered {offset:.3f} um off the die's middle, more than {L2_CENTERING_UM}")

    # routing layers: the top routes up to M7, and only on M7 over the partitions
    if settings.get("TOP_MAX_ROUTING_LAYER") != TOP_ROUTING_LAYER:
        misses.append(f"TOP_MAX_ROUTING_LAYER is {settings.get('TOP_MAX_ROUTING_LAYER')}, not {TOP_ROUTING_LAYER}")
    below = LAYERS[:LAYERS.index(TOP_ROUTING_LAYER)]
    blocked = facts["obstruction_layers"].get(PARTITION, [])
    if [layer for layer in below if layer not in blocked]:
        misses.append(f"{PARTITION}'s abstract leaves {[layer for layer in below if layer not in blocked]} "
                      f"open to the top's routing")
    for layer, *box in facts["supply_shapes"]:
        if layer in below and any(overlap(box, partition) for partition in boxes):
            misses.append(f"a top supply shape on {layer} lies over a partition at {um(box[0]):.3f} {um(box[1]):.3f}")
            break
    return misses


def utilization(facts):
    dbu = facts["dbu"]
    die = facts["die"]
    partitions = sorted((macro["box"] for macro in facts["macros"] if macro["master"] == PARTITION),
                        key=lambda box: box[0])
    top = partitions[0][3]
    south = partitions[0][1]
    regions = {
        "west end": [die[0], die[1], partitions[0][0], die[3]],
        "south channel": [partitions[0][0], die[1], die[2], south],
        "channel 0-1": [partitions[0][2], south, partitions[1][0], top],
        "center": [partitions[1][2], south, partitions[2][0], top],
        "channel 2-3": [partitions[2][2], south, partitions[3][0], top],
        "east end": [partitions[3][2], south, die[2], die[3]],
        "band": [partitions[0][0], top, partitions[3][2], die[3]],
    }
    cell_area = sum((cell[2] - cell[0]) * (cell[3] - cell[1]) for cell in facts["cells"])
    lines = [f"{len(facts['cells'])} cells of the top's own ({cell_area / dbu / dbu:.1f} um2), taps aside"]
    for name, region in regions.items():
        rows = sum(overlap(row, region) for row in facts["rows"])
        cells = sum(overlap(cell, region) for cell in facts["cells"])
        share = 100.0 * cells / rows if rows else 0.0
        lines.append(f"{name:14s} {rows / dbu / dbu:9.1f} um2 of rows {cells / dbu / dbu:8.1f} um2 of cells {share:5.1f}%")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--odb")
    parser.add_argument("--case")
    parser.add_argument("--facts-out")
    parser.add_argument("--extract", nargs=2, metavar=("ODB", "JSON"))
    args = parser.parse_args()

    if args.extract:
        extract(*args.extract)
        return 0

    if bool(args.odb) == bool(args.case):
        sys.exit("top_floorplan_check: give exactly one of --odb and --case")
    if args.odb:
        if not os.path.isfile(args.odb):
            sys.exit(f"top_floorplan_check: FAIL, no database {args.odb}")
        facts_file = args.facts_out or tempfile.mkstemp(suffix=".json")[1]
        command = ["openroad", "-exit", "-no_init", "-python", os.path.abspath(__file__),
                   "--settings", args.settings, "--extract", args.odb, facts_file]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            sys.exit(f"top_floorplan_check: FAIL, could not run openroad: {error}")
        if result.returncode != 0 or not os.path.getsize(facts_file):
            sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
            sys.exit(f"top_floorplan_check: FAIL, could not read {args.odb}")
    else:
        facts_file = args.case
    with open(facts_file) as handle:
        facts = json.load(handle)

    try:
        misses = judge(facts, read_settings(args.settings), declared_ports(RTL))
    except (KeyError, IndexError, TypeError, ValueError) as error:
        sys.exit(f"top_floorplan_check: FAIL, could not judge the facts ({type(error).__name__}: {error})")
    for miss in misses:
        print(f"top_floorplan_check: {miss}")
    if misses:
        print(f"top_floorplan_check: FAIL, {len(misses)} misses")
        return 1
    for line in utilization(facts):
        print(f"top_floorplan_check: {line}")
    print("top_floorplan_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
