#!/usr/bin/env python3
"""Setup and hold of the flat timing sessions, one a corner, as a table with a verdict."""

import argparse
import re
import sys

FIGURE = re.compile(r"^(worst slack|tns) (max|min) (\S+)$")
NAMES = {("worst slack", "max"): "setup WNS", ("tns", "max"): "setup TNS",
         ("worst slack", "min"): "hold WNS", ("tns", "min"): "hold TNS"}


def read_summary(path):
    header = ""
    figures = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("#"):
                header = line[1:].strip()
                continue
            match = FIGURE.match(line)
            if match:
                figures[NAMES[match.group(1), match.group(2)]] = float(match.group(3))
    missing = [name for name in NAMES.values() if name not in figures]
    if not header or missing:
        raise ValueError(f"{path} lacks {', '.join(missing) or 'its header'}: the session did not finish")
    return header, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summaries", nargs="+", metavar="CORNER=FILE")
    parser.add_argument("--out", help="reStructuredText table")
    args = parser.parse_args()

    rows = [("corner", "setup WNS ns", "setup TNS ns", "hold WNS ns", "hold TNS ns")]
    faults = []
    headers = []
    for entry in args.summaries:
        corner, _, path = entry.partition("=")
        try:
            header, figures = read_summary(path)
        except (OSError, ValueError) as error:
            print(f"FLAT FAIL {corner}: {error}")
            return 1
        headers.append(f"- {corner}: {header}")
        rows.append((corner, *(f"{figures[name]:.3f}" for name in NAMES.values())))
        for name in ("setup WNS", "hold WNS"):
            if figures[name] < 0:
                faults.append(f"{corner} {name} {figures[name]:.3f} ns")

    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    table = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    table = [rule, table[0], rule] + table[1:] + [rule]
    text = [".. Written by scripts/flat_timing.py; do not edit.", "",
            "Flat timing", "===========", "",
            "Both levels' final netlists with each tile copy's own parasitics, function mode.", ""]
    text += headers + [""] + table + [""]
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(text))
    print("\n".join(table))

    if faults:
        for fault in faults:
            print(f"FLAT FAIL {fault}")
        return 1
    print("FLAT PASS setup and hold met at every corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
