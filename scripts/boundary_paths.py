#!/usr/bin/env python3
"""Summaries of the path reports that scripts/boundary_paths.tcl writes: SRAM input hold and tile port setup."""
import argparse
import collections
import re
import sys


def blocks(path, marker="Startpoint:"):
    with open(path) as stream:
        text = stream.read()
    parts = text.split(marker)
    return [marker + part for part in parts[1:]]


def points(block):
    """(delay, time, pin) of every line that names a pin, in order."""
    found = []
    for line in block.splitlines():
        match = re.match(r"\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\(", line)
        if match:
            found.append((float(match.group(1)), float(match.group(2)), match.group(3)))
    return found


def value(block, label):
    match = re.search(rf"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+{label}", block, re.M)
    return float(match.group(1)) if match else None


def spread(values):
    return f"{min(values):.3f} to {max(values):.3f}" if values else "none"


def sram_hold(path, corner):
    rows = []
    for block in blocks(path):
        start = re.search(r"Startpoint: (\S+)", block).group(1)
        pins = points(block)
        launch = next((time for _, time, pin in pins if pin == f"{start}/CLK"), None)
        clock_to_output = next((delay for delay, _, pin in pins if pin.startswith(f"{start}/") and not pin.endswith("/CLK")), None)
        data_index = next(index for index, (_, _, pin) in enumerate(pins) if "u_macro/" in pin)
        clock_index = next((index for index, (_, _, pin) in enumerate(pins)
                            if index > data_index and "u_macro/" in pin and pin.endswith("_CLK")), None)
        data = pins[:data_index + 1]
        end_pin = data[-1][2]
        capture = pins[clock_index][1] if clock_index is not None else None
        hold_cells = [(delay, pin) for delay, _, pin in data if pin.startswith("hold") and pin.endswith(("/X", "/Y"))]
        slack = float(re.search(r"(-?[\d.]+)\s+slack", block).group(1))
        rows.append({
            "pin": end_pin, "start": start, "slack": slack, "launch": launch, "capture": capture,
            "lead": launch - capture if launch is not None and capture is not None else None,
            "clock_to_output": clock_to_output, "library_hold": value(block, "library hold time"),
            "hold_cells": len(hold_cells), "hold_delay": sum(delay for delay, _ in hold_cells),
            "register": bool(re.search(r"_DFF_|_reg|\$", start))})
    with_cells = [row for row in rows if row["hold_cells"]]
    without = [row["slack"] - row["hold_delay"] for row in rows]
    print(f"{corner}: {len(rows)} SRAM inputs timed for hold, least slack {min(row['slack'] for row in rows):.3f} ns")
    print(f"  clock lead of the SRAM over the launching register: {spread([row['lead'] for row in rows if row['lead'] is not None])} ns")
    print(f"  launching register clock to output: {spread([row['clock_to_output'] for row in rows if row['clock_to_output'] is not None])} ns")
    print(f"  library hold time at the SRAM pin: {spread([row['library_hold'] for row in rows if row['library_hold'] is not None])} ns")
    print(f"  inputs with hold cells on the path: {len(with_cells)}, {sum(row['hold_cells'] for row in with_cells)} cells, "
          f"their delay {spread([row['hold_delay'] for row in with_cells])} ns")
    print(f"  inputs whose slack without the hold cells' delay would be below zero: {sum(1 for slack in without if slack < 0)}"
          f" (least {min(without):.3f} ns)")
    groups = collections.defaultdict(list)
    for row in rows:
        groups[re.sub(r"\[\d+\]$", "", row["pin"].split("/")[-1])].append(row)
    for group, members in sorted(groups.items()):
        print(f"  {group}: {len(members)} pins, slack {spread([row['slack'] for row in members])} ns, "
              f"library hold {spread([row['library_hold'] for row in members if row['library_hold'] is not None])} ns, "
              f"{sum(1 for row in members if row['hold_cells'])} with hold cells")


def tile_ports(path, corner):
    for block in blocks(path, "=== "):
        header = block.splitlines()[0].split()
        tile, group = header[1], header[2]
        if "Startpoint:" not in block:
            print(f"{corner} {tile} {group}: no path")
            continue
        start = re.search(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        pins = points(block)
        arrival = re.search(r"(-?[\d.]+)\s+data arrival time", block)
        data_end = float(arrival.group(1))
        data_index = max(index for index, (_, time, _) in enumerate(pins) if abs(time - data_end) < 0.0005)
        data = pins[:data_index + 1]
        launch = next((time for _, time, pin in data if pin.endswith(("/CLK", "/clk")) and (pin.startswith(start) or pin.startswith(tile))), None)
        at_tile = [(time, pin) for _, time, pin in data if pin.startswith(f"{tile}/")]
        slack = float(re.search(r"(-?[\d.]+)\s+slack", block).group(1))
        if group.startswith("out_"):
            leave = next((time for time, pin in at_tile if not pin.endswith("/clk")), None)
            outside = data_end - leave if leave is not None else None
            print(f"{corner} {tile} {group}: slack {slack:.3f}, from {start} to {end}, "
                  f"pin at {leave:.3f} ns, path outside the tile {outside:.3f} ns to the register's D")
        else:
            reach = at_tile[0][0] if at_tile else None
            print(f"{corner} {tile} {group}: slack {slack:.3f}, from {start} (clock at {launch:.3f} ns) "
                  f"to {at_tile[0][1] if at_tile else end}, arrival at the pin {reach:.3f} ns, "
                  f"{reach - launch:.3f} ns after the launching clock")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sram-hold", nargs="*", default=[], metavar="CORNER=REPORT")
    parser.add_argument("--tile-ports", nargs="*", default=[], metavar="CORNER=REPORT")
    args = parser.parse_args()
    for item in args.sram_hold:
        corner, path = item.split("=", 1)
        sram_hold(path, corner)
    for item in args.tile_ports:
        corner, path = item.split("=", 1)
        tile_ports(path, corner)
    return 0


if __name__ == "__main__":
    sys.exit(main())
