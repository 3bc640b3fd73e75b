#!/usr/bin/env python3
"""Setup and hold of the flat timing sessions, one a mode and corner, and the window of
scan enable and test mode in shift mode, as tables with a verdict."""

import argparse
import re
import sys

FIGURE = re.compile(r"^(worst slack|tns) (max|min) (\S+)$")
NAMES = {("worst slack", "max"): "setup WNS", ("tns", "max"): "setup TNS",
         ("worst slack", "min"): "hold WNS", ("tns", "min"): "hold TNS"}
NUMBER = r"(-?\d+\.\d+)"
MEAN = re.compile(rf"^mean (\S+) {NUMBER} registers (\d+) flat {NUMBER} registers (\d+)$")
REFERENCE = re.compile(rf"^reference (\S+) {NUMBER} (\S+)$")
WINDOW = re.compile(rf"^window (scan_en|test_mode) (top|tile)_(register|gate)_(\S+) (max|min) (\d+) "
                    rf"{NUMBER} {NUMBER} (\S+)$")
UNMATCHED = re.compile(r"^unmatched (scan_en|test_mode) (\d+) of (\d+)$")
UNREACHED = re.compile(r"^unreached scan_en (\d+) of (\d+)(?: (\S+))?$")
TIED = re.compile(r"^tied scan_en (\d+) spare$")

# Endpoint groups that every shift-mode session must report, with their table labels
GROUPS = {("scan_en", "top_register_SCE"): "top registers (SCE)",
          ("scan_en", "tile_register_SCE"): "tile registers (SCE)",
          ("scan_en", "top_gate_SCE"): "top clock gates (SCE)",
          ("scan_en", "tile_gate_SCE"): "tile clock gates (SCE)",
          ("test_mode", "top_register_RESET_B"): "top registers (RESET_B)",
          ("test_mode", "tile_register_RESET_B"): "tile registers (RESET_B)"}
CLOCKS = ("clk", "ring_clk")
SIDES = {"slow": "max", "fast": "min"}


def read_summary(path, mode, corner):
    """Header, slack figures, and for shift mode the means and window of the session."""
    header = ""
    figures = {}
    means = {}
    windows = {}
    unmatched = {}
    unreached = None
    tied = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("#"):
                header = line[1:].strip()
                continue
            match = FIGURE.match(line)
            if match:
                figures[NAMES[match.group(1), match.group(2)]] = float(match.group(3))
                continue
            match = MEAN.match(line) if mode == "shift" else None
            if match:
                means.setdefault(match.group(1), {}).update(
                    mean=float(match.group(2)), registers=int(match.group(3)),
                    flat=float(match.group(4)), flat_registers=int(match.group(5)))
                continue
            match = REFERENCE.match(line) if mode == "shift" else None
            if match:
                means.setdefault(match.group(1), {}).update(offset=float(match.group(2)),
                                                            reference=match.group(3))
                continue
            match = WINDOW.match(line) if mode == "shift" else None
            if match:
                signal, level, kind, pin, side = match.group(1, 2, 3, 4, 5)
                if side != SIDES.get(corner):
                    raise ValueError(f"{path} line {number} gives {side} delays at the {corner} corner")
                windows[signal, f"{level}_{kind}_{pin}"] = {
                    "pins": int(match.group(6)), "arrival": float(match.group(7)),
                    "slack": float(match.group(8)), "where": match.group(9)}
                continue
            match = UNMATCHED.match(line) if mode == "shift" else None
            if match:
                unmatched[match.group(1)] = int(match.group(2))
                continue
            match = UNREACHED.match(line) if mode == "shift" else None
            if match:
                unreached = match.groups()
                continue
            match = TIED.match(line) if mode == "shift" else None
            if match:
                tied = int(match.group(1))
                continue
            raise ValueError(f"{path} line {number} is not understood: {line}")

    missing = [name for name in NAMES.values() if name not in figures]
    if mode == "shift":
        missing += [f"the mean of {clock}" for clock in CLOCKS
                    if "mean" not in means.get(clock, {}) or "offset" not in means.get(clock, {})]
        missing += [f"the window of {signal} at {GROUPS[signal, group]}"
                    for signal, group in GROUPS if (signal, group) not in windows]
        missing += [f"the count of {signal} pins timed from another clock only"
                    for signal in ("scan_en", "test_mode") if signal not in unmatched]
        if unreached is None:
            missing.append("the count of scan enables that scan_en does not reach")
    if not header or missing:
        raise ValueError(f"{path} lacks {', '.join(missing) or 'its header'}: the session did not finish")
    for signal, pins in unmatched.items():
        if pins:
            raise ValueError(f"{path} has {pins} {signal} pins without a path from their own clock")
    if unreached and int(unreached[0]):
        raise ValueError(f"{path}: scan_en reaches no timed path at {unreached[0]} of {unreached[1]} "
                         f"scan enables, such as {unreached[2]}")
    if tied:
        header += f"; {tied} spare flip-flops off the chains, scan enable tied low, not timed"
    return header, figures, means, windows


def label(key):
    if key in GROUPS:
        return GROUPS[key]
    level, kind, pin = key[1].split("_", 2)
    return f"{level} {'clock gates' if kind == 'gate' else 'registers'} ({pin})"


def rst_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return [rule, lines[0], rule] + lines[1:] + [rule]


def window_text(sessions):
    """The window table and the pins of least slack, from the slow and fast shift sessions."""
    slow = sessions.get(("shift", "slow"))
    fast = sessions.get(("shift", "fast"))
    if not slow or not fast:
        return []
    text = ["Scan enable and test mode in shift mode", "---------------------------------------", ""]
    notes = []
    for corner, session in (("slow", slow), ("fast", fast)):
        for clock in CLOCKS:
            mean = session["means"][clock]
            notes.append(f"{clock} at {corner}: {mean['mean']:.3f} ns over {mean['registers']} top registers "
                         f"({mean['flat']:.3f} ns over all {mean['flat_registers']}), budgets counted from "
                         f"``{mean['reference']}`` at {mean['offset']:+.3f} ns")
    text += ["Arrivals count from the mean clock arrival at the top's own registers at that corner, "
             "as sign-off takes it at the top, and each pin is timed from the input delay on its "
             "own clock. The latest arrival and least setup (or recovery) slack come from the slow "
             "corner, the earliest arrival and least hold (or removal) slack from the fast corner.", ""]
    text += [f"- {note}" for note in notes] + [""]

    rows = [("signal", "endpoints", "pins", "latest ns", "least setup slack ns", "earliest ns",
             "least hold slack ns")]
    least = []
    extra = sorted((set(slow["windows"]) | set(fast["windows"])) - set(GROUPS))
    for key in list(GROUPS) + extra:
        late = slow["windows"].get(key)
        early = fast["windows"].get(key)
        if not late or not early:
            raise ValueError(f"{key[0]} reaches {label(key)} at one corner only")
        rows.append((f"``{key[0]}``", label(key), str(late["pins"]), f"{late['arrival']:.3f}",
                     f"{late['slack']:.3f}", f"{early['arrival']:.3f}", f"{early['slack']:.3f}"))
        least.append(f"- ``{key[0]}`` at {label(key)}: setup ``{late['where']}``, "
                     f"hold ``{early['where']}``")
    text += rst_table(rows) + ["", "Pins of least slack:", ""] + least + [""]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summaries", nargs="+", metavar="[MODE:]CORNER=FILE")
    parser.add_argument("--out", help="reStructuredText report")
    args = parser.parse_args()

    rows = [("mode", "corner", "setup WNS ns", "setup TNS ns", "hold WNS ns", "hold TNS ns")]
    faults = []
    headers = []
    sessions = {}
    for entry in args.summaries:
        label, _, path = entry.partition("=")
        mode, _, corner = label.rpartition(":")
        mode = mode or "func"
        try:
            header, figures, means, windows = read_summary(path, mode, corner)
        except (OSError, ValueError) as error:
            print(f"FLAT FAIL {mode} {corner}: {error}")
            return 1
        sessions[mode, corner] = {"means": means, "windows": windows}
        headers.append(f"- {mode} {corner}: {header}")
        rows.append((mode, corner, *(f"{figures[name]:.3f}" for name in NAMES.values())))
        for name in ("setup WNS", "hold WNS"):
            if figures[name] < 0:
                faults.append(f"{mode} {corner} {name} {figures[name]:.3f} ns")
        for (signal, group), window in windows.items():
            if window["slack"] < 0:
                check = "setup" if corner == "slow" else "hold"
                faults.append(f"{mode} {corner} {signal} {check} {window['slack']:.3f} ns at {window['where']}")

    table = rst_table(rows)
    try:
        window = window_text(sessions)
    except ValueError as error:
        print(f"FLAT FAIL shift: {error}")
        return 1
    text = [".. Written by scripts/flat_timing.py; do not edit.", "",
            "Flat timing", "===========", "",
            "Both levels' final netlists with each tile copy's own parasitics.", ""]
    text += headers + [""] + table + [""] + window
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(text))
    print("\n".join(table + [""] + window))

    if faults:
        for fault in faults:
            print(f"FLAT FAIL {fault}")
        return 1
    print("FLAT PASS setup and hold met at every mode and corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
