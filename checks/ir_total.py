#!/usr/bin/env python3
import argparse
import json
import re
import sys

# The partition's grid is fed at its pins, at the end of the top's grid, so
# the two levels' drops add on each rail.
TOTAL = 3.0
DROP = re.compile(r"^\s*([-+0-9.eE]+)\s*%")


def fail(message):
    print(f"ir_total: FAIL, {message}")
    sys.exit(1)


def drops(path, level):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"the {level} report {path} cannot be read ({error})")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        fail(f"the {level} report {path} has no ir check")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if match is None:
            fail(f"the {level} item {name} gives no drop: {item.get('text')!r}")
        found[name[len("drop/"):]] = float(match.group(1))
    if not found:
        fail(f"the {level} report {path} gives no drop of any rail")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/signoff/fingerprint_checker/report.json")
    parser.add_argument("--partition", default="build/signoff/checker_partition/report.json")
    args = parser.parse_args()

    top = drops(args.top, "top")
    partition = drops(args.partition, "partition")
    if set(top) != set(partition):
        fail(f"the levels report different rails: top {sorted(top)}, partition {sorted(partition)}")

    misses = []
    print(f"{'rail':6} {'top %':>7} {'partition %':>12} {'total %':>8}")
    for rail in sorted(top):
        total = top[rail] + partition[rail]
        print(f"{rail:6} {top[rail]:7.3f} {partition[rail]:12.3f} {total:8.3f}")
        if total > TOTAL:
            misses.append(f"{rail} total {total:.3f}% over {TOTAL}%")
    if misses:
        fail("; ".join(misses))
    print(f"ir_total: PASS, every rail within {TOTAL}% of its supply")


if __name__ == "__main__":
    main()
