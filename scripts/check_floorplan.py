#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets.

Checks the frozen outline (the die, the tile's size and the tile columns), the tile's
utilization, the keep-outs around macros and in the channels between tiles, the edge of
every pin, the orientation of every macro and the side that the SRAMs' pins face, the
scan chains and their last flip-flops, and the routing layers. Exit 1 names every miss.
With --expect-fail the check itself must find a miss (for the cases under
tests/floorplan), and with --expect-miss a miss that starts with the given word.
"""
import argparse
import collections
import fnmatch
import os
import re
import subprocess
import sys

SETTINGS = ["design", "macro_lefs", "die_width", "die_height", "tile_width", "tile_height", "column_x",
            "utilization", "utilization_tolerance", "north_pins", "south_pins", "centre_pins",
            "centre_span", "west_pins", "routing_layers", "scan_chains", "sync_first_stage",
            "sram_halo", "tile_channel", "pin_layer_vertical"]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CHAIN_BALANCE = 0.10


def read_settings(level, root):
    """The level's flow settings, read by Tcl itself."""
    script = (f"source {root}/flow/{level}/settings.tcl\n"
              f"foreach name {{{' '.join(SETTINGS)}}} {{\n"
              "  if {[info exists $name]} { puts \"$name\\t[set $name]\" }\n"
              "}\n")
    environment = dict(os.environ)
    environment.setdefault("PDK_ROOT", "/opt/pdk")
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.setdefault("TILE_VIEWS", f"{root}/build/flow/tile/final")
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            env=environment, check=True).stdout
    values = {}
    for line in output.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value.replace("{", "").replace("}", "").split()
    return values


def lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*CLASS\s+(\w+)", line)
                if match and name and name not in classes:
                    classes[name] = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes, classes


def pin_edges(paths):
    """The long edge, bottom or top, that holds the signal pins of each macro in R0."""
    edges = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            half = float(size.group(2)) / 2
            low = high = 0
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                for y0, y1 in re.findall(r"RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)", pin_body):
                    if (float(y0) + float(y1)) / 2 < half:
                        low += 1
                    else:
                        high += 1
            if low or high:
                edges[name] = "bottom" if low > high else "top"
    return edges


class Def:
    """The parts of a DEF file that the checks need, in microns."""

    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        self.units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        box = [float(value) / self.units for value in
               re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
        self.die = box
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)",
                                 text, re.M):
            site, x, y, count, by, step, _ = match.groups()
            self.rows.append((float(x) / self.units, float(y) / self.units, int(count) * float(step) / self.units))
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
            if not match:
                continue
            name, master = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement)
            location = None
            if place:
                location = (float(place.group(2)) / self.units, float(place.group(3)) / self.units, place.group(4))
            self.components[clean(name)] = (master, location)
        self.pins = {}
        for statement in self.section(text, "PINS"):
            name = clean(re.match(r"-\s+(\S+)", statement).group(1))
            layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            self.pins[name] = (layer.group(1) if layer else None,
                               (float(place.group(1)) / self.units, float(place.group(2)) / self.units) if place else None,
                               use.group(1) if use else "SIGNAL")
        self.nets = {}
        self.pin_net = {}
        self.term_net = {}
        for statement in self.section(text, "NETS"):
            name = clean(re.match(r"-\s+(\S+)", statement).group(1))
            members = [(clean(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
            self.nets[name] = members
            for inst, pin in members:
                if inst == "PIN":
                    self.pin_net[pin] = name
                else:
                    self.term_net[(inst, pin)] = name
        self.supply_layers = set()
        for statement in self.section(text, "SPECIALNETS"):
            self.supply_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            return []
        return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def clean(name):
    return name.replace("\\", "")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


class Checker:
    def __init__(self):
        self.misses = []
        self.passes = []

    def check(self, condition, passed, missed):
        if condition:
            if passed:
                self.passes.append(passed)
        else:
            self.misses.append(missed)


def box_of(placed, sizes):
    master, location = placed
    width, height = sizes[master]
    x, y, orientation = location
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def gap(one, other):
    dx = max(other[0] - one[2], one[0] - other[2], 0.0)
    dy = max(other[1] - one[3], one[1] - other[3], 0.0)
    return max(dx, dy) if min(dx, dy) == 0.0 else (dx * dx + dy * dy) ** 0.5


def std_cell_area(design, sizes, classes):
    return sum(sizes[master][0] * sizes[master][1] for master, _ in design.components.values()
               if classes.get(master) == "CORE")


def row_area(design, height):
    return sum(length * height for _, _, length in design.rows)


def check_pins(design, settings, checker, level):
    die = design.die
    sides = {"north": lambda x, y: abs(y - die[3]) < 1.0, "south": lambda x, y: abs(y - die[1]) < 1.0,
             "west": lambda x, y: abs(x - die[0]) < 1.0}
    wanted = []
    for side in ("north", "south", "west"):
        for pattern in settings.get(f"{side}_pins", []):
            wanted.append((pattern, side))
    for pattern in settings.get("centre_pins", []):
        wanted.insert(0, (pattern, "centre"))
    centre_span = float(settings.get("centre_span", ["0"])[0])
    wrong = []
    for name, (layer, location, use) in design.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        side = next((side for pattern, side in wanted if fnmatch.fnmatchcase(name, pattern)), None)
        if side is None or location is None:
            wrong.append(f"{name} (no side given or not placed)")
            continue
        x, y = location
        if side == "centre":
            ok = sides["north"](x, y) and abs(x - (die[0] + die[2]) / 2) <= centre_span / 2 + 1.0
        else:
            ok = sides[side](x, y)
        if not ok:
            wrong.append(f"{name} at ({x:.1f}, {y:.1f}), wanted {side}")
    checker.check(not wrong, f"pins: all {len(design.pins)} on their edges",
                  f"pins: {len(wrong)} off their edge, such as {', '.join(wrong[:5])}")


def check_layers(design, settings, checker, level):
    top = settings["routing_layers"][0].split("-")[1]
    allowed = LAYERS[:LAYERS.index(top) + 1]
    signal_layers = {layer for layer, _, use in design.pins.values() if use not in ("POWER", "GROUND") and layer}
    above = sorted((signal_layers | design.supply_layers) - set(allowed))
    checker.check(not above, f"layers: pins and grid within {allowed[0]} to {top}",
                  f"layers: shapes above {top}: {', '.join(above)}")
    if level == "tile":
        supply = {layer for layer, _, use in design.pins.values() if use in ("POWER", "GROUND") and layer}
        supply_ok = supply <= {"Metal5"} and supply
        checker.check(bool(supply_ok), "layers: supply pins on Metal5",
                      f"layers: supply pins on {', '.join(sorted(supply)) or 'no layer'}, wanted Metal5")


def reached(design, net, scan_flops, buffers, stop):
    """The scan inputs and chain ends that a net reaches through the buffers and
    inverters that repair may put on a chain."""
    found = []
    queue = [net]
    seen = set()
    while queue:
        current = queue.pop()
        if current in seen or current is None:
            continue
        seen.add(current)
        for inst, pin in design.nets.get(current, []):
            if stop(inst, pin) or (pin == "SCD" and inst in scan_flops):
                found.append((inst, pin))
            elif inst in buffers and pin == "A":
                output = "X" if (inst, "X") in design.term_net else "Y"
                queue.append(design.term_net.get((inst, output)))
    return found


def chain_from(design, net, scan_flops, buffers, stop):
    """Follow one chain from a net through SCD pins; returns the flip-flops and the end."""
    chain = []
    seen = set()
    while net and net not in seen:
        seen.add(net)
        found = reached(design, net, scan_flops, buffers, stop)
        ends = [item for item in found if stop(*item)]
        if ends:
            return chain, ends[0]
        if len(found) != 1:
            return chain, None
        chain.append(found[0][0])
        net = design.term_net.get((found[0][0], "Q"))
    return chain, None


def has_reset(design, flop):
    """A flip-flop whose reset pin a net drives that no tie cell holds."""
    net = design.term_net.get((flop, "RESET_B"))
    if net is None:
        return False
    return not any(design.components.get(inst, ("",))[0].startswith("sg13g2_tie")
                   for inst, _ in design.nets.get(net, []))


def check_scan(design, settings, checker, level, tile_chains):
    scan_flops = {name for name, (master, _) in design.components.items() if master.startswith("sg13g2_sdfrbp")}
    buffers = {name for name, (master, _) in design.components.items() if re.match(r"sg13g2_(buf|inv)_", master)}
    if not scan_flops:
        checker.check(False, "", "scan: no scan flip-flop in the design")
        return
    stitched = sum(1 for flop in scan_flops if (flop, "SCD") in design.term_net)
    if stitched == 0:
        checker.passes.append("scan: chains not stitched yet, not judged")
        return
    sync_pattern = settings.get("sync_first_stage", ["*stage1*"])[0]
    tiles = sorted((name for name, (master, _) in design.components.items() if master == "pca_tile"),
                   key=lambda name: int(re.findall(r"\d+", name)[-1]))
    lengths = {}
    on_chain = set()
    count = int(settings.get("scan_chains", ["9"])[0]) if level == "tile" else 9
    for index in range(count):
        start = design.pin_net.get(f"scan_in[{index}]")
        if level == "top" and index < 8:
            tile = tiles[index // 2] if len(tiles) == 4 else None
            target = (tile, f"scan_in[{index % 2}]")
            stop = lambda inst, pin, target=target: (inst, pin) == target
        else:
            stop = lambda inst, pin, index=index: inst == "PIN" and pin == f"scan_out[{index}]"
        chain, end = chain_from(design, start, scan_flops, buffers, stop)
        if end is None:
            checker.check(False, "", f"scan: chain {index} does not reach its end from scan_in[{index}]")
            continue
        if chain and matches(chain[-1], [sync_pattern]):
            checker.check(False, "", f"scan: chain {index} ends on a synchronizer's first stage, {chain[-1]}")
        ends_at_port = not (level == "top" and index < 8)
        if chain and ends_at_port and not has_reset(design, chain[-1]):
            checker.check(False, "", f"scan: chain {index} ends on {chain[-1]}, which has no reset")
        length = len(chain)
        if level == "top" and index < 8:
            tile_out = design.term_net.get((tiles[index // 2], f"scan_out[{index % 2}]"))
            port = lambda inst, pin, index=index: inst == "PIN" and pin == f"scan_out[{index}]"
            reaches = ("PIN", f"scan_out[{index}]") in reached(design, tile_out, set(), buffers, port)
            checker.check(bool(reaches), "", f"scan: chain {index} does not leave {tiles[index // 2]} on scan_out[{index}]")
            length += tile_chains.get(index % 2, 0)
        lengths[index] = length
        on_chain.update(chain)
    off = len(scan_flops - on_chain)
    checker.check(off == 0, f"scan: every one of {len(scan_flops)} scan flip-flops is on a chain",
                  f"scan: {off} scan flip-flops are on no chain")
    balanced = [lengths[index] for index in lengths if level == "tile" or index < 8]
    if balanced:
        spread = (max(balanced) - min(balanced)) / max(balanced)
        checker.check(spread <= CHAIN_BALANCE, f"scan: chains {sorted(lengths.items())}, within {spread:.1%}",
                      f"scan: chains {sorted(lengths.items())} differ by {spread:.1%}, over {CHAIN_BALANCE:.0%}")
    return lengths


def check_macros(design, sizes, classes, edges, settings, checker):
    macros = {name: placed for name, placed in design.components.items() if classes.get(placed[0]) == "BLOCK"}
    turned = [f"{name} ({placed[1][2] if placed[1] else 'unplaced'})" for name, placed in macros.items()
              if not placed[1] or placed[1][2] not in ("N", "FS")]
    checker.check(not turned, f"macros: all {len(macros)} in R0 or MX",
                  f"macros: {', '.join(turned)} not in R0 or MX")

    # Every SRAM faces the tile row, its spine, with the edge that holds its pins
    tiles = [box_of(placed, sizes) for placed in macros.values() if placed[0] == "pca_tile" and placed[1]]
    srams = {name: placed for name, placed in macros.items() if placed[0].startswith("RM_IHPSG13") and placed[1]}
    away = []
    if tiles:
        row_low, row_high = min(box[1] for box in tiles), max(box[3] for box in tiles)
        for name, placed in srams.items():
            box = box_of(placed, sizes)
            native = edges.get(placed[0])
            facing = native if placed[1][2] == "N" else {"bottom": "top", "top": "bottom"}.get(native)
            wanted = "top" if box[3] <= row_low else "bottom" if box[1] >= row_high else None
            if facing != wanted:
                away.append(f"{name} (pins on its {facing} edge)")
    checker.check(bool(tiles) and not away, f"macros: all {len(srams)} SRAMs face the spine with their pins",
                  f"macros: {len(away)} SRAMs do not face the spine, such as {', '.join(away[:3]) or 'no tile row found'}")
    die = design.die
    outside = [name for name, placed in macros.items() if placed[1] and (
        lambda box: box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3])(box_of(placed, sizes))]
    checker.check(not outside, "macros: all inside the die", f"macros: {', '.join(outside)} outside the die")

    halo = float(settings.get("sram_halo", ["0"])[0])
    sram_boxes = [box_of(placed, sizes) for placed in macros.values() if placed[0].startswith("RM_IHPSG13")]
    tile_boxes = sorted(box_of(placed, sizes) for placed in macros.values() if placed[0] == "pca_tile")
    channels = []
    for west, east in zip(tile_boxes, tile_boxes[1:]):
        if 0 < east[0] - west[2] <= float(settings.get("tile_channel", ["30"])[0]) + 0.01:
            channels.append((west[2], max(west[1], east[1]), east[0], min(west[3], east[3])))
    crowded = []
    in_channel = []
    for name, placed in design.components.items():
        if classes.get(placed[0]) != "CORE" or not placed[1]:
            continue
        box = box_of(placed, sizes)
        if any(gap(box, sram) < halo - 0.01 for sram in sram_boxes):
            crowded.append(name)
        if any(box[0] < channel[2] and box[2] > channel[0] and box[1] < channel[3] and box[3] > channel[1]
               for channel in channels):
            in_channel.append(name)
    checker.check(not crowded, f"keep-outs: no cell within {halo:g} um of an SRAM",
                  f"keep-outs: {len(crowded)} cells within {halo:g} um of an SRAM, such as {', '.join(crowded[:3])}")
    if len(tile_boxes) == 4:
        checker.check(len(channels) == 2 and not in_channel, "keep-outs: the channels between tiles hold no cell",
                      f"keep-outs: {len(channels)} channels found between tiles, {len(in_channel)} cells in them")


def microns(value):
    return round(float(value) * 1000)


def check_outline(design, settings, tile_settings, sizes, checker, level):
    """The die, the tile's LEF size and the tile columns against the frozen constants."""
    wanted = (0, 0, microns(settings["die_width"][0]), microns(settings["die_height"][0]))
    found = tuple(microns(value) for value in design.die)
    checker.check(found == wanted, f"outline: die {wanted[2] / 1000:.2f} x {wanted[3] / 1000:.2f} um as frozen",
                  f"outline: die from ({found[0] / 1000:.2f}, {found[1] / 1000:.2f}) to "
                  f"({found[2] / 1000:.2f}, {found[3] / 1000:.2f}) um, frozen at {wanted[2] / 1000:.2f} x "
                  f"{wanted[3] / 1000:.2f} um")
    if level != "top":
        return
    tile = (microns(tile_settings["die_width"][0]), microns(tile_settings["die_height"][0]))
    frozen = (microns(settings["tile_width"][0]), microns(settings["tile_height"][0]))
    checker.check(frozen == tile, "outline: the top's tile size is the tile's frozen die",
                  f"outline: the top's tile size {frozen[0] / 1000:.2f} x {frozen[1] / 1000:.2f} um differs "
                  f"from the tile's frozen die {tile[0] / 1000:.2f} x {tile[1] / 1000:.2f} um")
    lef = tuple(microns(value) for value in sizes.get("pca_tile", (0, 0)))
    checker.check(lef == frozen, f"outline: the tile's LEF is {lef[0] / 1000:.2f} x {lef[1] / 1000:.2f} um as frozen",
                  f"outline: the tile's LEF is {lef[0] / 1000:.2f} x {lef[1] / 1000:.2f} um, frozen at "
                  f"{frozen[0] / 1000:.2f} x {frozen[1] / 1000:.2f} um")
    columns = sorted(microns(value) for value in settings["column_x"])
    placed = sorted(microns(location[0]) for master, location in design.components.values()
                    if master == "pca_tile" and location)
    checker.check(placed == columns, "outline: the four tiles stand at the frozen column edges",
                  f"outline: tiles at x {', '.join(f'{x / 1000:.2f}' for x in placed) or 'nowhere'} um, frozen at "
                  f"{', '.join(f'{x / 1000:.2f}' for x in columns)} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the placed level")
    parser.add_argument("--floorplan-def", help="the level before placement, for the tile's utilization")
    parser.add_argument("--tile-def", help="the placed tile, whose chains the top's chains go through")
    parser.add_argument("--tile-lef", help="the tile's LEF in place of the one that the settings name")
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("--expect-miss", metavar="WORD", help="as --expect-fail, and a miss must start with WORD")
    args = parser.parse_args()
    if args.expect_miss:
        args.expect_fail = True
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")

    checker = Checker()
    try:
        settings = read_settings(args.level, root)
        tile_settings = read_settings("tile", root)
        if args.tile_lef:
            settings["macro_lefs"] = [path for path in settings.get("macro_lefs", [])
                                      if os.path.basename(path) != "pca_tile.lef"] + [args.tile_lef]
        lefs = [os.path.join(platform, "sg13g2_stdcell.lef")] + settings.get("macro_lefs", [])
        sizes, classes = lef_sizes(lefs)
        edges = pin_edges(settings.get("macro_lefs", []))
        design = Def(args.def_path)
        row_height = sizes["sg13g2_inv_1"][1]
        check_outline(design, settings, tile_settings, sizes, checker, args.level)
        if args.level == "tile":
            target = float(settings["utilization"][0])
            tolerance = float(settings["utilization_tolerance"][0])
            start = Def(args.floorplan_def) if args.floorplan_def else design
            used = std_cell_area(start, sizes, classes) / row_area(start, row_height)
            checker.check(abs(used - target) <= tolerance,
                          f"utilization: {used:.1%} at the floorplan, target {target:.0%}",
                          f"utilization: {used:.1%} at the floorplan, target {target:.0%}")
            placed = std_cell_area(design, sizes, classes) / row_area(design, row_height)
            checker.passes.append(f"utilization: {placed:.1%} after placement")
        check_pins(design, settings, checker, args.level)
        check_layers(design, settings, checker, args.level)
        tile_chains = {}
        if args.tile_def:
            tile = Def(args.tile_def)
            tile_checker = Checker()
            tile_chains = check_scan(tile, tile_settings, tile_checker, "tile", {}) or {}
        check_scan(design, settings, checker, args.level, tile_chains)
        if args.level == "top":
            check_macros(design, sizes, classes, edges, settings, checker)
    except (OSError, KeyError, IndexError, ValueError, AttributeError, subprocess.CalledProcessError) as error:
        checker.misses.append(f"the check could not run: {type(error).__name__}: {error}")

    for line in checker.passes:
        print(f"pass  {line}")
    for line in checker.misses:
        print(f"MISS  {line}")
    failed = bool(checker.misses)
    name = f"{args.level} {args.def_path}"
    if args.expect_miss:
        failed = any(line.startswith(args.expect_miss) for line in checker.misses)
        print(f"check_floorplan: {name} refused on its {args.expect_miss}, as it must be" if failed
              else f"check_floorplan: {name} not refused on its {args.expect_miss}, but it must be")
        return 0 if failed else 1
    if args.expect_fail:
        print(f"check_floorplan: {name} refused, as it must be" if failed
              else f"check_floorplan: {name} passed, but it must be refused")
        return 0 if failed else 1
    print(f"check_floorplan: {name} {'FAILED' if failed else 'passed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
