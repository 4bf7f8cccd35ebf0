#!/usr/bin/env python3
# A stage is skipped when its stamp holds the same sha256 sums of inputs,
# command and settings, and its outputs exist; file dates play no part.
import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--build", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--setting", action="append", default=[])
    parser.add_argument("command")
    args = parser.parse_args()

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{args.name}: missing input {' '.join(missing)}")

    lines = [f"command {args.command}"]
    lines += [f"setting {item}" for item in sorted(args.setting)]
    lines += [f"input {digest(path)} {path}" for path in args.inputs]
    stamp_text = "\n".join(lines) + "\n"

    stamp_dir = os.path.join(args.build, "stamps")
    log_dir = os.path.join(args.build, "logs")
    os.makedirs(stamp_dir, exist_ok=True)
    os.makedirs(log_dir, exist_ok=True)
    stamp = os.path.join(stamp_dir, f"{args.name}.sha256")

    outputs_present = all(os.path.exists(path) for path in args.outputs)
    if outputs_present and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read() == stamp_text:
                print(f"{args.name}: inputs unchanged, skipped")
                return

    # a failed or interrupted run must not leave a valid stamp behind
    if os.path.exists(stamp):
        os.remove(stamp)

    log = os.path.join(log_dir, f"{args.name}.log")
    print(f"{args.name}: running, log {log}")
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(["bash", "-o", "pipefail", "-ec", args.command],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
        status = process.wait()
    elapsed = time.time() - start
    if status != 0:
        with open(log) as handle:
            tail = handle.readlines()[-30:]
        sys.stdout.write("".join(tail))
        sys.exit(f"{args.name}: failed after {elapsed:.0f} s (exit {status}), see {log}")
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"{args.name}: finished without writing {' '.join(missing)}")
    with open(stamp, "w") as handle:
        handle.write(stamp_text)
    print(f"{args.name}: done in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
