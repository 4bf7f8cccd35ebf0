#!/usr/bin/env python3
# design files of the patched copy, pointed at the copy; source files that the
# patches add under rtl/ are partition units and join both levels' lists
import json
import sys
from pathlib import Path

COPIED = ("rtl/", "macros/", "tb/", "model/", "tests/", "constraints/", "designs/")
LEVELS = ("checker_partition", "fingerprint_checker")
PARTITION_TOP = "rtl/checker_partition.sv"


def moved(value, source):
    if isinstance(value, str):
        return f"{source}/{value}" if value.startswith(COPIED) else value
    if isinstance(value, list):
        return [moved(item, source) for item in value]
    if isinstance(value, dict):
        return {key: moved(item, source) for key, item in value.items()}
    return value


def main():
    source = sys.argv[1]
    designs = {level: Path(source, "designs", f"{level}.json") for level in LEVELS}
    loaded = {level: json.loads(path.read_text()) for level, path in designs.items()}

    listed = {name for design in loaded.values() for name in design["files"]}
    added = sorted(f"rtl/{path.name}" for path in Path(source, "rtl").glob("*.sv") if f"rtl/{path.name}" not in listed)

    for level, design in loaded.items():
        if PARTITION_TOP not in design["files"]:
            sys.exit(f"final_designs: {designs[level]} does not list {PARTITION_TOP}")
        place = design["files"].index(PARTITION_TOP)
        design["files"][place:place] = added
        designs[level].write_text(json.dumps(moved(design, source), indent=2) + "\n")
        print(f"final_designs: {designs[level]}, added {' '.join(added) or 'no file'}")


if __name__ == "__main__":
    main()
