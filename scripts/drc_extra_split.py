#!/usr/bin/env python3
"""Split the kit's extra rule deck into parts by rule family, each with only the derived
layers that its rules need, so that one slow derivation holds up only its own rules.

The kit's deck derives every layer before its first rule, whether a rule reads it or
not, and some derivations (the latch-up rules' contact growth over 6 um in 0.21 um
steps, 36 min alone on the top in deep mode) take long. Each part written here keeps
the deck's own set-up, the derived layers that its rules read (found by name,
transitively, in the deck's order), its rules with their switch blocks, and the deck's
closing count. Nothing of a rule is changed; a line of the deck's own log follows each
derived layer, so that the log shows where the time goes. The parts are written into
the build folder at run time from the installed deck, whose file is not copied into
the project.

It judges nothing: it stops on any line of the deck that it does not understand."""

import argparse
import os
import re
import sys

ASSIGN = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*) = ")
NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")
START = "$start_time = Time.now"
CLOSE = 'puts("Number of DRC errors'
BLOCK_START = re.compile(r"^(\t*)-> .*do$|^(\t*)-> do$")
OUTPUT = re.compile(r'output\("([^"]+)"')


def parse(lines):
    """Set-up, derived layers (name, line), rule blocks (family, names, switches, lines)
    and the closing lines of the deck."""
    try:
        start = next(index for index, line in enumerate(lines) if line.strip() == START)
        close = next(index for index, line in enumerate(lines) if line.startswith(CLOSE))
    except StopIteration:
        sys.exit("drc_extra_split: the deck has no start or closing line as expected")
    setup = lines[:start + 1]
    layers = []
    index = start + 1
    while index < close and not BLOCK_START.match(lines[index]):
        line = lines[index]
        match = ASSIGN.match(line)
        if match:
            layers.append((match.group(1), line))
        elif line.strip():
            sys.exit(f"drc_extra_split: deck line {index + 1} is not understood: {line}")
        index += 1
    blocks = []
    switches = []
    while index < close:
        line = lines[index]
        stripped = line.strip()
        indent = len(line) - len(line.lstrip("\t"))
        if not stripped:
            index += 1
            continue
        if stripped.startswith("if $") and indent == len(switches):
            switches.append(stripped)
            index += 1
            continue
        if stripped == "end" and switches and indent == len(switches) - 1:
            switches.pop()
            index += 1
            continue
        if BLOCK_START.match(line) and indent == len(switches):
            body = [line]
            index += 1
            while index < close:
                body.append(lines[index])
                if lines[index].startswith("\t" * indent + "end.()") and \
                        not lines[index].startswith("\t" * indent + "end.() "):
                    break
                index += 1
            else:
                sys.exit(f"drc_extra_split: the block at deck line {index + 1} does not end")
            rules = OUTPUT.findall("\n".join(body))
            if not rules:
                sys.exit(f"drc_extra_split: the block ending at deck line {index + 1} has no output")
            family = rules[0].split(".")[0]
            blocks.append({"family": family, "rules": rules, "switches": list(switches),
                           "lines": body})
            index += 1
            continue
        sys.exit(f"drc_extra_split: deck line {index + 1} is not understood: {line}")
    if switches:
        sys.exit("drc_extra_split: a switch block of the deck does not end")
    return setup, layers, blocks, lines[close:]


def needed(text, layers):
    """Derived layers that the text reads, with those that they read, in the deck's order."""
    known = {name: line for name, line in layers}
    wanted = set()
    pending = set(NAME.findall(text)) & known.keys()
    while pending:
        name = pending.pop()
        if name in wanted:
            continue
        wanted.add(name)
        right = known[name].split(" = ", 1)[1]
        pending |= (set(NAME.findall(right)) & known.keys()) - wanted
    return [line for name, line in layers if name in wanted]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--deck", required=True, help="the kit's extra rule deck")
    parser.add_argument("--out", required=True, help="folder for the parts")
    parser.add_argument("--by-rule", nargs="*", default=[], metavar="FAMILY",
                        help="families written as one part a rule (FAMILY_RULE)")
    args = parser.parse_args()
    with open(args.deck) as handle:
        lines = handle.read().split("\n")
    setup, layers, blocks, closing = parse(lines)
    unknown = set(args.by_rule) - {block["family"] for block in blocks}
    if unknown:
        sys.exit(f"drc_extra_split: no rule family {' '.join(sorted(unknown))} in the deck")
    for block in blocks:
        if block["family"] in args.by_rule:
            block["family"] = f"{block['family']}_{block['rules'][0].split('.', 1)[1]}"
    families = []
    for block in blocks:
        if block["family"] not in families:
            families.append(block["family"])
    os.makedirs(args.out, exist_ok=True)
    manifest = []
    for family in families:
        members = [block for block in blocks if block["family"] == family]
        text = "\n".join(line for block in members for line in block["lines"])
        part = list(setup)
        for line in needed(text, layers):
            # The deck's own logger marks each derived layer done, with time and memory
            part += [line, f'logger.info("derived {line.split(" = ")[0]}")']
        for block in members:
            part += [switch for switch in block["switches"]]
            part += block["lines"]
            part += ["end"] * len(block["switches"])
        part += closing
        name = re.sub(r"[^A-Za-z0-9_]", "_", family)
        with open(os.path.join(args.out, f"{name}.drc"), "w") as handle:
            handle.write("\n".join(part))
        rules = [rule for block in members for rule in block["rules"]]
        manifest.append(f"{name}\t{len(rules)}\t{' '.join(rules)}")
    with open(os.path.join(args.out, "parts.tsv"), "w") as handle:
        handle.write("\n".join(manifest) + "\n")
    print(f"drc_extra_split: {len(blocks)} blocks, {sum(len(b['rules']) for b in blocks)} rules, "
          f"{len(layers)} derived layers, {len(families)} parts in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
