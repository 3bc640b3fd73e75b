#!/usr/bin/env python3
"""Floorplan figures of the routed top: cell area by part of the die, wires across the spines and hold cells on SRAM inputs."""
import argparse
import collections
import os
import re
import sys

PLATFORM_LEF = "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
SRAM_LEF = "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
SRAMS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
HORIZONTAL = ["Metal3", "Metal5"]
OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO"}


def read_lef(paths):
    """Size of every macro, and the signal input pins of each, from LEF files."""
    sizes = {}
    inputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        direction = use = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin, direction, use = words[1], None, "SIGNAL"
                elif words[0] == "DIRECTION" and pin:
                    direction = words[1]
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                    if direction == "INPUT" and use in ("SIGNAL", "CLOCK"):
                        inputs[macro].add((pin, use))
                    pin = None
    return sizes, inputs


class RoutedDef:
    """Components, regions, rows, nets and routed wires of a DEF file, in DEF units."""

    def __init__(self, path, keep_wires):
        self.components = {}
        self.regions = {}
        self.rows = []
        self.nets = {}
        self.wires = []
        self.special = []
        section = None
        net = None
        layer = None
        last = None
        statement = ""
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS", "REGIONS", "SPECIALNETS"):
                    section = None
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        self.die = [int(words[index]) for index in (2, 3, 6, 7)]
                    elif words[0] == "ROW":
                        self.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                    elif words[0] in ("COMPONENTS", "NETS", "REGIONS", "SPECIALNETS"):
                        section = words[0]
                    continue
                if section == "REGIONS":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    self.regions[clean(words[1])] = numbers[:4]
                elif section == "COMPONENTS":
                    statement += " " + line.strip()
                    if not statement.rstrip().endswith(";"):
                        continue
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
                    place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                    region = re.search(r"\+\s+REGION\s+(\S+)", statement)
                    if match and place:
                        self.components[clean(match.group(1))] = (
                            match.group(2), int(place.group(1)), int(place.group(2)), place.group(3),
                            clean(region.group(1)) if region else None)
                    statement = ""
                elif section in ("NETS", "SPECIALNETS"):
                    if words[0] == "-":
                        net = clean(words[1])
                        if section == "NETS":
                            self.nets[net] = []
                        layer = None
                    if section == "NETS" and net is not None:
                        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                            if not re.fullmatch(r"-?\d+|\*", inst):
                                self.nets[net].append((clean(inst), pin))
                    if not keep_wires and section == "NETS":
                        continue
                    tokens = re.findall(r"\(\s*[^)]*\)|[^\s()]+", line)
                    position = 0
                    while position < len(tokens):
                        token = tokens[position]
                        if token in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(tokens):
                            layer = tokens[position + 1]
                            last = None
                            position += 2
                            if section == "SPECIALNETS" and position < len(tokens) and re.fullmatch(r"\d+", tokens[position]):
                                width = int(tokens[position])
                                position += 1
                            else:
                                width = 0
                            continue
                        if token == "RECT":
                            position += 2
                            continue
                        if token.startswith("(") and layer:
                            values = token.strip("()").split()
                            if len(values) >= 2 and last is not None:
                                x = last[0] if values[0] == "*" else int(values[0])
                                y = last[1] if values[1] == "*" else int(values[1])
                                point = (x, y)
                            elif len(values) >= 2 and "*" not in values[:2]:
                                point = (int(values[0]), int(values[1]))
                            else:
                                point = None
                            if point and last is not None and point != last:
                                if section == "NETS":
                                    self.wires.append((net, layer, last, point))
                                else:
                                    self.special.append((layer, last, point, width))
                            last = point
                        position += 1

    def microns(self, value):
        return value / self.units


def clean(name):
    return name.replace("\\", "")


def box(design, sizes, name):
    master, x, y, orientation, _ = design.components[name]
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + round(width * design.units), y + round(height * design.units)


def is_filler(master):
    return master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna"))


def area_report(design, sizes, args):
    """Cell area of the top by part of the die, and the centre column's density."""
    units = design.units
    centre = (round(args.centre_from * units), round(args.centre_to * units))
    low, high = round(args.band_low * units), round(args.band_high * units)
    parts = collections.Counter()
    total = 0.0
    cells = 0
    for name, (master, x, y, orientation, region) in design.components.items():
        if master not in sizes or sizes[master][1] > 10 or is_filler(master):
            continue
        width, height = sizes[master]
        area = width * height
        total += area
        cells += 1
        middle = x + width * units / 2
        if region:
            parts["register strips (regions in front of the SRAMs)"] += area
        elif centre[0] <= middle < centre[1]:
            parts["centre column"] += area
        elif y < round(args.tile_y * units):
            parts["south band outside the column"] += area
        elif y >= round(args.tile_top * units):
            parts["north band outside the column"] += area
        else:
            parts["tile row outside the column (strips and channels)"] += area
    rows = 0.0
    for x, y, count, step in design.rows:
        row_from, row_to = x, x + count * step
        overlap = min(row_to, centre[1]) - max(row_from, centre[0])
        if overlap > 0 and low <= y < high:
            rows += overlap / units * 3.78
    print(f"standard cells: {cells} cells, {total:,.0f} um2 (fill, decap and antenna cells left out)")
    for part, area in sorted(parts.items(), key=lambda item: -item[1]):
        print(f"  {part}: {area:,.0f} um2")
    column = parts["centre column"]
    print(f"centre column x {args.centre_from} to {args.centre_to} um: rows {rows:,.0f} um2, "
          f"cells {column:,.0f} um2, density {column / rows:.3f}")
    outside = total - parts["register strips (regions in front of the SRAMs)"]
    print(f"logic outside the register strips: {outside:,.0f} um2, "
          f"which needs {outside / args.density / (args.band_high - args.band_low):,.0f} um of column "
          f"at density {args.density} over {args.band_high - args.band_low:,.0f} um")
    by_x = collections.Counter()
    for name, (master, x, y, orientation, region) in design.components.items():
        if master not in sizes or sizes[master][1] > 10 or is_filler(master) or region:
            continue
        if centre[0] <= x < centre[1]:
            continue
        distance = (centre[0] - x) if x < centre[0] else (x - centre[1])
        by_x[min(int(distance / units // 100) * 100, 500)] += sizes[master][0] * sizes[master][1]
    print("logic outside the column and the strips, by distance from the column's edge:")
    for distance in sorted(by_x):
        label = f"{distance} to {distance + 100} um" if distance < 500 else "500 um and more"
        print(f"  {label}: {by_x[distance]:,.0f} um2")


def tracks_blocked(special, layer, x, y_from, y_to):
    """Tracks of a horizontal layer under the supply straps that cross the cut at x."""
    blocked = 0.0
    for strap_layer, start, end, width in special:
        if strap_layer != layer or start[1] != end[1]:
            continue
        if min(start[0], end[0]) <= x <= max(start[0], end[0]) and y_from <= start[1] <= y_to:
            blocked += width
    return blocked


def spine_report(design, sizes, args):
    """Nets and routed wires that cross each cut of the two bands, against the tracks there."""
    units = design.units
    srams = [box(design, sizes, name) for name, item in design.components.items() if item[0] in SRAMS]
    tiles = [box(design, sizes, name) for name, item in design.components.items() if item[0] == "pca_tile"]
    tile_low = min(tile[1] for tile in tiles)
    tile_high = max(tile[3] for tile in tiles)
    bands = {"south": (design.die[1], tile_low), "north": (tile_high, design.die[3])}
    pitch = {layer: round(args.pitch * units) for layer in HORIZONTAL}
    for cut in args.cuts:
        x = round(cut * units)
        for band, (low, high) in bands.items():
            crossing = collections.Counter()
            over_srams = collections.Counter()
            nets = set()
            for net, layer, start, end in design.wires:
                if start[1] != end[1] or not low <= start[1] < high:
                    continue
                if min(start[0], end[0]) < x < max(start[0], end[0]):
                    crossing[layer] += 1
                    nets.add(net)
                    if any(sram[0] <= x < sram[2] and sram[1] <= start[1] < sram[3] for sram in srams):
                        over_srams[layer] += 1
            covered = 0
            for sram in srams:
                if sram[0] <= x < sram[2]:
                    covered += max(0, min(sram[3], high) - max(sram[1], low))
            open_height = (high - low - covered) / units
            capacity = {}
            for layer in HORIZONTAL:
                over_sram = covered if layer == "Metal5" else 0
                usable = (high - low - covered + over_sram) - tracks_blocked(design.special, layer, x, low, high)
                capacity[layer] = int(usable / pitch[layer])
            adjusted = sum(capacity[layer] * (1 - args.adjustment[layer]) for layer in HORIZONTAL)
            used = sum(crossing[layer] for layer in HORIZONTAL)
            print(f"cut x {cut:.2f} um, {band} band y {low / units:.2f} to {high / units:.2f} um: "
                  f"open height {open_height:.2f} um, SRAMs {covered / units:.2f} um; "
                  f"{len(nets)} nets cross; wires " +
                  ", ".join(f"{layer} {crossing[layer]}/{capacity.get(layer, '-')}" for layer in sorted(crossing)) +
                  f"; horizontal {used} of {sum(capacity.values())} tracks, {used / sum(capacity.values()):.0%}; "
                  f"of {adjusted:.0f} after the router's adjustments, {used / adjusted:.0%}" +
                  (f"; Metal5 wires over the SRAMs {over_srams['Metal5']}" if covered else ""))


def hold_report(design, sizes, inputs, args):
    """Cells between each SRAM input pin and its driving register, and the hold cells among them."""
    driver = {}
    for net, members in design.nets.items():
        for inst, pin in members:
            if inst != "PIN" and pin in OUTPUT_PINS:
                driver[net] = (inst, pin)
    term_net = {}
    for net, members in design.nets.items():
        for inst, pin in members:
            term_net[(inst, pin)] = net
    on_path = {}
    driven = collections.Counter()
    held = collections.Counter()
    pins = 0
    pins_with = 0
    for name, (master, *_rest) in design.components.items():
        if master not in SRAMS:
            continue
        for pin, use in sorted(inputs[master]):
            if use == "CLOCK" or pin.endswith("CLK"):
                continue
            for bit in range(args.max_bits):
                key = (name, f"{pin}[{bit}]") if (name, f"{pin}[{bit}]") in term_net else None
                if key is None:
                    if bit == 0 and (name, pin) in term_net:
                        key = (name, pin)
                    else:
                        break
                pins += 1
                found = []
                net = term_net.get(key)
                seen = set()
                while net in driver and net not in seen:
                    seen.add(net)
                    inst, _ = driver[net]
                    cell = design.components.get(inst)
                    if cell is None or not re.match(r"sg13g2_(buf|dlygate)", cell[0]):
                        break
                    found.append(inst)
                    net = term_net.get((inst, "A"))
                source = design.components.get(driver.get(net, ("", ""))[0], ("port",))[0]
                kind = "register" if source.startswith("sg13g2_sdf") else "tie cell" if "tie" in source else "logic"
                group = re.sub(r"^[AB]_|\[\d+\]$", "", pin)
                driven[(group, kind)] += 1
                if any(inst.startswith("hold") for inst in found):
                    pins_with += 1
                    held[(group, kind)] += 1
                for inst in found:
                    on_path[inst] = design.components[inst][0]
                if key == (name, pin):
                    break
    holds = {inst: master for inst, master in on_path.items() if inst.startswith("hold")}
    every_hold = {name: item[0] for name, item in design.components.items() if name.startswith("hold")}
    area = sum(sizes[master][0] * sizes[master][1] for master in holds.values())
    print(f"SRAM signal inputs: {pins}, of which {pins_with} have a hold cell on their net")
    for group, kind in sorted(driven):
        print(f"  {group} from a {kind}: {driven[(group, kind)]} pins, {held[(group, kind)]} with hold cells")
    print(f"hold cells on SRAM input nets: {len(holds)}, {area:,.0f} um2")
    for master, count in sorted(collections.Counter(holds.values()).items()):
        print(f"  {master}: {count}")
    print(f"other buffers on SRAM input nets: {len(on_path) - len(holds)}")
    print(f"hold cells in the whole top: {len(every_hold)}, "
          f"{sum(sizes[master][0] * sizes[master][1] for master in every_hold.values()):,.0f} um2")
    in_region = [master for inst, master in holds.items() if design.components[inst][4]]
    print(f"hold cells on SRAM input nets inside the register strips: {len(in_region)}, "
          f"{sum(sizes[master][0] * sizes[master][1] for master in in_region):,.0f} um2")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", choices=["area", "spines", "hold"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--centre-from", type=float, default=2384.88)
    parser.add_argument("--centre-to", type=float, default=3224.88)
    parser.add_argument("--band-low", type=float, default=20.0)
    parser.add_argument("--band-high", type=float, default=1382.38)
    parser.add_argument("--tile-y", type=float, default=514.08)
    parser.add_argument("--tile-top", type=float, default=979.02)
    parser.add_argument("--density", type=float, default=0.6)
    parser.add_argument("--cuts", type=float, nargs="*", default=[1217.40, 1900.0, 2384.88, 3224.88, 3710.0, 4392.36])
    parser.add_argument("--pitch", type=float, default=0.42)
    parser.add_argument("--max-bits", type=int, default=64)
    args = parser.parse_args()
    args.adjustment = {"Metal3": 0.5, "Metal5": 0.15}
    lefs = [os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), PLATFORM_LEF), args.tile_lef]
    lefs += [os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), SRAM_LEF, f"{sram}.lef") for sram in SRAMS]
    sizes, inputs = read_lef(lefs)
    design = RoutedDef(args.def_path, keep_wires=args.report == "spines")
    if not design.components:
        sys.exit("floorplan_figures: no placed component found")
    if args.report == "area":
        area_report(design, sizes, args)
    elif args.report == "spines":
        spine_report(design, sizes, args)
    else:
        hold_report(design, sizes, inputs, args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
