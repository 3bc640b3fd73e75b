#!/usr/bin/env python3
"""Cells, flip-flops and cell area of a flat netlist, by unit (the instance path).

Usage: cell_counts.py NETLIST CELLS.lef [--depth N] [--expand UNIT ...]
Prints an reStructuredText table. A cell whose name has no unit path counts to the
level itself ("(own)").
"""
import argparse
import collections
import re


def cell_sizes(lef):
    sizes = {}
    name = None
    with open(lef) as stream:
        for line in stream:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = float(match.group(1)) * float(match.group(2))
    return sizes


def unit_of(instance, depth):
    # Split at dots outside brackets, so that g_sram[3] stays whole
    parts = re.split(r"\.(?![^\[]*\])", instance)
    if len(parts) == 1:
        return "(own)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("lef")
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--expand", action="append", default=[],
                        help="units counted one level deeper")
    args = parser.parse_args()
    sizes = cell_sizes(args.lef)

    counts = collections.Counter()
    flops = collections.Counter()
    area = collections.Counter()
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\(")
    with open(args.netlist) as stream:
        for line in stream:
            match = pattern.match(line)
            if not match:
                continue
            cell, instance = match.groups()
            depth = args.depth
            unit = unit_of(instance, depth)
            while unit in args.expand and unit_of(instance, depth + 1) != unit:
                depth += 1
                unit = unit_of(instance, depth)
            counts[unit] += 1
            area[unit] += sizes.get(cell, 0.0)
            if re.match(r"sg13g2_s?dfrbp", cell):
                flops[unit] += 1

    rows = [(unit, counts[unit], flops[unit], area[unit]) for unit in sorted(counts)]
    rows.append(("total", sum(counts.values()), sum(flops.values()), sum(area.values())))
    widths = [max(len(str(row[0])) for row in rows + [("unit",)]) + 4, 8, 12, 12]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(title.ljust(width) for title, width in zip(("unit", "cells", "flip-flops", "area (um2)"), widths)))
    print(rule)
    for unit, cells, registers, square in rows:
        name = f"``{unit}``" if unit not in ("total", "(own)") else unit
        print(" ".join([name.ljust(widths[0]), str(cells).rjust(widths[1]),
                        str(registers).rjust(widths[2]), f"{square:,.0f}".rjust(widths[3])]))
    print(rule)


if __name__ == "__main__":
    main()
