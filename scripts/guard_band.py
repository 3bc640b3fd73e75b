#!/usr/bin/env python3
"""Gap between the router's setup slack and sign-off's at every endpoint of one level."""

import argparse
import re
import sys

ROW = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def router_slacks(path):
    slacks = {}
    group = None
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("max_delay/setup group "):
                group = line.split()[-1]
                continue
            match = ROW.match(line)
            if match and group != "asynchronous":
                slacks[match.group(1)] = float(match.group(4))
            elif match is None and re.match(r"^\S+ \(\S+\)\s", line):
                sys.exit(f"GUARD FAIL line not understood in {path}: {line!r}")
    if not slacks:
        sys.exit(f"GUARD FAIL no setup endpoint in {path}")
    return slacks


def signoff_slacks(path):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "max", "setup"]:
                slacks[fields[5]] = min(float(fields[4]), slacks.get(fields[5], float("inf")))
    if not slacks:
        sys.exit(f"GUARD FAIL no setup slack in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--router", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of the slow corner in function mode")
    parser.add_argument("--below", type=float, default=1.0, help="endpoints whose sign-off slack is under this, ns")
    args = parser.parse_args()

    router = router_slacks(args.router)
    signoff = signoff_slacks(args.signoff)
    common = sorted(set(router) & set(signoff))
    if len(common) < 0.9 * len(signoff):
        sys.exit(f"GUARD FAIL only {len(common)} of {len(signoff)} sign-off endpoints found in the router's report")
    gaps = sorted((router[name] - signoff[name], name) for name in common if signoff[name] < args.below)
    if not gaps:
        sys.exit(f"GUARD FAIL no endpoint under {args.below} ns")
    worst_router = min(router[name] for name in common)
    worst_signoff = min(signoff[name] for name in common)
    print(f"endpoints {len(common)}, under {args.below} ns at sign-off {len(gaps)}")
    print(f"worst slack: router {worst_router:+.4f} ns, sign-off {worst_signoff:+.4f} ns")
    print(f"gap router minus sign-off: largest {gaps[-1][0]:+.4f} ns at {gaps[-1][1]}, "
          f"smallest {gaps[0][0]:+.4f} ns, median {gaps[len(gaps) // 2][0]:+.4f} ns")
    print(f"GUARD BAND {max(0.0, gaps[-1][0]):.4f} ns")


if __name__ == "__main__":
    main()
