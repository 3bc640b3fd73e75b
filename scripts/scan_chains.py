#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist from each scan_out back to its scan_in."""

import argparse
import json
import re
import sys

from netlist import NetlistError, Nets, lef_directions, read_modules

BUFFER = re.compile(r"^sg13g2_(buf|dlygate|dlyb)")
INVERTER = re.compile(r"^sg13g2_inv_")
TIE = re.compile(r"^sg13g2_tie(lo|hi)")

nets_cache = {}


def is_scan_flop(instance):
    return "SCD" in instance.pins and "SCE" in instance.pins


def trace(module_name, modules, directions, chain, cache):
    """Trace one chain of a module. Returns its flops from scan_in to scan_out."""
    key = (module_name, chain)
    if key in cache:
        return cache[key]
    module = modules[module_name]
    if "scan_in" not in module.directions or "scan_out" not in module.directions:
        raise NetlistError(f"{module_name} has no scan_in or scan_out port")
    if module_name not in nets_cache:
        nets_cache[module_name] = Nets(module, directions, modules)
    nets = nets_cache[module_name]
    start = nets.find(f"scan_in[{chain}]")
    net = nets.find(f"scan_out[{chain}]")
    flops = []
    inverted = False
    seen = set()
    while net != start:
        if net in seen:
            raise NetlistError(f"{module_name} chain {chain} runs in a loop at {net}")
        seen.add(net)
        if net.startswith("1'b"):
            raise NetlistError(f"{module_name} chain {chain} is not stitched: scan_out[{chain}] "
                               f"reaches the constant {net} through {len(flops)} flip-flops")
        driver = nets.drivers.get(net)
        if driver is None:
            raise NetlistError(f"{module_name} chain {chain} is broken: net {net} has no driver "
                               f"after {len(flops)} flip-flops")
        instance, pin = driver
        if instance is None:
            raise NetlistError(f"{module_name} chain {chain} starts at input {pin}, not at scan_in[{chain}]")
        if TIE.match(instance.cell):
            raise NetlistError(f"{module_name} chain {chain} is not stitched: scan_out[{chain}] "
                               f"reaches the tie cell {instance.name} through {len(flops)} flip-flops")
        if is_scan_flop(instance) and pin in ("Q", "Q_N"):
            flops.append(f"{module_name}/{instance.name}")
            inverted ^= pin == "Q_N"
            net = nets.net_of(instance, "SCD", modules)
        elif BUFFER.match(instance.cell):
            net = nets.net_of(instance, "A", modules)
        elif INVERTER.match(instance.cell):
            inverted = not inverted
            net = nets.net_of(instance, "A", modules)
        elif instance.cell in modules and pin.startswith("scan_out["):
            inner = int(pin[len("scan_out["):-1])
            inner_flops, inner_inverted = trace(instance.cell, modules, directions, inner, cache)
            flops += [f"{instance.name}/{name.split('/', 1)[1]}" for name in reversed(inner_flops)]
            inverted ^= inner_inverted
            net = nets.net_of(instance, f"scan_in[{inner}]", modules)
        else:
            raise NetlistError(f"{module_name} chain {chain} passes through {instance.cell} "
                               f"{instance.name} pin {pin} after {len(flops)} flip-flops")
    result = (list(reversed(flops)), inverted)
    cache[key] = result
    return result


def scan_flop_count(module_name, modules):
    count = 0
    for instance in modules[module_name].instances:
        if instance.cell in modules:
            count += scan_flop_count(instance.cell, modules)
        elif is_scan_flop(instance):
            count += 1
    return count


def broken_copy(path, instance_name, output):
    """Copy a netlist with the scan input of one flip-flop tied low."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"(^|\s)" + re.escape(instance_name) + r"\s*\(", text)
    if not match:
        raise NetlistError(f"instance {instance_name} not found in {path}")
    end = text.index(";", match.end())
    statement = text[match.end():end]
    edited, count = re.subn(r"\.SCD\s*\((?:[^()]*)\)", ".SCD(1'b0)", statement)
    if count != 1:
        raise NetlistError(f"instance {instance_name} has no single SCD connection")
    with open(output, "w") as handle:
        handle.write(text[:match.end()] + edited + text[end:])


def trace_command(args):
    modules = read_modules(args.netlist)
    if args.top not in modules:
        raise NetlistError(f"module {args.top} is not in {args.netlist[0]}")
    directions = lef_directions(args.lef)
    chains = len(modules[args.top].bits("scan_out"))
    cache = {}
    results = []
    for chain in range(chains):
        try:
            flops, inverted = trace(args.top, modules, directions, chain, cache)
            results.append({"chain": chain, "length": len(flops), "inverted": inverted, "flops": flops})
            print(f"scan: chain {chain} holds {len(flops)} flip-flops" + (", inverted" if inverted else ""))
        except NetlistError as error:
            results.append({"chain": chain, "length": None, "error": str(error)})
            print(f"scan: {error}")
    total = scan_flop_count(args.top, modules)
    on_chains = sum(result["length"] or 0 for result in results)
    print(f"scan: {on_chains} of {total} scan flip-flops lie on the chains")
    with open(args.json, "w") as handle:
        json.dump({"top": args.top, "netlists": args.netlist, "chains": results,
                   "scan_flops": total}, handle, indent=1)
    traced = [result["length"] for result in results if result["length"] is not None]
    if not traced:
        print(f"SCAN FAIL no chain of {args.top} is stitched in {args.netlist[0]}")
        return 1
    return 0 if len(traced) == chains else 1


def bound_command(args):
    """Cycles that the bench must search: the longest traced chain and a quarter more."""
    with open(args.json) as handle:
        chains = json.load(handle)["chains"]
    traced = [chain["length"] for chain in chains if chain["length"] is not None]
    if not traced:
        raise NetlistError("no chain was traced")
    print(max(traced) + max(traced) // 4 + 16)
    return 0


def break_command(args):
    with open(args.json) as handle:
        traced = json.load(handle)
    with open(args.case) as handle:
        words = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    settings = {word[0]: int(word[1]) for word in words}
    chain = traced["chains"][settings["chain"]]
    if chain["length"] is None:
        raise NetlistError(f"chain {settings['chain']} can't be traced, so no link can be broken")
    victim = chain["flops"][settings["link"] - 1]
    module_name, instance_name = victim.split("/", 1)
    if module_name != traced["top"]:
        raise NetlistError(f"link {settings['link']} of chain {settings['chain']} lies inside a block")
    broken_copy(traced["netlists"][0], instance_name, args.write)
    print(f"scan: chain {settings['chain']} broken before {instance_name} in {args.write}")
    return 0


def compare_command(args):
    """Each chain's measured length against its traced one."""
    with open(args.json) as handle:
        traced = json.load(handle)
    measured = {}
    done = False
    with open(args.log) as handle:
        for line in handle:
            match = re.match(r"SCAN chain (\d+) length (\d+)( inverted)?", line)
            if match:
                measured[int(match.group(1))] = (int(match.group(2)), bool(match.group(3)))
            done |= line.startswith("SCAN DONE")
    if not done:
        print(f"SCAN FAIL the shift simulation did not finish, see {args.log}")
        return 1

    failed = 0
    rows = []
    for chain in traced["chains"]:
        index = chain["chain"]
        length, inverted = measured.get(index, (None, False))
        faults = []
        if chain["length"] is None:
            faults.append("not traced")
        if length is None:
            faults.append("pattern never seen at the output")
        elif chain["length"] is not None and (length, inverted) != (chain["length"], chain["inverted"]):
            faults.append("shifted length differs from the netlist's")
        verdict = ", ".join(faults) or "pass"
        failed += bool(faults)
        rows.append((index, chain["length"], length, verdict))

    print(f"{'chain':>5} {'traced':>7} {'shifted':>7}  verdict")
    for index, expected, length, verdict in rows:
        print(f"{index:>5} {expected if expected is not None else '-':>7} "
              f"{length if length is not None else '-':>7}  {verdict}")
    if failed:
        print(f"SCAN FAIL {failed} of {len(rows)} chains of {traced['top']}")
        return 1
    print(f"SCAN PASS {len(rows)} chains of {traced['top']}, "
          f"{sum(row[1] for row in rows)} flip-flops of {traced['scan_flops']}")
    return 0


def order_command(args):
    """Each chain's flip-flops, in order, against those of an earlier netlist's trace."""
    with open(args.json) as handle:
        traced = json.load(handle)
    with open(args.reference) as handle:
        reference = {chain["chain"]: chain for chain in json.load(handle)["chains"]}
    failed = 0
    for chain in traced["chains"]:
        index = chain["chain"]
        earlier = reference.get(index)
        if earlier is None or earlier.get("flops") is None or chain.get("flops") is None:
            print(f"scan: chain {index} has no trace in both netlists")
            failed += 1
            continue
        if chain["flops"] == earlier["flops"]:
            continue
        failed += 1
        link = next((number for number, (now, before)
                     in enumerate(zip(chain["flops"], earlier["flops"]), 1) if now != before),
                    min(len(chain["flops"]), len(earlier["flops"])) + 1)
        now = chain["flops"][link - 1] if link <= len(chain["flops"]) else "the chain's end"
        before = earlier["flops"][link - 1] if link <= len(earlier["flops"]) else "the chain's end"
        print(f"scan: chain {index} differs from {args.reference_name} at link {link}: "
              f"{now} here, {before} there")
    if failed:
        print(f"SCAN FAIL {failed} of {len(traced['chains'])} chains of {traced['top']} "
              f"differ from {args.reference_name} in their flip-flops or order")
        return 1
    print(f"SCAN ORDER PASS {len(traced['chains'])} chains of {traced['top']} hold the flip-flops "
          f"of {args.reference_name} in the same order")
    return 0


def swap_command(args):
    """Copy a trace with two neighbouring links of one chain swapped."""
    with open(args.json) as handle:
        traced = json.load(handle)
    with open(args.case) as handle:
        words = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    settings = {word[0]: int(word[1]) for word in words}
    flops = traced["chains"][settings["chain"]]["flops"]
    link = settings["link"]
    flops[link - 1], flops[link] = flops[link], flops[link - 1]
    with open(args.write, "w") as handle:
        json.dump(traced, handle, indent=1)
    print(f"scan: links {link} and {link + 1} of chain {settings['chain']} swapped in {args.write}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    trace_parser = commands.add_parser("trace", help="trace every chain and write their lengths")
    trace_parser.add_argument("--netlist", action="append", required=True,
                              help="netlist of the level, then those of its blocks")
    trace_parser.add_argument("--top", required=True)
    trace_parser.add_argument("--lef", action="append", default=[])
    trace_parser.add_argument("--json", required=True)

    bound_parser = commands.add_parser("bound", help="cycles that the shift bench must run")
    bound_parser.add_argument("--json", required=True)

    break_parser = commands.add_parser("break", help="copy the netlist with one chain link tied low")
    break_parser.add_argument("--json", required=True)
    break_parser.add_argument("--case", required=True, help="file naming the chain and the link")
    break_parser.add_argument("--write", required=True)

    compare_parser = commands.add_parser("compare", help="measured lengths against traced ones")
    compare_parser.add_argument("--json", required=True)
    compare_parser.add_argument("--log", required=True)

    order_parser = commands.add_parser("order", help="chains against an earlier netlist's trace")
    order_parser.add_argument("--json", required=True)
    order_parser.add_argument("--reference", required=True, help="trace of the earlier netlist")
    order_parser.add_argument("--reference-name", default="the earlier netlist")

    swap_parser = commands.add_parser("swap", help="copy a trace with two links of a chain swapped")
    swap_parser.add_argument("--json", required=True)
    swap_parser.add_argument("--case", required=True, help="file naming the chain and the link")
    swap_parser.add_argument("--write", required=True)

    args = parser.parse_args()
    handlers = {"trace": trace_command, "bound": bound_command, "break": break_command,
                "compare": compare_command, "order": order_command, "swap": swap_command}
    try:
        return handlers[args.command](args)
    except (NetlistError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"SCAN FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
