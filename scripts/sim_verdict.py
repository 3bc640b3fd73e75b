#!/usr/bin/env python3
"""Verdict of a check's simulation from its exit status and the bench's own lines."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("status", type=int, help="exit status of the simulation")
    parser.add_argument("log")
    parser.add_argument("--prefix", required=True, help="word that starts the bench's lines, such as XPROP")
    parser.add_argument("--expect-fail", metavar="TEXT",
                        help="a bad input: pass only if the run failed with a line holding TEXT")
    args = parser.parse_args()

    try:
        with open(args.log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"{args.prefix} FAIL no simulation log: {error}")
        return 1

    own = [line for line in lines if line.startswith(args.prefix + " ")]
    passed = any(line.startswith(f"{args.prefix} PASS") for line in own)
    failures = [line for line in own if line.startswith(f"{args.prefix} FAIL")]
    for line in failures or [line for line in own if line.startswith(f"{args.prefix} PASS")]:
        print(line)

    if args.expect_fail:
        if args.status != 0 and any(args.expect_fail in line for line in failures):
            print(f"{args.prefix} bad input refused as expected ({args.log})")
            return 0
        print(f"{args.prefix} FAIL the bad input was not refused with '{args.expect_fail}', see {args.log}")
        return 1

    if args.status == 0 and passed and not failures:
        return 0
    if not own:
        print(f"{args.prefix} FAIL the simulation ended with status {args.status} before the bench "
              f"gave a verdict, see {args.log}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
