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
    header = ""
    endpoints = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                header = line[1:].strip()
                continue
            words = line.split()
            if len(words) != 2:
                raise ValueError(f"{path}: unreadable line {line.strip()!r}")
            slack = math.inf if words[1] in ("INF", "inf") else float(words[1])
            endpoints.append((normalize(words[0]), slack))
    if not header:
        raise ValueError(f"{path}: no header line, so the session did not finish")
    return header, endpoints


def stage_slack(endpoints, patterns):
    """Number of matching endpoints, of those that are timed, and the worst slack."""
    compiled = [re.compile(pattern) for pattern in patterns]
    matched = [slack for name, slack in endpoints if any(pattern.search(name) for pattern in compiled)]
    timed = [slack for slack in matched if math.isfinite(slack)]
    return len(matched), len(timed), min(timed) if timed else None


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
        ".. Written by scripts/pipeline_slack.py; do not edit.",
        "",
        "Pipeline setup slack",
        "====================",
        "",
        "Worst setup slack of the registers that end each stage, in ns, in function mode.",
        "Paths inside the tile are timed in the tile's own session against its port",
        "budgets, and the top's session ends them at the tile's pins through its view.",
        "",
    ]
    for level, (header, _) in sessions.items():
        lines.append(f"- {level}: {header}")
    lines.append("")

    faults = []
    for title, path in (("Angle path", ANGLE_PATH), ("Rotation path", ROTATION_PATH)):
        lines += [title, "-" * len(title), ""]
        rows = [("edge", "stage", "top ns", "top ends", "tile ns", "tile ends", "worst ns")]
        for edge, stage, levels in path:
            cells = {}
            worst = []
            for level in ("top", "tile"):
                if level not in levels:
                    cells[level] = ("", "")
                    continue
                count, timed, slack = stage_slack(sessions[level][1], levels[level])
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
