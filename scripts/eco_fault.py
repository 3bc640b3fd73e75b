#!/usr/bin/env python3
"""Verdict of the snapshot assertion on release 1.1 and on release 1.2.

Each release 1.1 log must end in a failure of the assertion, and this prints its first
line, time and clk cycle. Each release 1.2 log must pass with no assertion message.
"""
import argparse
import re
import sys

MESSAGE = "status snapshot changed during a core reset or an open push"


def read(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except OSError as error:
        sys.exit(f"CHECK FAIL {path}: {error}")


def first_failure(lines):
    for number, line in enumerate(lines):
        if MESSAGE in line:
            for after in lines[number + 1:number + 3]:
                found = re.search(r"Time:\s+(\d+)", after)
                if found:
                    return line.strip(), int(found.group(1))
            return line.strip(), None
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--failing", nargs="+", required=True, help="logs of release 1.1 with the assertion")
    parser.add_argument("--passing", nargs="+", required=True, help="logs of release 1.2")
    parser.add_argument("--period-ps", type=float, default=7500.0)
    args = parser.parse_args()

    errors = 0
    for path in args.failing:
        lines = read(path)
        count = sum(MESSAGE in line for line in lines)
        line, time = first_failure(lines)
        status = [text for text in lines if text.startswith("exit status ")]
        if line is None or time is None or status != ["exit status 1"]:
            print(f"CHECK FAIL {path}: no failure of the snapshot assertion with its time and exit status 1")
            errors += 1
            continue
        print(f"{path}: fails as expected, {count} failures, first at {time} ps "
              f"(clk cycle {int(time // args.period_ps)}): {line}")
    for path in args.passing:
        lines = read(path)
        status = [text for text in lines if text.startswith("exit status ")]
        if any(MESSAGE in text for text in lines) or "BENCH PASS" not in lines or status != ["exit status 0"]:
            print(f"CHECK FAIL {path}: release 1.2 does not pass with the snapshot assertion")
            errors += 1
            continue
        print(f"{path}: passes, no failure of the snapshot assertion")
    if errors:
        sys.exit(1)
    print("CHECK PASS snapshot assertion: fails on release 1.1, holds on release 1.2")


if __name__ == "__main__":
    main()
