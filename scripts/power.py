#!/usr/bin/env python3
"""Engine power on the workload run at the typical corner, by unit, class and phase."""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

WINDOWS = ("accumulation", "decomposition", "output", "idle", "reset")
CLASSES = ("clock tree above the gates", "clock tree below the gates", "register clock pins",
           "register data", "combinational logic", "net switching", "SRAM access", "leakage")
VOLTAGE = 1.2

# Units of the top by instance name, first match wins
TOP_UNITS = (
    ("u_matrix.u_jacobi.u_angle", "angle pipeline"),
    ("u_matrix.u_jacobi.u_crossbar", "matrix banks and crossbar"),
    ("u_matrix.u_banks", "matrix banks and crossbar"),
    ("u_matrix.u_drain", "matrix banks and crossbar"),
    ("u_matrix.u_normalizer", "normalizer"),
    ("u_matrix.u_output", "output"),
    ("u_matrix.u_jacobi", "sequencer"),
    ("u_matrix", "sequencer"),
    ("u_ingest", "ingest"),
    ("u_pixbuf", "pixel buffer"),
    ("u_accum", "operand distribution"),
    ("u_ring", "ring"),
    ("u_config", "ring"),
    ("u_frame", "frame control and resets"),
    ("u_core_reset", "frame control and resets"),
    ("spare_", "spare cells"),
)
TILE_UNITS = (
    ("g_multiplier", "multipliers"),
    ("u_accumulator", "accumulators"),
    ("u_cs_table", "cosine and sine table"),
    ("cs_", "cosine and sine table"),
    ("u_round_", "rotator"),
    ("x_q", "rotator"),
    ("y_q", "rotator"),
    ("pair_q", "rotator"),
    ("direction_q", "rotator"),
    ("spare_", "spare cells"),
)
CLOCK_UNIT = "clock tree above the gates"
OTHER_UNIT = "boundary registers and other logic"


class PowerError(Exception):
    pass


def fail(reason):
    raise PowerError(reason)


# Inputs

def read_windows(activity):
    """Time of every window in ps and the simulation's verdict, from each window's run."""
    times = None
    for window in WINDOWS:
        path = os.path.join(activity, f"{window}.windows")
        log = os.path.join(activity, f"{window}.log")
        for needed in (path, log, os.path.join(activity, f"{window}.saif")):
            if not os.path.isfile(needed):
                fail(f"missing activity file {needed}")
        with open(log) as handle:
            text = handle.read()
        if "BENCH PASS" not in text or "FIGURE frame_cycles" not in text:
            fail(f"the workload simulation of window {window} did not finish its workload ({log})")
        run = {}
        finished = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 3 and words[0] == "TIME" and words[1] in WINDOWS:
                    run[words[1]] = int(words[2])
                elif len(words) == 2 and words[0] == "FINISHED":
                    finished = words[1] == "1"
                else:
                    fail(f"unparsed line in {path}: {line.strip()}")
        if not finished or set(run) != set(WINDOWS):
            fail(f"the workload simulation of window {window} ended early ({path})")
        if times is not None and run != times:
            fail(f"the window times of run {window} differ from the other runs")
        times = run
    return times


def read_counts(path):
    """SRAM edges by instance, port, window and state (men, wen, ren as bits 2 to 0)."""
    if not os.path.isfile(path):
        fail(f"missing activity file {path}")
    edges = {}
    cycles = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "SRAM" and len(words) == 12:
                instance = sram_instance(words[1])
                counts = [int(word) for word in words[4:]]
                edges.setdefault((instance, words[2]), {})[words[3]] = counts
            elif words and words[0] == "SRAM_UNKNOWN" and len(words) == 4:
                if int(words[3]) > 0:
                    fail(f"{words[3]} edges of {sram_instance(words[1])} port {words[2]} with unknown enables")
            elif words and words[0] == "WINDOW" and len(words) == 4:
                cycles[words[1]] = int(words[3])
            elif words and words[0] == "FRAMES" and len(words) == 2:
                cycles["frames"] = int(words[1])
            else:
                fail(f"unparsed line in {path}: {line.strip()}")
    return edges, cycles


def sram_instance(path):
    """Netlist name of an SRAM macro from the path of the counter bound into it."""
    match = re.match(r"^.*?\.dut\.\\?(.*?) ?\.u_power_sram(\.|$)", path)
    if not match:
        fail(f"unparsed SRAM counter path {path}")
    return match.group(1)


def read_instance_power(path):
    if not os.path.isfile(path):
        fail(f"missing power report {path}")
    power = {}
    with open(path) as handle:
        header = handle.readline().split("\t")
        if header[0] != "instance":
            fail(f"unparsed header in {path}")
        for line in handle:
            words = line.rstrip("\n").split("\t")
            try:
                power[words[0]] = (words[1], float(words[2]), float(words[3]), float(words[4]))
            except (IndexError, ValueError):
                fail(f"unparsed line in {path}: {line.strip()}")
    return power


def sram_state_energies(path):
    """Energy in pJ of a rising clock edge in each of the eight enable states, per port."""
    with open(path) as handle:
        text = handle.read()
    energies = {}
    for port in ("A", "B"):
        start = text.find(f"pin({port}_CLK)")
        if start < 0:
            continue
        end = text.find("pin(", start + 5)
        block = text[start:end]
        table = [0.0] * 8
        groups = re.findall(r'internal_power\(\)\s*\{\s*when\s*:\s*"([^"]*)"\s*;\s*rise_power\("scalar"\)\{\s*'
                            r'values \(([-0-9.eE]+)\);\s*\}\s*fall_power\("scalar"\)\{\s*values \(([-0-9.eE]+)\);',
                            block)
        if not groups:
            fail(f"no clock energies by state for port {port} in {path}")
        for condition, rise, fall in groups:
            expression = condition.replace("!", " not ").replace("&", " and ").replace("|", " or ")
            for state in range(8):
                names = {f"{port}_MEN": bool(state & 4), f"{port}_WEN": bool(state & 2),
                         f"{port}_REN": bool(state & 1)}
                if eval(expression, {}, names):  # noqa: S307 -- Liberty when, three names
                    table[state] += float(rise) + float(fall)
        energies[port] = table
    return energies


def read_saif(path):
    """Toggle counts and high times of every net, by scope path below the simulation top."""
    nets = {}
    scopes = []
    stack = []
    blocks = []
    duration = None
    number = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)")
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(text[len("(INSTANCE "):].strip())
                blocks.append("instance")
                scopes.append("/".join(stack))
            elif text == "(NET":
                blocks.append("net")
            elif text == ")":
                if blocks and blocks.pop() == "instance":
                    stack.pop()
            elif blocks and blocks[-1] == "net":
                match = number.search(text)
                if not text.startswith("(") or not match:
                    fail(f"unparsed line in {path}: {text}")
                name = text[1:].partition(" (T0")[0]
                nets[("/".join(stack), name.replace("\\[", "[").replace("\\]", "]"))] = (
                    int(match.group(3)), int(match.group(2)))
            elif text.startswith("(DURATION "):
                duration = int(text.split()[1].rstrip(")"))
    if duration is None:
        fail(f"no duration in {path}")
    return nets, scopes, duration


# Netlist

class Design:
    def __init__(self, top_path, tile_path, lefs):
        modules = netlist.read_modules([tile_path, top_path])
        if "pca_top" not in modules or "pca_tile" not in modules:
            fail("the netlists do not hold pca_top and pca_tile")
        directions = netlist.lef_directions(lefs)
        self.top = modules["pca_top"]
        self.tile = modules["pca_tile"]
        submodules = {"pca_tile": self.tile}
        self.top_nets = netlist.Nets(self.top, directions, submodules)
        self.tile_nets = netlist.Nets(self.tile, directions, {})
        self.tiles = [instance.name for instance in self.top.instances if instance.cell == "pca_tile"]
        self.units = {}
        self.clock_class = {}
        self.registers = {}
        self.instances = {}
        self.label(self.top, self.top_nets, TOP_UNITS, "")
        for tile in self.tiles:
            self.label(self.tile, self.tile_nets, TILE_UNITS, tile + "/")

    def label(self, module, nets, rules, prefix):
        """Unit of every cell, by name or else by the cells that it shares nets with."""
        units = {}
        for instance in module.instances:
            if instance.cell == "pca_tile":
                continue
            name = instance.name.lstrip("\\")
            for start, unit in rules:
                if name.startswith(start):
                    units[instance.name] = unit
                    break
            if instance.name not in units and "." not in name and "[" in name:
                units[instance.name] = OTHER_UNIT

        # Clock tree: buffers, inverters and gates reached from the clock ports
        clock_cells = {}
        roots = [bit for bit in ("clk", "ring_clk") if bit in module.directions]
        frontier = [(nets.find(root), False) for root in roots]
        seen = set()
        while frontier:
            net, gated = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in nets.loads.get(net, []):
                cell = instance.cell
                is_gate = "slgcp" in cell
                passes = is_gate and pin == "CLK" or re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)_", cell)
                if not passes:
                    continue
                clock_cells[instance.name] = gated or is_gate
                output = "GCLK" if is_gate else ("X" if "buf" in cell else "Y")
                for bit in instance.pins.get(output, []):
                    frontier.append((nets.find(bit), gated or is_gate))
        for instance in module.instances:
            if re.match(r"sg13g2_(sdf|df)", instance.cell):
                self.registers[prefix + instance.name.lstrip("\\")] = (instance.pins["CLK"][0], nets)
                self.instances[prefix + instance.name.lstrip("\\")] = instance
        for name, below in clock_cells.items():
            self.clock_class[prefix + name.lstrip("\\")] = below
            if not below:
                units[name] = CLOCK_UNIT

        # Unnamed cells take the unit that most of their neighbours have
        neighbours = collections.defaultdict(set)
        for instance in module.instances:
            for bits in instance.pins.values():
                for bit in bits:
                    neighbours[nets.find(bit)].add(instance.name)
        by_cell = collections.defaultdict(set)
        for net, cells in neighbours.items():
            if len(cells) > 64:
                continue
            for cell in cells:
                by_cell[cell].update(cells)
        for _ in range(20):
            changed = False
            for instance in module.instances:
                if instance.name in units or instance.cell == "pca_tile":
                    continue
                votes = collections.Counter(units[other] for other in by_cell[instance.name]
                                            if other in units and units[other] != CLOCK_UNIT)
                if votes:
                    units[instance.name] = votes.most_common(1)[0][0]
                    changed = True
            if not changed:
                break
        for instance in module.instances:
            if instance.cell != "pca_tile":
                self.units[prefix + instance.name.lstrip("\\")] = units.get(instance.name, OTHER_UNIT)

    def unit(self, name):
        scope, _, cell = name.rpartition("/")
        unit = self.units.get(name)
        if unit is None:
            fail(f"power report instance {name} matches no netlist instance")
        return (scope or "top", unit)


def check_scopes(design, scopes, path):
    """Every activity scope below the engine must be one of its instances, and every tile
    instance must have its own scope."""
    top_cells = {instance.name.lstrip("\\") for instance in design.top.instances}
    tile_cells = {instance.name.lstrip("\\") for instance in design.tile.instances}
    found_tiles = set()
    for scope in scopes:
        parts = scope.split("/")
        if len(parts) < 4 or parts[:3] != ["TOP", "pca_tb", "dut"]:
            continue
        inner = parts[3:]
        if inner[0] in design.tiles:
            found_tiles.add(inner[0])
            if len(inner) > 1 and inner[1] not in tile_cells:
                fail(f"activity instance {'/'.join(inner)} in {path} matches no netlist instance")
        elif inner[0] == "u_power_phase":
            continue
        elif inner[0] not in top_cells:
            fail(f"activity instance {'/'.join(inner)} in {path} matches no netlist instance")
    for tile in design.tiles:
        if tile not in found_tiles:
            fail(f"netlist instance {tile} has no activity in {path}")


# Power

def window_power(design, full, clock_energies, energies, edges, window, seconds, sram_cells, clock_cycles):
    """Power in W of every (scope, unit, class) of one window."""
    table = collections.defaultdict(float)
    duty = {}
    for name, (cell, internal, switching, leakage) in full.items():
        scope, unit = design.unit(name)
        key = (scope, unit)
        table[key + ("leakage",)] += leakage
        if name in design.clock_class:
            kind = "clock tree below the gates" if design.clock_class[name] else "clock tree above the gates"
            table[key + (kind,)] += internal + switching
        elif name in design.registers:
            if name not in clock_cycles:
                fail(f"register {name} has no clock activity")
            clock_pins = min(internal, clock_cycles[name] * clock_energies[cell] / seconds)
            table[key + ("register clock pins",)] += clock_pins
            table[key + ("register data",)] += internal - clock_pins
            table[key + ("net switching",)] += switching
        elif cell in sram_cells:
            counted = 0.0
            for port in energies[cell]:
                counts = edges.get((name, port))
                if counts is None or window not in counts:
                    fail(f"unmatched SRAM {name} port {port}: no edge counts")
                counted += sum(count * energy for count, energy in zip(counts[window], energies[cell][port]))
            table[key + ("SRAM access",)] += counted * 1e-12 / seconds
            table[key + ("net switching",)] += switching
            duty[name] = (internal, counted * 1e-12 / seconds)
        else:
            table[key + ("combinational logic",)] += internal
            table[key + ("net switching",)] += switching
    for (name, port) in edges:
        if name not in full:
            fail(f"unmatched SRAM {name}: counted in simulation but not in the netlist's power report")
    return table, duty


def held_register_cost(design, full, activity, clock_cycles, seconds):
    """Internal energy in J that the power engine charges a register for one clock cycle
    while its D and Q hold, by cell: the median over the registers that held all window."""
    costs = collections.defaultdict(list)
    for name, (bit, nets) in design.registers.items():
        cycles = clock_cycles.get(name, 0)
        if cycles < 1 or name not in full:
            continue
        instance = design.instances[name]
        scope = "TOP/pca_tb/dut" + ("/" + name.split("/")[0] if "/" in name else "")
        quiet = True
        for pin in ("D", "Q"):
            if pin in instance.pins:
                found = net_activity(activity, scope, instance.pins[pin][0], nets)
                if found is None or found[0] > 0:
                    quiet = False
        if quiet:
            costs[instance.cell].append(full[name][1] * seconds / cycles)
    held = {}
    for name in design.registers:
        cell = design.instances[name].cell
        if cell not in held:
            values = sorted(costs.get(cell, []))
            if not values:
                fail(f"no register of cell {cell} held its data in a window, so its clock pin cost is unknown")
            held[cell] = values[len(values) // 2]
    return held


def register_clock_cycles(design, activity):
    """Clock cycles seen at every register's clock pin in one window."""
    cycles = {}
    for name, (bit, nets) in design.registers.items():
        scope = "TOP/pca_tb/dut" + ("/" + name.split("/")[0] if "/" in name else "")
        found = activity.get((scope, bit.lstrip("\\")))
        if found is None:
            found = activity.get((scope, nets.find(bit).lstrip("\\")))
        if found is None:
            fail(f"register {name} has no activity on its clock pin")
        cycles[name] = found[0] / 2
    return cycles


def net_activity(activity, scope, bit, nets):
    found = activity.get((scope, bit.lstrip("\\")))
    if found is None:
        found = activity.get((scope, nets.find(bit).lstrip("\\")))
    return found


def register_groups(design, saifs, times):
    """Clock edges against Q toggles of every register group, summed over the run."""
    groups = collections.defaultdict(lambda: [0, 0, 0])
    for (scope_prefix, module, nets) in ((
            "", design.top, design.top_nets),) + tuple((tile + "/", design.tile, design.tile_nets)
                                                      for tile in design.tiles):
        scope = "TOP/pca_tb/dut" + ("/" + scope_prefix.rstrip("/") if scope_prefix else "")
        for instance in module.instances:
            name = scope_prefix + instance.name.lstrip("\\")
            if name not in design.registers:
                continue
            level = "top" if not scope_prefix else "tiles"
            keys = ((level, register_group(instance.name.lstrip("\\"))), ("unit", level + ": " + design.units[name]))
            for key in keys:
                groups[key][0] += 1
            for activity, _ in saifs.values():
                clock = net_activity(activity, scope, instance.pins["CLK"][0], nets)
                data = net_activity(activity, scope, instance.pins["Q"][0], nets) if "Q" in instance.pins else None
                for key in keys:
                    if clock is not None:
                        groups[key][1] += clock[0] // 2
                    if data is not None:
                        groups[key][2] += data[0]
    return groups


def register_group(name):
    """Group of a register: its module path, with generate indices kept."""
    path = name.split("$")[0]
    parts = path.split(".")
    if len(parts) == 1:
        return re.sub(r"\[\d+\]$", "", parts[0]).rstrip("_0123456789") or parts[0]
    return ".".join(parts[:-1])


# Report

def milliwatts(value):
    return f"{value * 1e3:.2f}"


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        for cell in row[1:]:
            lines.append("     - " + str(cell))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--activity", required=True, help="folder of the window runs")
    parser.add_argument("--pins", required=True, help="folder of the pin activity files")
    parser.add_argument("--power", required=True, help="folder of the per-instance power reports")
    parser.add_argument("--sram-lib", action="append", default=[], help="CELL=LIBERTY at the typical corner")
    parser.add_argument("--signoff-report", help="sign-off report.json of the top")
    parser.add_argument("--source", default="", help="what was measured, for the table's caption")
    parser.add_argument("--max-mw", type=float)
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    try:
        times = read_windows(args.activity)
        edges, cycles = read_counts(os.path.join(args.activity, "accumulation.counts"))
        design = Design(args.top_netlist, args.tile_netlist, args.lef)
        energies = {}
        for item in args.sram_lib:
            cell, _, path = item.partition("=")
            energies[cell] = sram_state_energies(path)
        saifs = {}
        for window in WINDOWS:
            nets, scopes, duration = read_saif(os.path.join(args.activity, f"{window}.saif"))
            check_scopes(design, scopes, f"{window}.saif")
            if duration != times[window]:
                fail(f"{window}.saif lasts {duration} ps, the window {times[window]} ps")
            saifs[window] = (nets, duration)
        check_annotation(args.power, args.pins)
        tables = {}
        clock_energy = {}
        duty = {}
        for window in WINDOWS:
            full = read_instance_power(os.path.join(args.power, f"{window}.tsv"))
            missing = set(design.units) - set(full)
            if missing:
                fail(f"netlist instance {sorted(missing)[0]} is not in the power report of window {window}")
            seconds = times[window] * 1e-12
            if seconds <= 0:
                fail(f"window {window} has no time in the workload run")
            clock_cycles = register_clock_cycles(design, saifs[window][0])
            held = held_register_cost(design, full, saifs[window][0], clock_cycles, seconds)
            clock_energy[window] = held
            tables[window], duty[window] = window_power(design, full, held, energies, edges, window,
                                                        seconds, set(energies), clock_cycles)
        groups = register_groups(design, saifs, times)
    except (PowerError, netlist.NetlistError, OSError) as error:
        print(f"POWER FAIL {error}")
        return 1

    total_time = sum(times.values())
    share = {window: times[window] / total_time for window in WINDOWS}
    run = collections.defaultdict(float)
    for window in WINDOWS:
        for key, value in tables[window].items():
            run[key] += value * share[window]
    total = sum(run.values())

    # TSV: every scope, unit and class, per window and over the run
    with open(args.tsv, "w") as handle:
        handle.write("scope\tunit\tclass\t" + "\t".join(f"{window}_mw" for window in WINDOWS) + "\trun_mw\n")
        for key in sorted(run):
            values = [tables[window].get(key, 0.0) for window in WINDOWS]
            handle.write("\t".join(key) + "\t" + "\t".join(milliwatts(value) for value in values)
                         + f"\t{milliwatts(run[key])}\n")

    report = build_report(args, design, tables, run, total, times, share, duty, groups, cycles, clock_energy)
    with open(args.rst, "w") as handle:
        handle.write(report)
    print(report)

    print(f"POWER total {total * 1e3:.2f} mW on the workload run (typical corner, routed parasitics)")
    if args.max_mw is not None and total * 1e3 > args.max_mw:
        print(f"POWER FAIL {total * 1e3:.2f} mW is above the limit of {args.max_mw:.2f} mW")
        return 1
    print("POWER PASS")
    return 0


def check_annotation(folder, pins):
    """The power session must have taken the activity of every cell pin that was written."""
    for window in WINDOWS:
        written = None
        with open(os.path.join(pins, f"{window}.pins")) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] == "PINS" and words[1].isdigit():
                    written = int(words[1])
                else:
                    fail(f"unparsed line in {window}.pins: {line.strip()}")
        path = os.path.join(folder, f"{window}.annotation")
        if not os.path.isfile(path):
            fail(f"missing annotation report {path}")
        annotated = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] == "saif" and words[1].isdigit():
                    annotated = int(words[1])
                elif len(words) == 2 and words[0] == "unannotated" and words[1].isdigit():
                    continue
                elif words:
                    fail(f"unparsed line in {path}: {line.strip()}")
        if annotated != written:
            fail(f"window {window}: {annotated} pins annotated of the {written} that the activity holds")


def build_report(args, design, tables, run, total, times, share, duty, groups, cycles, clock_energy):
    scopes = ["top"] + design.tiles

    def summed(table, predicate):
        return sum(value for key, value in table.items() if predicate(key))

    out = []
    out.append(f"Total {total * 1e3:.2f} mW, the time-weighted mean over the whole workload run "
               f"({sum(times.values()) / 1e6:.1f} us). {args.source}\n")

    # Phases
    rows = []
    for window in WINDOWS:
        power = summed(tables[window], lambda key: True)
        rows.append([window, cycles.get(window, 0), f"{share[window] * 100:.1f}", milliwatts(power),
                     f"{power * share[window] / total * 100:.1f}"])
    rows.append(["run", sum(cycles.get(window, 0) for window in WINDOWS), "100.0", milliwatts(total), "100.0"])
    out.append(rst_table("Power by phase", ["phase", "cycles", "time %", "mW", "energy %"], rows))

    # Classes by phase
    rows = []
    for kind in CLASSES:
        row = [kind] + [milliwatts(summed(tables[window], lambda key: key[2] == kind)) for window in WINDOWS]
        row.append(milliwatts(summed(run, lambda key: key[2] == kind)))
        rows.append(row)
    out.append(rst_table("Power by class and phase (mW)", ["class"] + list(WINDOWS) + ["run"], rows))

    # Units by phase, the tiles' units summed over the four instances
    def unit_rows(filter_scope, label):
        units = sorted({key[1] for key in run if filter_scope(key[0])},
                       key=lambda unit: -summed(run, lambda key: filter_scope(key[0]) and key[1] == unit))
        result = []
        for unit in units:
            match = lambda key, unit=unit: filter_scope(key[0]) and key[1] == unit  # noqa: E731
            row = [label + unit] + [milliwatts(summed(tables[window], match)) for window in WINDOWS]
            row.append(milliwatts(summed(run, match)))
            result.append(row)
        return result

    rows = unit_rows(lambda scope: scope == "top", "")
    rows += unit_rows(lambda scope: scope != "top", "tiles: ")
    for tile in design.tiles:
        match = lambda key, tile=tile: key[0] == tile  # noqa: E731
        rows.append([f"{tile} total"] + [milliwatts(summed(tables[window], match)) for window in WINDOWS]
                    + [milliwatts(summed(run, match))])
    out.append(rst_table("Power by unit and phase (mW)", ["unit"] + list(WINDOWS) + ["run"], rows))

    # Units by class over the run
    rows = []
    for scope_filter, label in ((lambda scope: scope == "top", ""), (lambda scope: scope != "top", "tiles: ")):
        units = sorted({key[1] for key in run if scope_filter(key[0])})
        for unit in units:
            row = [label + unit]
            for kind in CLASSES:
                row.append(milliwatts(summed(run, lambda key: scope_filter(key[0]) and key[1] == unit
                                             and key[2] == kind)))
            rows.append(row)
    out.append(rst_table("Power by unit and class over the run (mW)", ["unit"] + list(CLASSES), rows))

    # Ranking
    consumers = collections.defaultdict(float)
    for key, value in run.items():
        consumers[("top" if key[0] == "top" else "tiles", key[1], key[2])] += value
    ranked = sorted(consumers.items(), key=lambda item: -item[1])[:15]
    rows = [[index + 1, f"{level}: {unit}", kind, milliwatts(value), f"{value / total * 100:.1f}"]
            for index, ((level, unit, kind), value) in enumerate(ranked)]
    out.append(rst_table("Largest consumers over the run", ["rank", "unit", "class", "mW", "%"], rows))

    # Idle
    idle = tables["idle"]
    ranked = sorted(((key, value) for key, value in idle.items()), key=lambda item: -item[1])[:3]
    rows = [[f"{key[0]}: {key[1]}", key[2], milliwatts(value)] for key, value in ranked]
    out.append(rst_table(f"Largest idle consumers (idle total {milliwatts(summed(idle, lambda key: True))} mW, "
                         f"leakage {milliwatts(summed(idle, lambda key: key[2] == 'leakage'))} mW)",
                         ["unit", "class", "mW"], rows))

    # SRAM cross-check
    rows = []
    for window in WINDOWS:
        from_duty = sum(pair[0] for pair in duty[window].values())
        counted = sum(pair[1] for pair in duty[window].values())
        rows.append([window, milliwatts(counted), milliwatts(from_duty)])
    counted_run = sum(sum(pair[1] for pair in duty[window].values()) * share[window] for window in WINDOWS)
    duty_run = sum(sum(pair[0] for pair in duty[window].values()) * share[window] for window in WINDOWS)
    rows.append(["run", milliwatts(counted_run), milliwatts(duty_run)])
    out.append(rst_table("SRAM internal power: clock edges counted by state against pin duties (mW)",
                         ["phase", "edges by state", "duties (cross-check)"], rows))

    # Registers by unit, then the register groups with the most clock edges
    rows = []
    for (kind, unit), (count, clocks, toggles) in sorted(groups.items(), key=lambda item: -item[1][1]):
        if kind == "unit":
            rows.append([unit, count, clocks, toggles, f"{toggles / clocks if clocks else 0.0:.3f}"])
    out.append(rst_table("Registers by unit: clock edges against Q toggles over the run",
                         ["unit", "registers", "clock edges", "Q toggles", "toggles per edge"], rows))
    rows = []
    ranked = sorted(((key, value) for key, value in groups.items() if key[0] != "unit"), key=lambda item: -item[1][1])
    for (scope, group), (count, clocks, toggles) in ranked[:25]:
        ratio = toggles / clocks if clocks else 0.0
        rows.append([scope, group, count, clocks, toggles, f"{ratio:.3f}"])
    out.append(rst_table("Register groups: clock edges against Q toggles over the run",
                         ["scope", "group", "registers", "clock edges", "Q toggles", "toggles per edge"], rows))

    held = ", ".join(f"{cell} {energy * 1e12:.4f} pJ" for cell, energy in sorted(clock_energy["accumulation"].items()))
    out.append("Register clock pins are each register's clock cycles times what the power engine charges "
               f"a register of its cell for a cycle with D and Q held, in accumulation {held} "
               "(the median over the registers that held all window); the rest of its internal power is "
               "register data.\n")

    if args.signoff_report:
        with open(args.signoff_report) as handle:
            figures = json.load(handle).get("figures", {})
        if "power_mw" not in figures:
            raise PowerError(f"no power_mw in {args.signoff_report}")
        out.append(f"Sign-off's figure beside it: {figures['power_mw']:.2f} mW "
                   f"(tiles counted by their own views).\n")
    return "\n".join(out)


if __name__ == "__main__":
    sys.exit(main())
