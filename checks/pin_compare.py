#!/usr/bin/env python3
import argparse
import csv
import os
import sys
from collections import defaultdict

HEADER = ["edge", "order", "pin", "direction", "layer", "x_min_um", "y_min_um", "x_max_um", "y_max_um"]


class Unreadable(Exception):
    pass


def box(row):
    return f"({row['x_min_um']} {row['y_min_um']} {row['x_max_um']} {row['y_max_um']})"


# pin order file of flow/pin_order.py, one row for each shape of a pin
def read_pins(path):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != HEADER:
                raise Unreadable(f"{path} is not a pin order file (header {reader.fieldnames})")
            pins = defaultdict(list)
            for row in reader:
                pins[row["pin"]].append(row)
    except OSError as error:
        raise Unreadable(f"{path} cannot be read ({error.strerror})")
    if not pins:
        raise Unreadable(f"{path} lists no pin")
    return pins


def compare_pins(base_path, final_path):
    base = read_pins(base_path)
    final = read_pins(final_path)
    label = os.path.basename(base_path)
    found = []
    for name in sorted(set(base) | set(final)):
        if name not in final:
            found.append(f"{label}: {name} only in the base revision")
            continue
        if name not in base:
            found.append(f"{label}: {name} only in the final revision")
            continue
        old, new = base[name], final[name]
        if len(old) == 1 and len(new) == 1:
            old, new = old[0], new[0]
            if old["edge"] != new["edge"]:
                found.append(f"{label}: {name} moved from the {old['edge']} edge to the {new['edge']} edge")
            elif old["order"] != new["order"]:
                found.append(f"{label}: {name} order {old['order']} -> {new['order']} on the {old['edge']} edge")
            if old["direction"] != new["direction"]:
                found.append(f"{label}: {name} direction {old['direction']} -> {new['direction']}")
            if old["layer"] != new["layer"]:
                found.append(f"{label}: {name} layer {old['layer']} -> {new['layer']}")
            if box(old) != box(new):
                found.append(f"{label}: {name} shape {box(old)} -> {box(new)}")
            continue

        # pins of several shapes (the supplies) are compared as sets
        old_shapes = {f"{row['edge']} {row['direction']} {row['layer']} {box(row)}" for row in old}
        new_shapes = {f"{row['edge']} {row['direction']} {row['layer']} {box(row)}" for row in new}
        for text in sorted(old_shapes - new_shapes):
            found.append(f"{label}: {name} shape {text} only in the base revision")
        for text in sorted(new_shapes - old_shapes):
            found.append(f"{label}: {name} shape {text} only in the final revision")
        old_order = ",".join(row["order"] for row in old)
        new_order = ",".join(row["order"] for row in new)
        if old_shapes == new_shapes and old_order != new_order:
            found.append(f"{label}: {name} order {old_order} -> {new_order}")
    shapes = sum(len(rows) for rows in base.values())
    return found, f"{label}: {shapes} shapes of {len(base)} pins"


# outline and pin geometry of every macro in an abstract LEF
def read_lef(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise Unreadable(f"{path} cannot be read ({error.strerror})")
    macros = {}
    macro = pin = None
    layer = None
    in_obs = False
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = {"size": None, "pins": {}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif keyword == "SIZE":
            macro["size"] = " ".join(words[1:])
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "PIN" and not in_obs:
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif keyword == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
            pin["shapes"].sort()
            pin = None
        elif keyword == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif pin is not None:
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                pin["shapes"].append(f"{layer} {keyword} {' '.join(words[1:])}")
    if not macros:
        raise Unreadable(f"{path} holds no macro")
    return macros


def compare_lef(base_path, final_path):
    base = read_lef(base_path)
    final = read_lef(final_path)
    label = os.path.basename(base_path)
    found = []
    pins = 0
    for name in sorted(set(base) | set(final)):
        if name not in base or name not in final:
            found.append(f"{label}: macro {name} only in the {'final' if name not in base else 'base'} revision")
            continue
        old, new = base[name], final[name]
        if old["size"] != new["size"]:
            found.append(f"{label}: {name} size {old['size']} -> {new['size']}")
        for pin in sorted(set(old["pins"]) | set(new["pins"])):
            if pin not in new["pins"]:
                found.append(f"{label}: {name} pin {pin} only in the base revision")
                continue
            if pin not in old["pins"]:
                found.append(f"{label}: {name} pin {pin} only in the final revision")
                continue
            pins += 1
            before, after = old["pins"][pin], new["pins"][pin]
            for key in ("direction", "use"):
                if before[key] != after[key]:
                    found.append(f"{label}: {name} pin {pin} {key} {before[key]} -> {after[key]}")
            for text in [item for item in before["shapes"] if item not in after["shapes"]]:
                found.append(f"{label}: {name} pin {pin} shape {text} only in the base revision")
            for text in [item for item in after["shapes"] if item not in before["shapes"]]:
                found.append(f"{label}: {name} pin {pin} shape {text} only in the final revision")
    return found, f"{label}: {pins} pins of {len(base)} macro"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", nargs=2, action="append", default=[], metavar=("BASE", "FINAL"),
                        help="pin order files of the two revisions")
    parser.add_argument("--lef", nargs=2, action="append", default=[], metavar=("BASE", "FINAL"),
                        help="abstract LEFs of the two revisions")
    args = parser.parse_args()
    if not args.pins and not args.lef:
        parser.error("nothing to compare")

    differences = []
    compared = []
    try:
        for base, final in args.pins:
            found, summary = compare_pins(base, final)
            differences += found
            compared.append(summary)
        for base, final in args.lef:
            found, summary = compare_lef(base, final)
            differences += found
            compared.append(summary)
    except Unreadable as error:
        print(f"pin_compare: FAIL, {error}")
        sys.exit(1)

    for line in compared:
        print(f"pin_compare: compared {line}")
    for line in differences:
        print(f"pin_compare: {line}")
    if differences:
        print(f"pin_compare: FAIL, {len(differences)} differences between the base and final revisions")
        sys.exit(1)
    print("pin_compare: PASS, the base and final revisions have the same pins")


if __name__ == "__main__":
    main()
