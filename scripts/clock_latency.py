#!/usr/bin/env python3
"""The tile's clock insertion delay and the SRAM clock pins' lead over the top's registers."""

import argparse
import json
import statistics
import sys

# The clocking plan puts the SRAM clock pins about 0.7 ns ahead of the registers
LEAD_MIN_NS = 0.5
LEAD_MAX_NS = 0.9
JUDGED_CORNER = "slow"


def read_arrivals(path):
    header = ""
    arrivals = {"register": {}, "sram": {}, "tile": {}}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                header = line[1:].strip()
                continue
            words = line.split()
            if len(words) != 3 or words[0] not in arrivals:
                raise ValueError(f"{path}: unreadable line {line.strip()!r}")
            arrivals[words[0]][words[1]] = float(words[2])
    if not header:
        raise ValueError(f"{path}: no header line, so the session did not finish")
    if not arrivals["register"]:
        raise ValueError(f"{path}: no register is clocked by clk")
    return header, arrivals


def signoff_figures(path):
    """The sign-off command's own clock figures, shown beside ours and not judged again."""
    try:
        with open(path) as handle:
            figures = json.load(handle).get("figures", {})
    except (OSError, ValueError):
        return None
    return {name: value for name, value in figures.items() if "skew" in name or "latency" in name}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sessions", nargs="+", metavar="LEVEL:CORNER=FILE")
    parser.add_argument("--signoff-report", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--out", help="reStructuredText table")
    args = parser.parse_args()

    sessions = {}
    for entry in args.sessions:
        key, _, path = entry.partition("=")
        level, _, corner = key.partition(":")
        try:
            sessions[level, corner] = read_arrivals(path)
        except (OSError, ValueError) as error:
            print(f"CLOCK FAIL {level} at {corner}: {error}")
            return 1

    faults = []
    text = [".. Written by scripts/clock_latency.py; do not edit.", "",
            "Clock latency", "=============", "",
            f"SRAM clock pins must lead the top's mean register arrival by {LEAD_MIN_NS} to",
            f"{LEAD_MAX_NS} ns at the {JUDGED_CORNER} corner. Arrivals are in ns from the clk port.", ""]
    text += [f"- {level} at {corner}: {header}" for (level, corner), (header, _) in sessions.items()]

    rows = [("corner", "tile registers min", "mean", "max")]
    for (level, corner), (_, arrivals) in sessions.items():
        if level == "tile":
            values = list(arrivals["register"].values())
            rows.append((corner, f"{min(values):.3f}", f"{statistics.mean(values):.3f}", f"{max(values):.3f}"))
    text += ["", "Tile insertion delay", "--------------------", ""] + table(rows)

    rows = [("corner", "top registers mean", "SRAM pins", "lead min", "lead max", "tile clk pins")]
    for (level, corner), (_, arrivals) in sessions.items():
        if level != "top":
            continue
        mean = statistics.mean(arrivals["register"].values())
        leads = {pin: mean - value for pin, value in arrivals["sram"].items()}
        if not leads:
            faults.append(f"top at {corner}: no SRAM clock pin found")
            continue
        tiles = list(arrivals["tile"].values())
        rows.append((corner, f"{mean:.3f}", str(len(leads)), f"{min(leads.values()):.3f}",
                     f"{max(leads.values()):.3f}",
                     f"{min(tiles):.3f} to {max(tiles):.3f}" if tiles else "-"))
        if corner == JUDGED_CORNER:
            for pin, lead in sorted(leads.items()):
                if not LEAD_MIN_NS <= lead <= LEAD_MAX_NS:
                    faults.append(f"{pin} leads the registers by {lead:.3f} ns at {corner}")
    if not any(level == "top" and corner == JUDGED_CORNER for level, corner in sessions):
        faults.append(f"no session of the top at the {JUDGED_CORNER} corner")
    text += ["", "SRAM clock lead at the top", "--------------------------", ""] + table(rows)

    for entry in args.signoff_report:
        level, _, path = entry.partition("=")
        figures = signoff_figures(path)
        text += ["", f"Sign-off figures of {level}: " + (
            "none yet" if figures is None else ", ".join(f"{name} {value}" for name, value in figures.items()))]

    text.append("")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(text))
    print("\n".join(text[8:]))
    if faults:
        for fault in faults:
            print(f"CLOCK FAIL {fault}")
        return 1
    print(f"CLOCK PASS every SRAM clock pin leads by {LEAD_MIN_NS} to {LEAD_MAX_NS} ns")
    return 0


def table(rows):
    if len(rows) == 1:
        return ["No session."]
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return [rule, lines[0], rule] + lines[1:] + [rule]


if __name__ == "__main__":
    sys.exit(main())
