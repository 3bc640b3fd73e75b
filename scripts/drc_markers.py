#!/usr/bin/env python3
"""Markers by rule in KLayout report databases, listed for the run record of a DRC run.

It judges nothing: an unreadable report stops it, and markers are only counted."""

import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: drc_markers.py REPORT.lyrdb ...")
    total = Counter()
    for path in sys.argv[1:]:
        items = ElementTree.parse(path).getroot().find("items")
        if items is None:
            sys.exit(f"drc_markers: {path} has no items section")
        for item in items.findall("item"):
            total[item.findtext("category", "?").strip("'")] += 1
        print(f"{path}: read")
    for rule, count in sorted(total.items()):
        print(f"{rule}\t{count}")
    print(f"markers\t{sum(total.values())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
