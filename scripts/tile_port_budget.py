#!/usr/bin/env python3
"""The routed top's outside delay at each tile port group against the tile's port budgets."""

import argparse
import bisect
import collections
import fnmatch
import re
import sys
import tomllib

# Scan ports are held by case analysis in function mode
SKIPPED = {"clk", "scan_en", "scan_in", "scan_out", "test_mode"}
MODE = "func"


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def read_session(path):
    header = ""
    period = None
    tiles = {}
    pins = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if line.startswith("#"):
                header = header or line[1:].strip()
            elif words[0] == "period" and len(words) == 2:
                period = float(words[1])
            elif words[0] == "tile" and len(words) == 4:
                tiles[words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "path" and len(words) == 8:
                tile, port, direction, arrival, slack, start, end = words[1:]
                pins[tile, port] = {"direction": direction, "arrival": float(arrival),
                                    "slack": float(slack), "start": start, "end": end}
            elif words[0] == "untimed" and len(words) >= 5:
                pins[words[1], words[2]] = {"direction": words[3], "reason": " ".join(words[4:])}
            else:
                raise ValueError(f"{path}: unreadable line {line.strip()!r}")
    if not header or period is None:
        raise ValueError(f"{path}: no header or period, so the session did not finish")
    if not tiles:
        raise ValueError(f"{path}: no pca_tile instance in the top")
    return header, period, tiles, pins


def read_liberty(path):
    """Port directions of the tile and its clock tree tables on the clk pin, by rise slew."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    ports = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text):
        ports[match.group(1)] = match.group(2)
    clock = re.search(r'\bpin\s*\(\s*"?clk"?\s*\)', text)
    if not clock:
        raise ValueError(f"{path}: no clk pin")
    following = re.search(r'\n\s*(pin|bus)\s*\(', text[clock.end():])
    body = text[clock.end():clock.end() + following.start()] if following else text[clock.end():]
    tables = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        match = re.search(rf"timing_type\s*:\s*{kind}\s*;.*?cell_rise\s*\(\s*(\w+)\s*\)\s*\{{\s*values\s*\(\s*\"([^\"]+)\"", body, re.S)
        if not match:
            raise ValueError(f"{path}: clk has no {kind} rise table")
        template = re.search(rf"lu_table_template\s*\(\s*{match.group(1)}\s*\)\s*\{{[^}}]*index_1\s*\(\s*\"([^\"]+)\"", text)
        if not template:
            raise ValueError(f"{path}: no index for the template {match.group(1)}")
        slews = [float(value) for value in template.group(1).split(",")]
        delays = [float(value) for value in match.group(2).split(",")]
        tables[kind] = (slews, delays)
    return ports, tables


def lookup(table, slew):
    slews, delays = table
    index = min(max(bisect.bisect_right(slews, slew), 1), len(slews) - 1)
    low, high = slews[index - 1], slews[index]
    return delays[index - 1] + (slew - low) * (delays[index] - delays[index - 1]) / (high - low)


def toml_budgets(path, ports):
    with open(path, "rb") as handle:
        entries = tomllib.load(handle).get("timing", {}).get("port", [])
    budgets = {}
    for port, direction in ports.items():
        key = "input_ns" if direction == "input" else "output_ns"
        for entry in entries:
            names = entry.get("name", [])
            names = [names] if isinstance(names, str) else names
            if key in entry and MODE in entry.get("modes", [MODE]) and \
                    any(fnmatch.fnmatchcase(port, name) for name in names):
                budgets[port] = entry[key][1]
                break
    return budgets


def sdc_budgets(path, ports):
    """The -max input and output delays per port, the last command for a port winning."""
    with open(path) as handle:
        text = re.sub(r"\\\n", " ", handle.read())
    variables = {}
    budgets = {}
    for line in text.splitlines():
        line = line.split(";#")[0].strip()
        assignment = re.match(r"set\s+(\w+)\s+\[get_ports\s+(\{[^}]*\}|\S+)\]$", line)
        if assignment:
            variables[assignment.group(1)] = assignment.group(2).strip("{}").split()
            continue
        command = re.match(r"set_(input|output)_delay\s", line)
        if not command:
            continue
        target = re.search(r"(\$(\w+)|\[get_ports\s+(\{[^}]*\}|[^\]\s]+)\])$", line)
        value = re.search(r"\s(-?[\d.]+)\s", line)
        if not target or not value or (target.group(2) and target.group(2) not in variables):
            raise ValueError(f"{path}: cannot read {line!r}")
        if "-min" in line.split():
            continue
        patterns = variables[target.group(2)] if target.group(2) else target.group(3).strip("{}").split()
        for port, direction in ports.items():
            if direction.startswith(command.group(1)) and \
                    any(fnmatch.fnmatchcase(port, pattern) or group_of(port) == pattern for pattern in patterns):
                budgets[port] = float(value.group(1))
    return budgets


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("session", help="pin file written by scripts/tile_port_budget.tcl")
    parser.add_argument("--liberty", required=True, help="the tile's Liberty view at the same corner")
    parser.add_argument("--toml", required=True, help="the tile's sign-off configuration")
    parser.add_argument("--sdc", required=True, help="the tile's function mode constraints")
    parser.add_argument("--out", help="reStructuredText report")
    args = parser.parse_args()

    faults = []
    try:
        header, period, tiles, pins = read_session(args.session)
        ports, tables = read_liberty(args.liberty)
        ports = {port: direction for port, direction in ports.items() if group_of(port) not in SKIPPED}
        from_toml = toml_budgets(args.toml, ports)
        from_sdc = sdc_budgets(args.sdc, ports)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"TILE PORT BUDGET FAIL: {error}")
        return 1

    # Budgets, which both files must give alike
    disagreements = {}
    for port in ports:
        toml_value, sdc_value = from_toml.get(port), from_sdc.get(port)
        if toml_value is None or sdc_value is None or abs(toml_value - sdc_value) > 1e-6:
            disagreements.setdefault(group_of(port), (toml_value, sdc_value))
    for group, (toml_value, sdc_value) in sorted(disagreements.items()):
        toml_text, sdc_text = (f"{value} ns" if value is not None else "no budget" for value in (toml_value, sdc_value))
        faults.append(f"{group} budget {toml_text} in {args.toml} but {sdc_text} in {args.sdc}")

    # The clock reference of each tile is its clk pin plus the mean of the view's shortest
    # and longest tree at the slew seen there. The tile's own sign-off mean counts from its
    # port behind the stand-in sg13g2_buf_4, so it would add that driver a second time.
    reference = {}
    for tile, (arrival, slew) in tiles.items():
        insertion = (lookup(tables["min_clock_tree_path"], slew) + lookup(tables["max_clock_tree_path"], slew)) / 2
        reference[tile] = (arrival, slew, insertion, arrival + insertion)

    worst = {}
    untimed = []
    missing = collections.defaultdict(list)
    for tile in tiles:
        for port, direction in ports.items():
            found = pins.get((tile, port))
            if found is None:
                missing[tile].append(port)
                continue
            if "reason" in found:
                untimed.append((tile, port, found["reason"]))
                continue
            clock = reference[tile][3]
            if direction == "input":
                outside = found["arrival"] - clock
                other_end = found["start"]
            else:
                outside = period - found["slack"] - (found["arrival"] - clock)
                other_end = found["end"]
            budget = from_toml.get(port, from_sdc.get(port))
            margin = budget - outside if budget is not None else float("-inf")
            group = group_of(port)
            if group not in worst or margin < worst[group]["margin"]:
                worst[group] = {"tile": tile, "port": port, "path": other_end, "outside": outside,
                                "budget": budget, "margin": margin}

    for tile, names in sorted(missing.items()):
        faults.append(f"{tile} lacks {len(names)} of its pins in the session, first {names[0]}")
    groups = sorted({group_of(port) for port in ports})
    for group in groups:
        if group not in worst:
            faults.append(f"{group} has no timed path in any tile")
    over = [f"{group} {worst[group]['outside']:.2f} > {worst[group]['budget']:.2f} ns"
            for group in groups if group in worst and worst[group]["budget"] is not None and worst[group]["margin"] < 0]

    rows = [("group", "worst tile", "pin", "path start or end", "outside ns", "budget ns", "margin ns")]
    for group in groups:
        if group in worst:
            row = worst[group]
            rows.append((group, row["tile"], row["port"], row["path"], f"{row['outside']:.3f}",
                         f"{row['budget']:.2f}" if row["budget"] is not None else "none", f"{row['margin']:.3f}"))
    clock_rows = [("tile", "clk arrival ns", "clk slew ns", "insertion ns", "reference ns")]
    clock_rows += [(tile, *(f"{value:.3f}" for value in values)) for tile, values in sorted(reference.items())]

    verdict = "TILE PORT BUDGET PASS"
    if over or faults:
        verdict = "TILE PORT BUDGET FAIL: " + ", ".join(over + faults)

    lines = [".. Written by scripts/tile_port_budget.py; do not edit.", "", "Tile port budgets", "=================", "",
             f"Session: {header}. Period {period:g} ns. Budgets from {args.toml} and {args.sdc}.", ""]
    lines += table(rows) + [""] + table(clock_rows) + [""]
    if untimed:
        lines += ["Pins without a timed path:", ""] + [f"- {tile}/{port}: {reason}" for tile, port, reason in untimed] + [""]
    lines.append(verdict)
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if over or faults else 0


if __name__ == "__main__":
    sys.exit(main())
