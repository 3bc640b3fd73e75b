#!/usr/bin/env python3
"""Net activity of the flat simulation rewritten as the pin activity of every cell.

The power engine takes a SAIF scope's nets as the ports of that instance, so the nets
of a flat netlist would annotate only its own ports. Each cell gets a scope of its
own here, with the activity of the net on each of its pins.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import power  # noqa: E402

SIMULATION_SCOPE = "TOP/pca_tb/dut"


def lookup(activity, scope, nets, bit):
    """Activity of one netlist bit, under its own name or a name that an assign joins to it."""
    name = bit.lstrip("\\")
    found = activity.get((scope, name))
    if found is None:
        found = activity.get((scope, nets.find(bit).lstrip("\\")))
    return found


def module_pins(module, nets, activity, scope, submodules, directions):
    """(cell, pin, activity) of every connected pin of every cell of one module."""
    pins = []
    for instance in module.instances:
        if instance.cell in submodules:
            continue
        for pin, bits in instance.pins.items():
            for pin_bit, bit in zip(netlist.Nets.pin_bits(instance, pin, submodules), bits):
                if bit.startswith("1'b"):
                    continue
                found = lookup(activity, scope, nets, bit)
                if found is None:
                    representative = nets.find(bit)
                    if representative.startswith("1'b"):
                        continue
                    power.fail(f"netlist instance {scope}/{instance.name.lstrip(chr(92))} has no activity on "
                               f"pin {pin_bit} (net {bit.lstrip(chr(92))})")
                pins.append((instance.name.lstrip("\\"), pin_bit, found))
    return pins


def saif_escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_scope(handle, indent, cells, duration):
    current = None
    for cell, pin, (toggles, high) in cells:
        if cell != current:
            if current is not None:
                handle.write(f"{indent}  )\n{indent})\n")
            handle.write(f"{indent}(INSTANCE {cell}\n{indent}  (NET\n")
            current = cell
        handle.write(f"{indent}    ({saif_escape(pin)} (T0 {duration - high}) (T1 {high}) (TX 0) (TC {toggles}))\n")
    if current is not None:
        handle.write(f"{indent}  )\n{indent})\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--activity", required=True, help="folder of the window runs")
    parser.add_argument("--out", required=True, help="folder of the pin activity files")
    parser.add_argument("--windows", nargs="+", required=True)
    args = parser.parse_args()

    try:
        for window in args.windows:
            path = os.path.join(args.activity, f"{window}.saif")
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                power.fail(f"missing activity file {path}")
        design = power.Design(args.top_netlist, args.tile_netlist, args.lef)
        directions = netlist.lef_directions(args.lef)
        submodules = {"pca_tile": design.tile}
        os.makedirs(args.out, exist_ok=True)
        for window in args.windows:
            activity, scopes, duration = power.read_saif(os.path.join(args.activity, f"{window}.saif"))
            power.check_scopes(design, scopes, f"{window}.saif")
            top_pins = module_pins(design.top, design.top_nets, activity, SIMULATION_SCOPE, submodules, directions)
            tile_pins = {tile: module_pins(design.tile, design.tile_nets, activity, f"{SIMULATION_SCOPE}/{tile}",
                                           {}, directions) for tile in design.tiles}
            count = len(top_pins) + sum(len(pins) for pins in tile_pins.values())
            with open(os.path.join(args.out, f"{window}.saif"), "w") as handle:
                handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n'
                             f"(TIMESCALE 1ps)\n(DURATION {duration})\n")
                handle.write("(INSTANCE dut\n")
                write_scope(handle, "  ", top_pins, duration)
                for tile, pins in tile_pins.items():
                    handle.write(f"  (INSTANCE {tile}\n")
                    write_scope(handle, "    ", pins, duration)
                    handle.write("  )\n")
                handle.write(")\n)\n")
            with open(os.path.join(args.out, f"{window}.pins"), "w") as handle:
                handle.write(f"PINS {count}\n")
            print(f"{window}: {count} pins of {len(design.units)} cells")
    except (power.PowerError, netlist.NetlistError, OSError) as error:
        print(f"POWER FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
