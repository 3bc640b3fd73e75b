#!/usr/bin/env python3
"""Worst setup slack of every stage of the angle and rotation pipelines, as a table."""

import argparse
import math
import re
import sys

BANK_PORT = r"u_matrix\.u_banks\.g_port\[\d+\]\."
SRAM_PIN = r"u_matrix\.u_banks\.g_bank\[\d+\]\.u_sram\.u_macro/[AB]_"
ANGLE = r"u_matrix\.u_jacobi\.u_angle\."
TILE_PIN = r"u_tile\d/"
MULTIPLIER = r"g_multiplier\[\d+\]\.u_multiplier\."

# The angle pipeline's compute stages: the instance that holds each one's registers
ANGLE_STAGES = ["u_magnitude", "u_normalize", "u_vector3", "u_vector4", "u_vector5", "u_vector6",
                "u_vector7", "u_vector8", "u_turn", "u_rotate10", "u_rotate11", "u_rotate12",
                "u_rotate13", "u_rotate14", "u_rotate15", "u_rotate16", "u_round"]

# Endpoints that are constant by design, and why. They are listed under the table when
# they are untimed, and every other untimed endpoint fails the check.
CONSTANT = {"top": [(TILE_PIN + r"rot_cs_sin\[15\]$",
                     "The sine never reaches 1.0 (0x8000), so the top drives bit 15 of every "
                     "tile's rot_cs_sin low. The tile's own register behind that pin is timed "
                     "in the tile's session.")]}

# Long wires between the bank ports and the tiles, named under the rotation path: the
# group of the path records, the edge, the ports, and the names of their starts and ends
LONG_PATHS = [
    ("rot_xy", "2", "rot_x, rot_y", r".", r"."),
    ("rot_xy", "2", "rot_x, rot_y from capture", BANK_PORT + r"capture_q\[\d+\]/Q$", r"."),
    ("out_data", "6", "out_data to write", r".", BANK_PORT + r"wdata_q\[\d+\]/D$"),
    ("acc_row", "-", "acc_row", r".", r"."),
]

BANK_PIN_REGISTER = {"top": [BANK_PORT + r"(addr_q\[\d+\]|read_q)/D$"]}
SRAM_READ = {"top": [SRAM_PIN + r"(ADDR\[\d+\]|MEN|REN)$"]}


def angle_stage(number):
    """Registers of compute stage 1 to 17, with the valid, pair and sign bits beside it."""
    side = rf"(valid\[{number}\]|pair\[{number}\]\[\d+\]|negative\[{number}\]|apq_zero\[{number}\])/D$"
    return {"top": [ANGLE + ANGLE_STAGES[number - 1] + r"\.[^/]+/D$", ANGLE + side]}


# Each path: (edge, stage, {level: [patterns of endpoints]}), edges counted as in the
# microarchitecture's cycle numbering
ANGLE_PATH = [
    (-1, "bank pin register", BANK_PIN_REGISTER),
    (0, "SRAM read", SRAM_READ),
    (1, "capture register, a_pq hold", {"top": [BANK_PORT + r"capture_q\[\d+\]/D$",
                                                r"u_matrix\.u_jacobi\.apq_hold\[\d+\]/D$"]}),
    (2, "angle pipeline input", {"top": [ANGLE + r"(app|aqq|apq)\[\d+\]/D$",
                                         ANGLE + r"(valid\[0\]|pair\[0\]\[\d+\])/D$"]}),
] + [
    (2 + number, f"angle stage {number}", angle_stage(number)) for number in range(1, 18)
] + [
    (20, "broadcast register and clones", {"top": [ANGLE + r"cs_(valid|pair|cos|sin|neg)[^/]*/D$"]}),
    (21, "tile boundary register", {"top": [TILE_PIN + r"rot_cs_(cos|sin|pair)\[\d+\]$",
                                            TILE_PIN + r"rot_cs_(neg|valid)$"],
                                    "tile": [r"^(cs_cos_q|cs_sin_q|cs_pair_q)\[\d+\]/D$",
                                             r"^(cs_negative_q|cs_valid_q)/D$"]}),
]

ROTATION_PATH = [
    (-1, "bank pin register", BANK_PIN_REGISTER),
    (0, "SRAM read", SRAM_READ),
    (1, "capture register", {"top": [BANK_PORT + r"capture_q\[\d+\]/D$"]}),
    (2, "tile input register", {"top": [TILE_PIN + r"rot_(x|y|pair)\[\d+\]$", TILE_PIN + r"rot_(valid|dir)$"],
                                "tile": [r"^(x_q|y_q|pair_q)\[\d+\]/D$", r"^(rotate_q|direction_q)/D$"]}),
    (3, "multiplier stage 1", {"tile": [MULTIPLIER + r"(low_q|sum_q|carry_q)\[\d+\]/D$",
                                        MULTIPLIER + r"low_carry_q/D$",
                                        r"^(rotate_stage1|flip_stage1)/D$"]}),
    (4, "multiplier stage 2", {"tile": [MULTIPLIER + r"product\[\d+\]/D$",
                                        r"^(rotate_stage2|flip_stage2)/D$"]}),
    (5, "tile output register", {"tile": [r"^out_data\[\d+\]/D$", r"^out_valid/D$"]}),
    (6, "write register", {"top": [BANK_PORT + r"(wdata_q\[\d+\]|write_q)/D$"],
                           "tile": [r"^out_data\[\d+\]$", r"^out_valid$"]}),
    (7, "SRAM write", {"top": [SRAM_PIN + r"(DIN\[\d+\]|WEN)$"]}),
]


def normalize(name):
    """Flat register name without the escape and synthesis suffix, then its pin."""
    instance, slash, pin = name.replace("\\", "").rpartition("/")
    if not slash:
        return pin
    instance = re.sub(r"\$_[A-Z0-9_]+_$", "", instance)
    return f"{instance}/{pin}"


def read_endpoints(path):
    """Header, endpoint slacks and path records (group, start, end, um, ns, slack) of a session."""
    header = ""
    endpoints = []
    paths = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                header = line[1:].strip()
                continue
            words = line.split()
            if len(words) == 7 and words[0] == "path":
                paths.append((words[1], normalize(words[2]), normalize(words[3]),
                              float(words[4]), float(words[5]), float(words[6])))
                continue
            if len(words) != 2:
                raise ValueError(f"{path}: unreadable line {line.strip()!r}")
            slack = math.inf if words[1] in ("INF", "inf") else float(words[1])
            endpoints.append((normalize(words[0]), slack))
    if not header:
        raise ValueError(f"{path}: no header line, so the session did not finish")
    return header, endpoints, paths


def stage_slack(endpoints, patterns):
    """Number of matching endpoints, of those that are timed, the worst slack and the untimed names."""
    compiled = [re.compile(pattern) for pattern in patterns]
    matched = [(name, slack) for name, slack in endpoints if any(pattern.search(name) for pattern in compiled)]
    timed = [slack for _, slack in matched if math.isfinite(slack)]
    untimed = [name for name, slack in matched if not math.isfinite(slack)]
    return len(matched), len(timed), min(timed) if timed else None, untimed


def constant_reason(level, name):
    for pattern, reason in CONSTANT.get(level, []):
        if re.search(pattern, name):
            return reason
    return None


def long_path_rows(paths):
    """The worst and the longest path of each group, as table rows."""
    rows = [("edge", "ports", "path", "start", "end", "um", "ns", "slack ns")]
    missing = []
    for group, edge, ports, start_pattern, end_pattern in LONG_PATHS:
        records = [record for record in paths if record[0] == group
                   and re.search(start_pattern, record[1]) and re.search(end_pattern, record[2])]
        if not records:
            missing.append(ports)
            continue
        worst = min(records, key=lambda record: record[5])
        longest = max(records, key=lambda record: record[3])
        for label, record in (("worst", worst), ("longest", longest)):
            _, start, end, length, delay, slack = record
            if any(row[0] == edge and row[3:5] == (start, end) for row in rows):
                continue
            rows.append((edge, ports, label, start, end, f"{length:,.0f}", f"{delay:.3f}", f"{slack:.3f}"))
    return rows, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="endpoint slacks of the top")
    parser.add_argument("--tile", required=True, help="endpoint slacks of the tile")
    parser.add_argument("--out", required=True, help="reStructuredText table")
    args = parser.parse_args()

    try:
        sessions = {"top": read_endpoints(args.top), "tile": read_endpoints(args.tile)}
    except (OSError, ValueError) as error:
        print(f"PIPELINE FAIL {error}")
        return 1

    lines = [
        ".. Written by scripts/pipeline_slack.py (make check-pipeline-slack); do not edit.",
        "",
        "Pipeline setup slack",
        "====================",
        "",
        "Worst setup slack of the registers that end each stage, in ns, in function mode.",
        "Paths inside the tile are timed in the tile's own session against its port",
        "budgets, and the top's session ends them at the tile's pins through its view.",
        "",
    ]
    for level, (header, _, _) in sessions.items():
        lines.append(f"- {level}: {header}")
    lines.append("")

    faults = []
    for title, path in (("Angle path", ANGLE_PATH), ("Rotation path", ROTATION_PATH)):
        lines += [title, "-" * len(title), ""]
        rows = [("edge", "stage", "top ns", "top ends", "tile ns", "tile ends", "worst ns")]
        notes = []
        for edge, stage, levels in path:
            cells = {}
            worst = []
            for level in ("top", "tile"):
                if level not in levels:
                    cells[level] = ("", "")
                    continue
                count, timed, slack, untimed = stage_slack(sessions[level][1], levels[level])
                reasons = {}
                for name in untimed:
                    reason = constant_reason(level, name)
                    if reason is None:
                        faults.append(f"{title.lower()}, {stage}: {name} is untimed at the {level}")
                        reason = "No path is timed to these, so each is constant or unconstrained."
                    reasons.setdefault(reason, []).append(name)
                for reason, names in reasons.items():
                    notes.append(f"- {stage} ({level}), untimed: " + ", ".join(f"``{name}``" for name in names)
                                 + ". " + reason)
                if count == 0:
                    faults.append(f"{title.lower()}, {stage}: no {level} endpoint matches its names")
                elif slack is None:
                    faults.append(f"{title.lower()}, {stage}: no {level} endpoint is timed")
                else:
                    worst.append(slack)
                    if slack < 0:
                        faults.append(f"{title.lower()}, {stage}: {slack:.3f} ns at the {level}")
                cells[level] = ("-" if slack is None else f"{slack:.3f}", f"{timed}/{count}")
            rows.append((str(edge), stage, *cells["top"], *cells["tile"],
                         f"{min(worst):.3f}" if worst else "-"))
        lines += simple_table(rows) + [""]
        if notes:
            lines += notes + [""]

    # Long wires of the rotation operands, the results and the accumulator's row operand
    title = "Long paths at the top"
    rows, missing = long_path_rows(sessions["top"][2])
    for ports in missing:
        faults.append(f"{title.lower()}: no path record for {ports}")
    lines += [title, "-" * len(title), "",
              "The worst path and the longest path into the tiles' operand pins and out of",
              "their result pins, at the top at the slow corner. The length is the Manhattan",
              "distance from the launching register's output (or the tile's output pin) to the",
              "end pin, and the delay is the wire and logic between them, in ns.",
              ""]
    lines += simple_table(rows) + [""]

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines[9:]))
    if faults:
        for fault in faults:
            print(f"PIPELINE FAIL {fault}")
        return 1
    print(f"PIPELINE PASS every stage of both paths has positive setup slack ({args.out})")
    return 0


def simple_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        text.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    return text + [rule]


if __name__ == "__main__":
    sys.exit(main())
