#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

SLVT_LIMIT_PCT = 28.0
CHANNEL_LIMIT_UM = 10.0
PARTITIONS = [f"u_partition{index}" for index in range(4)]
STAGES = ["6_final", "5_cts", "4_place"]
# report of the flow's stage that wrote each database
# (the final database comes from the timing ECO, or from the route stage
# where the ECO did not run; the newer report is the one that wrote it)
REPORTS = {"6_final": ["6_eco_summary.txt", "6_route_summary.txt"], "5_cts": ["5_cts_summary.txt"], "4_place": []}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def newest(build):
    found = [(os.path.getmtime(f"{build}/{stage}.odb"), stage) for stage in STAGES
             if os.path.exists(f"{build}/{stage}.odb")]
    return max(found)[1] if found else None


# runs inside openroad -python
def extract(database):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def rect(box):
        return [box.xMin(), box.yMin(), box.xMax(), box.yMax()]

    counts = {"rvt": 0, "lvt": 0, "slvt": 0, "other": 0}
    cell_area = 0
    macro_area = 0
    blocks = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
            blocks.append({"name": inst.getName(), "master": name, "box": rect(inst.getBBox()),
                           "orient": inst.getOrient()})
            continue
        if PHYSICAL.match(name):
            continue
        cell_area += area
        flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
        counts[{"SL": "slvt", "L": "lvt", "R": "rvt"}[flavour.group(1)] if flavour else "other"] += 1

    pins = []
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("core"):
            continue
        box = bterm.getBBox()
        pins.append([bterm.getName(), (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2])

    return {"design": block.getName(), "odb": database, "dbu": dbu, "die": rect(block.getDieArea()),
            "core": rect(block.getCoreArea()), "cells": counts, "cell_area": cell_area, "macro_area": macro_area,
            "blocks": blocks, "pins": pins}


def clock_figures(reports, stage):
    figures = {}
    found = [f"{reports}/{name}" for name in REPORTS[stage] if os.path.exists(f"{reports}/{name}")]
    for path in sorted(found, key=os.path.getmtime)[-1:]:
        with open(path) as text:
            for line in text:
                match = re.match(r"^(\S+)\s+(slow|fast)\s+mean\s+(-?[\d.]+)\s+min\s+(-?[\d.]+)\s+max\s+(-?[\d.]+)"
                                 r"(?:\s+skew\s+-?[\d.]+)?\s+ps,\s+(\d+) registers", line)
                if match:
                    clock = "clk" if match.group(1) == "clock" else match.group(1)
                    mean, low, high = (float(match.group(index)) for index in (3, 4, 5))
                    figures[(clock, match.group(2))] = (mean, high - low, int(match.group(6)))
    return figures


def judge(facts):
    misses = []
    notes = []

    def say(text):
        print(f"level_report: {text}")

    for level in ("checker_partition", "fingerprint_checker"):
        data = facts[level]
        dbu = data["dbu"]
        say(f"{level} from {data['odb']} ({data['stage']})")
        core = data["core"]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        blocks = sum((entry["box"][2] - entry["box"][0]) * (entry["box"][3] - entry["box"][1])
                     for entry in data["blocks"])
        say(f"  utilization {100 * (data['cell_area'] + data['macro_area']) / core_area:.1f}% "
            f"(cells and macros over the core, {core_area / dbu / dbu:.0f} um2)")
        if level == "fingerprint_checker":
            partitions = sum((entry["box"][2] - entry["box"][0]) * (entry["box"][3] - entry["box"][1])
                             for entry in data["blocks"] if entry["master"] == "checker_partition")
            say(f"  top's own utilization {100 * (data['cell_area'] + data['macro_area'] - partitions) / (core_area - partitions):.1f}% "
                f"(its cells and memories over the core outside the partitions)")

        counts = data["cells"]
        total = sum(counts.values())
        if total == 0:
            misses.append(f"{level} has no standard cells")
            continue
        share = 100 * counts["slvt"] / total
        say(f"  cells {total}: rvt {counts['rvt']}, lvt {counts['lvt']}, slvt {counts['slvt']}, "
            f"other {counts['other']}; slvt share {share:.1f}% (limit {SLVT_LIMIT_PCT:.0f}%)")
        if share > SLVT_LIMIT_PCT:
            misses.append(f"{level} slvt share {share:.1f}% over {SLVT_LIMIT_PCT:.0f}%")

        clocks = {tuple(key.split("/")): value for key, value in data["clocks"].items()}
        if not clocks:
            misses.append(f"{level}: no clock figures for {data['stage']} (the stage's summary report has none)")
        for (clock, corner), (mean, skew, registers) in sorted(clocks.items()):
            say(f"  {clock} {corner}: insertion delay {mean:.1f} ps (mean), skew {skew:.1f} ps over {registers} "
                f"registers")

    # channels of the strip
    top = facts["fingerprint_checker"]
    dbu = top["dbu"]
    placed = {entry["name"]: entry for entry in top["blocks"] if entry["master"] == "checker_partition"}
    missing = [name for name in PARTITIONS if name not in placed]
    if missing:
        misses.append(f"the top has no {', '.join(missing)}")
    else:
        boxes = [placed[name]["box"] for name in PARTITIONS]
        for west, east, left, right in zip(PARTITIONS, PARTITIONS[1:], boxes, boxes[1:]):
            width = (right[0] - left[2]) / dbu
            if west == "u_partition1":
                say(f"  center between {west} and {east}: {width:.2f} um")
                continue
            say(f"  channel between {west} and {east}: {width:.2f} um (limit {CHANNEL_LIMIT_UM:.0f} um)")
            if width > CHANNEL_LIMIT_UM or width < 0:
                misses.append(f"channel between {west} and {east} is {width:.2f} um")
        die = top["die"]
        say(f"  from the die edges: west end {(boxes[0][0] - die[0]) / dbu:.2f} um, south channel "
            f"{(min(box[1] for box in boxes) - die[1]) / dbu:.2f} um, east end {(die[2] - boxes[3][2]) / dbu:.2f} um")
        for name in PARTITIONS:
            if placed[name]["orient"] != "R0":
                misses.append(f"{name} is placed {placed[name]['orient']}, not R0")

    # core pins, west to east, against the partition's own
    partition = facts["checker_partition"]
    inner = {name[len("core_"):]: (x - partition["die"][0], y) for name, x, y in partition["pins"]}
    inner_order = [name for name, _ in sorted(inner.items(), key=lambda item: (item[1][0], item[0]))]
    for index, name in enumerate(PARTITIONS):
        prefix = f"core{index}_"
        pins = {pin[len(prefix):]: (x, y) for pin, x, y in top["pins"] if pin.startswith(prefix)}
        order = [pin for pin, _ in sorted(pins.items(), key=lambda item: (item[1][0], item[0]))]
        say(f"  core{index} pins west to east ({len(order)}):")
        for line in bus_ranges(order, pins, dbu):
            say(f"    {line}")
        if name not in placed:
            continue
        origin = placed[name]["box"][0]
        if sorted(pins) != sorted(inner):
            extra = sorted(set(pins) - set(inner))[:3]
            absent = sorted(set(inner) - set(pins))[:3]
            misses.append(f"core{index} pins differ from {name}'s by name (top only {extra}, partition only {absent})")
            continue
        if order != inner_order:
            first = next(position for position, (a, b) in enumerate(zip(order, inner_order)) if a != b)
            misses.append(f"core{index} pin order differs from {name}'s at position {first}: {prefix}{order[first]} "
                          f"above core_{inner_order[first]}")
        offsets = [(abs(pins[pin][0] - origin - inner[pin][0]), pin) for pin in inner]
        worst, pin = max(offsets)
        say(f"  core{index} against {name}: order {'same' if order == inner_order else 'differs'}, "
            f"largest x offset {worst / dbu:.3f} um ({prefix}{pin})")
        if worst > 0:
            misses.append(f"{prefix}{pin} sits {worst / dbu:.3f} um off core_{pin} of {name}")

    say("checked: utilization (reported, the floorplan check holds its limit), channel widths, slvt share, clock "
        "insertion delay and skew at the registers from the flow's report of the same stage (reported, signoff "
        "judges skew at port registers), and core pin order and x offsets between the levels; not checked: pin "
        "layers and y, and pins of the south, west and east edges")
    for miss in misses:
        say(f"miss: {miss}")
    if misses:
        say(f"FAIL, {len(misses)} misses")
        return 1
    say("PASS")
    return 0


# consecutive bits of a bus on one line
def bus_ranges(order, pins, dbu):
    lines = []
    run = []

    def flush():
        if not run:
            return
        base = run[0][0]
        xs = [pins[name][0] / dbu for _, name in run]
        if len(run) == 1:
            lines.append(f"{run[0][1]} at x {xs[0]:.3f}")
        else:
            bits = [bit for bit, _ in [(re.search(r"\[(\d+)\]$", name).group(1), name) for _, name in run]]
            lines.append(f"{base}[{bits[0]}..{bits[-1]}] from x {xs[0]:.3f} to {xs[-1]:.3f}")

    for name in order:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base = match.group(1) if match else name
        if run and match and run[-1][0] == base:
            run.append((base, name))
            continue
        flush()
        run = [(base, name)]
    flush()
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-build", default="build/checker_partition")
    parser.add_argument("--top-build", default="build/fingerprint_checker")
    parser.add_argument("--facts", help="write the extracted facts here")
    parser.add_argument("--case", help="judge these facts in place of the databases")
    arguments = parser.parse_args()

    if arguments.case:
        with open(arguments.case) as text:
            facts = json.load(text)
    else:
        facts = {}
        for level, build in (("checker_partition", arguments.partition_build),
                             ("fingerprint_checker", arguments.top_build)):
            stage = newest(build)
            if stage is None:
                print(f"level_report: FAIL, no database of {level} in {build}")
                return 1
            data = extract(f"{build}/{stage}.odb")
            data["stage"] = stage
            data["clocks"] = {f"{clock}/{corner}": value
                              for (clock, corner), value in clock_figures(f"{build}/reports", stage).items()}
            facts[level] = data
        if arguments.facts:
            with open(arguments.facts, "w") as out:
                json.dump(facts, out, indent=1)
    return judge(facts)


sys.exit(main())
