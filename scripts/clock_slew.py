#!/usr/bin/env python3
"""Slew at every pin of the routed clock networks against the clock tree's own limit."""

import argparse
import math
import sys

# Over-limit pins listed per session before the rest are only counted
LISTED = 10


class SessionError(Exception):
    pass


def read_session(path, level, mode, corner):
    header = None
    limit = None
    end = None
    sinks = {}
    pins = {}
    try:
        handle = open(path)
    except OSError:
        raise SessionError(f"{path} does not exist, so the session did not run")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                if header is None:
                    header = words[1:]
                continue
            if end is not None:
                raise SessionError(f"{path}:{number}: a line after the end line")
            if words[0] == "limit" and len(words) == 2:
                limit = positive(words[1])
            elif words[0] == "sink" and len(words) == 3:
                sinks[words[2]] = words[1]
            elif words[0] == "pin" and len(words) == 5:
                rise, fall = positive(words[3]), positive(words[4])
                if rise is None or fall is None:
                    raise SessionError(f"{path}:{number}: {words[1]} has no slew ({words[3]} {words[4]})")
                pins[words[1]] = (words[2], max(rise, fall))
            elif words[0] == "end" and len(words) == 2 and words[1].isdigit():
                end = int(words[1])
            else:
                raise SessionError(f"{path}:{number}: line {line.strip()!r} is not understood")

    if header is None or header[:3] != [f"pca_{level}", mode, corner]:
        raise SessionError(f"{path}: the header {' '.join(header or [])!r} is not of the {level}"
                           f" in {mode} mode at {corner}")
    if end is None:
        raise SessionError(f"{path}: no end line, so the session did not finish")
    if limit is None:
        raise SessionError(f"{path}: no limit line")
    if not pins or end != len(pins):
        raise SessionError(f"{path}: {len(pins)} pins read where the session wrote {end}")
    if not sinks:
        raise SessionError(f"{path}: no register, SRAM or tile clock pin")
    missing = sorted(name for name in sinks if name not in pins)
    if missing:
        raise SessionError(f"{path}: {len(missing)} of {len(sinks)} clock pins are not on a clock network,"
                           f" such as {sinks[missing[0]]} {missing[0]}")
    return limit, sinks, pins


def positive(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and value > 0 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sessions", nargs="+", metavar="LEVEL:MODE:CORNER=FILE")
    args = parser.parse_args()

    faults = []
    rows = [("level", "mode", "corner", "pins", "sinks", "limit", "over", "worst", "worst pin")]
    for entry in args.sessions:
        key, _, path = entry.partition("=")
        names = key.split(":")
        if len(names) != 3 or not path:
            parser.error(f"{entry!r} is not LEVEL:MODE:CORNER=FILE")
        level, mode, corner = names
        where = f"at {level} {mode} {corner}"
        try:
            limit, sinks, pins = read_session(path, level, mode, corner)
        except SessionError as error:
            faults.append(f"{where}: {error}")
            rows.append((level, mode, corner, "-", "-", "-", "-", "-", "no session"))
            continue

        ranked = sorted(pins.items(), key=lambda item: item[1][1], reverse=True)
        worst_pin, (master, worst) = ranked[0]
        over = [(pin, slew) for pin, (_, slew) in ranked if slew > limit]
        rows.append((level, mode, corner, str(len(pins)), str(len(sinks)), f"{limit:.3f}", str(len(over)),
                     f"{worst:.3f}", f"{worst_pin} ({master})"))
        for pin, slew in over[:LISTED]:
            faults.append(f"{pin} {slew:.3f} {where}")
        if len(over) > LISTED:
            faults.append(f"{len(over) - LISTED} more pins over {limit:.3f} ns {where}")

    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    if faults:
        for fault in faults:
            print(f"CLOCK-SLEW FAIL {fault}")
        return 1
    print(f"CLOCK-SLEW PASS every clock network pin of {len(args.sessions)} sessions is within its limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
