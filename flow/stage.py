#!/usr/bin/env python3
"""Run one flow stage only when the content of its inputs has changed.

The stamp holds a SHA-256 over the command and the bytes of every input. A stage
whose stamp matches and whose outputs all exist is skipped. A stage that fails
loses its stamp, so it runs again next time.
"""
import argparse
import glob
import hashlib
import os
import subprocess
import sys
import time


def digest(command, inputs):
    total = hashlib.sha256()
    total.update("\0".join(command).encode())
    for path in inputs:
        total.update(b"\0" + path.encode() + b"\0")
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def expand(patterns):
    paths = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            sys.exit(f"stage: input {pattern} does not exist")
        paths.extend(found)
    return sorted(set(paths))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    words = sys.argv[1:]
    if "--" not in words:
        sys.exit("stage: no command given after --")
    split = words.index("--")
    args = parser.parse_args(words[:split])
    command = words[split + 1:]
    if not command:
        sys.exit("stage: no command given after --")

    inputs = expand(args.inputs)
    wanted = digest(command, inputs)
    outputs_there = all(os.path.exists(path) for path in args.outputs)
    if outputs_there and os.path.exists(args.stamp):
        with open(args.stamp) as stream:
            if stream.read().strip() == wanted:
                print(f"{args.name}: inputs unchanged, kept")
                return 0

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
    print(f"{args.name}: running, log in {args.log}", flush=True)
    start = time.time()
    with open(args.log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if result.returncode != 0 or missing:
        with open(args.log) as log:
            tail = log.readlines()[-25:]
        sys.stdout.write("".join(tail))
        reason = f"exit code {result.returncode}" if result.returncode else f"missing {' '.join(missing)}"
        print(f"{args.name}: FAILED after {seconds:.0f} s ({reason})")
        return 1
    with open(args.stamp, "w") as stream:
        stream.write(wanted + "\n")
    print(f"{args.name}: done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
