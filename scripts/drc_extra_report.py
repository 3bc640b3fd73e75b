#!/usr/bin/env python3
"""Table of a split run of the kit's extra rule deck: for each part its rules, how it
ended, its wall time and its markers by rule, with the total.

A part that timed out, failed, or left no readable report counts as not run, and its
rules are listed as such. The verdict fails when any part did not finish or any marker
stands; markers are listed, not judged further."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def read_status(path):
    """Exit status, wall seconds, and the mode and threads that the runner wrote for a
    part (the first runs wrote no mode: deep, one thread)."""
    if not os.path.exists(path):
        return None, None, "-"
    fields = open(path).read().split()
    if len(fields) == 2:
        fields += ["deep", "1"]
    if len(fields) != 4:
        raise ValueError(f"{path} is not understood: {' '.join(fields)}")
    return int(fields[0]), float(fields[1]), f"{fields[2]} {fields[3]}"


RULE = re.compile(r"^Rule (\S+): (\d+) error\(s\)$")


def read_counts(path):
    """Error count that the deck printed for each rule that it ran."""
    counts = Counter()
    with open(path) as handle:
        for line in handle:
            match = RULE.match(line.strip())
            if match:
                counts[match.group(1)] += int(match.group(2))
                counts.setdefault(match.group(1), 0)
    return counts


def read_markers(path):
    """Markers of a report by rule, and by rule and the cell that holds them."""
    items = ElementTree.parse(path).getroot().find("items")
    if items is None:
        raise ValueError(f"{path} has no items section")
    by_rule = Counter()
    by_cell = Counter()
    for item in items.findall("item"):
        rule = item.findtext("category", "?").strip("'")
        by_rule[rule] += 1
        by_cell[rule, item.findtext("cell", "?")] += 1
    return by_rule, by_cell


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("folder", help="folder of the parts, with parts.tsv")
    parser.add_argument("--timeout", type=float, required=True, help="seconds allowed a part")
    args = parser.parse_args()
    parts = []
    with open(os.path.join(args.folder, "parts.tsv")) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or int(fields[1]) != len(fields[2].split()):
                sys.exit(f"drc_extra_report: parts.tsv line {number} is not understood")
            parts.append((fields[0], fields[2].split()))

    markers = Counter()
    cells = Counter()
    unfinished = []
    rows = []
    total_seconds = 0.0
    for name, rules in parts:
        status, seconds, how = read_status(os.path.join(args.folder, f"{name}.status"))
        report = os.path.join(args.folder, f"{name}.lyrdb")
        if status is None:
            ended = "not started"
        elif status == 124 or (seconds is not None and seconds >= args.timeout):
            ended = "timed out"
        elif status != 0:
            ended = f"failed ({status})"
        elif not os.path.exists(report):
            ended = "no report"
        else:
            ended = "done"
        found = Counter()
        if ended == "done":
            try:
                found, where = read_markers(report)
                cells.update(where)
            except (ElementTree.ParseError, ValueError) as error:
                ended = f"report unreadable ({error})"
        if ended == "done":
            # Every rule of the part must have printed its count, and the counts must
            # agree with the report's markers
            printed = read_counts(os.path.join(args.folder, f"{name}.out"))
            silent = [rule for rule in rules if rule not in printed]
            differing = [rule for rule in printed if printed[rule] != found.get(rule, 0)]
            if silent:
                ended = f"no count for {' '.join(silent)}"
            elif differing:
                ended = f"counts differ from the report for {' '.join(differing)}"
        if ended != "done":
            unfinished.append((name, ended, rules))
        markers.update(found)
        total_seconds += seconds or 0.0
        shown = ", ".join(f"{rule} {count}" for rule, count in sorted(found.items())) or "-"
        rows.append((name, str(len(rules)), how, ended, f"{seconds:.0f}" if seconds is not None else "-",
                     shown))

    header = ("part", "rules", "mode, threads", "ended", "wall s", "markers")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(f"parts {len(parts)}, finished {len(parts) - len(unfinished)}, "
          f"rules {sum(len(rules) for _, rules in parts)}, wall seconds summed {total_seconds:.0f}")
    for name, ended, rules in unfinished:
        print(f"not run ({name}, {ended}): {' '.join(rules)}")
    for (rule, cell), count in sorted(cells.items()):
        print(f"markers of {rule} in cell {cell}: {count}")
    print(f"markers {sum(markers.values())}")
    if unfinished or markers:
        reasons = []
        if unfinished:
            reasons.append(f"{len(unfinished)} parts did not finish")
        if markers:
            reasons.append(f"{sum(markers.values())} markers")
        print(f"DRC-EXTRA FAIL {', '.join(reasons)}")
        return 1
    print("DRC-EXTRA PASS every part finished without a marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
