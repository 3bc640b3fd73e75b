"""Jacobi ordering, element and address maps, issue tables and step timeline of pca_jacobi.

Run as a script to check a whole sweep of the issue table that the RTL uses
(rtl/pca_issue_table.sv) for bank port conflicts, address conflicts between
the two ports of a bank, reads before write-back and the cosine table timing.
"""

import argparse
import functools
import itertools
import re
import sys
from collections import defaultdict
from dataclasses import dataclass
from pathlib import Path

BANDS = 32
BANKS = 8
PORTS = 2 * BANKS
TILES = 4
PAIRS = 16
STEPS = 31
SWEEPS = 8
QUADS = 4

ISSUE_TABLE = Path(__file__).resolve().parent.parent / "rtl" / "pca_issue_table.sv"

# Step timeline in issue cycles, counted from the issue of the step's first
# read (a_pq of slot 0). A request issued in cycle c is registered at the bank
# pins at edge c + 1 and sampled by the SRAM at edge c + 2.
ANGLE_READS = PAIRS
PASS1_START = 21
PASS_CYCLES = 128
HALF_CYCLES = 64
HALF_GAP = 7
PASS2_STARTS = (156, 156 + HALF_CYCLES + HALF_GAP)
PASS3_START = 298
WRITE_DELAY = 7
STEP_CYCLES = 433

# Fixed edges around the timeline
ISSUE_TO_SAMPLE = 2       # issue cycle to the edge at which the SRAM samples
START_TO_ISSUE = 2        # start pulse cycle to the first issue cycle
ISSUE_TO_MULTIPLY = 5     # read issue to the tile's first multiplier stage, which reads the table
TABLE_WRITE = 24          # diagonal read issue to the edge that writes the tile's table entry

# Latencies that the design measures, in edges
ANGLE_LATENCY = 21        # SRAM samples the diagonals (edge 0) to the tile boundary register
ROTATE_LATENCY = 7        # SRAM samples the read to SRAM samples the write

ADDRESS_V = 128


# Round-robin ordering

def offset_pair(step, offset):
    """Pair of offset d at step k: (0, c) for d = 0, else {c + d, c - d} mod 31.

    c = 16 k mod 31 is the index that pairs with itself under a + b = k, so it
    goes with index 0. Residue 0 stands for index 31.
    """
    k = step % STEPS
    centre = (16 * k) % STEPS
    if offset == 0:
        return 0, centre or STEPS
    a = (centre + offset) % STEPS or STEPS
    b = (centre - offset) % STEPS or STEPS
    return min(a, b), max(a, b)


def bank_of(index):
    return index % BANKS


def address(matrix, row, column):
    """Bank and word address of entry (row, column) of A or V transposed."""
    base = ADDRESS_V if matrix == "V" else 0
    return bank_of(column), base + 32 * (column // BANKS) + row


# Issue table: slot s = 4 Q + t holds one pair. Quad Q is lane Q % 2 of pass 2
# half Q // 2, and tile t takes that slot's pair in pass 2. swap = 1 puts the
# pair's q entry on the tile's x input in pass 2.

def _two_factors(ends):
    """First split of the 16 pairs into two halves that each meet every bank twice."""
    for first in itertools.combinations(range(1, PAIRS), 7):
        half = (0,) + first
        degree = [0] * BANKS
        for index in half:
            u, v = ends[index]
            degree[u] += 1
            degree[v] += 1
        if all(count == 2 for count in degree):
            return list(half), [i for i in range(PAIRS) if i not in half]
    raise ValueError("no 2-factor split")


def _orient(ends, half):
    """Swap bits that orient every cycle of a 2-factor, so each bank is a tail once and a head once."""
    swap = {}
    left = sorted(half)
    while left:
        first = left.pop(0)
        u, v = ends[first]
        swap[first] = 0
        head = v
        current = first
        while head != u:
            current = next(i for i in left if head in ends[i])
            left.remove(current)
            a, b = ends[current]
            swap[current] = 0 if a == head else 1
            head = b if a == head else a
    return swap


def _slot_order(ends, quads):
    """Tile order within each quad so that no angle read asks a bank for three ports."""
    def fits(slots):
        for n in range(len(slots) - 1):
            p_bank, q_bank = ends[slots[n]]
            if p_bank == q_bank and ends[slots[n + 1]][1] == p_bank:
                return False
        return True

    def search(chosen, remaining):
        if not remaining:
            return chosen
        for order in itertools.permutations(remaining[0]):
            trial = chosen + list(order)
            if fits(trial):
                result = search(trial, remaining[1:])
                if result is not None:
                    return result
        return None

    result = search([], quads)
    if result is None:
        raise ValueError("no slot order")
    return result


def build_table(step):
    """Issue table of one step pattern: (offset, swap) of slots 0 to 15."""
    pair_list = [offset_pair(step, d) for d in range(PAIRS)]
    ends = [(bank_of(p), bank_of(q)) for p, q in pair_list]
    halves = _two_factors(ends)
    swap = {}
    quads = []
    for half in halves:
        swap.update(_orient(ends, half))
        quads.append(half[:4])
        quads.append(half[4:])
    slots = _slot_order(ends, quads)
    return [(d, swap[d]) for d in slots]


@functools.lru_cache(maxsize=None)
def issue_table():
    return tuple(tuple(build_table(k)) for k in range(STEPS))


def parse_issue_table(path=ISSUE_TABLE):
    """Issue table as written in rtl/pca_issue_table.sv."""
    text = Path(path).read_text()
    rows = re.findall(r"'\{((?:\s*5'b[01]{5}\s*,?)+)\}", text)
    table = []
    for row in rows:
        entries = re.findall(r"5'b([01]{4})([01])", row)
        table.append(tuple((int(d, 2), int(s, 2)) for d, s in entries))
    if len(table) != STEPS or any(len(row) != PAIRS for row in table):
        raise ValueError(f"{path}: expected {STEPS} rows of {PAIRS} entries")
    return tuple(table)


def slots(step, table=None):
    """(p, q, swap) of each slot of a step."""
    table = issue_table() if table is None else table
    return [offset_pair(step, d) + (swap,) for d, swap in table[step % STEPS]]


def pairs(step):
    """Pairs (p, q), p < q, of a step in slot order; slot n is pair index n."""
    return [(p, q) for p, q, _ in slots(step)]


def step_cycles(step):
    """Cycles from a step's first angle read issue to the next step's."""
    return STEP_CYCLES


def jacobi_cycles():
    """Cycles from the start pulse to the done pulse.

    The first issue is START_TO_ISSUE cycles after start, the last write-back
    is issued in the last cycle of the last step, and done rises in the cycle
    after the SRAM samples it.
    """
    return START_TO_ISSUE + SWEEPS * STEPS * STEP_CYCLES - 1 + ISSUE_TO_SAMPLE


def lost_cycles(step):
    """Issue cycles of pass 2 beyond its 128 rotation cycles."""
    return PASS2_STARTS[1] + HALF_CYCLES - PASS2_STARTS[0] - PASS_CYCLES


# Step timeline

def pass2_position(offset):
    """Lane (0 first, 1 second) and row of a pass 2 half's cycle offset 0 to 63.

    The lanes alternate in blocks of 7 cycles, so each lane's write-backs land
    in the other lane's read cycles. The first block is 4 cycles long, which
    gives each lane exactly 32 cycles.
    """
    shifted = offset + 3
    block = shifted // 7
    lane = block & 1
    row = 7 * (block >> 1) + shifted % 7 - (3 if lane == 0 else 0)
    return lane, row


@dataclass(frozen=True)
class Access:
    cycle: int        # issue cycle within the step
    bank: int
    port: int         # 0 is port A, 1 is port B
    write: bool
    address: int
    entry: tuple      # (matrix, row, column)
    kind: str         # angle, pass1, pass2, pass3
    slot: int


@dataclass(frozen=True)
class Item:
    cycle: int
    tile: int
    slot: int
    swap: int
    kind: str
    x: tuple
    y: tuple


def rotation_items(step, table=None):
    """Element pairs given to the tiles in one step, by read issue cycle."""
    slot_list = slots(step, table)
    items = []
    for kind, start, matrix in (("pass1", PASS1_START, "A"), ("pass3", PASS3_START, "V")):
        for offset in range(PASS_CYCLES):
            slot = offset >> 3
            parity = offset & 1
            group = (offset >> 1) & 3
            p, q, _ = slot_list[slot]
            for tile in range(TILES):
                column = 8 * group + 2 * tile + parity
                items.append(Item(start + offset, tile, slot, 0, kind,
                                  (matrix, p, column), (matrix, q, column)))
    for half, start in enumerate(PASS2_STARTS):
        for offset in range(HALF_CYCLES):
            lane, row = pass2_position(offset)
            quad = 2 * half + lane
            for tile in range(TILES):
                slot = 4 * quad + tile
                p, q, swap = slot_list[slot]
                x_column, y_column = (q, p) if swap else (p, q)
                items.append(Item(start + offset, tile, slot, swap, "pass2",
                                  ("A", row, x_column), ("A", row, y_column)))
    return items


def angle_reads(step, table=None):
    """Reads of a_pq (one cycle early) and the two diagonals of every slot."""
    slot_list = slots(step, table)
    reads = []
    for slot, (p, q, _) in enumerate(slot_list):
        bank, word = address("A", p, q)
        reads.append(Access(slot, bank, 0, False, word, ("A", p, q), "angle", slot))
    for slot, (p, q, _) in enumerate(slot_list):
        cycle = slot + 1
        bank, word = address("A", q, q)
        reads.append(Access(cycle, bank, 1, False, word, ("A", q, q), "angle", slot))
        bank, word = address("A", p, p)
        shared = slot + 1 < PAIRS and bank == bank_of(slot_list[slot + 1][1])
        reads.append(Access(cycle, bank, 1 if shared else 0, False, word, ("A", p, p), "angle", slot))
    return reads


def step_accesses(step, table=None):
    """Every bank access of one step, by issue cycle."""
    accesses = angle_reads(step, table)
    for item in rotation_items(step, table):
        for port, entry in ((0, item.x), (1, item.y)):
            bank, word = address(entry[0], entry[1], entry[2])
            accesses.append(Access(item.cycle, bank, port, False, word, entry, item.kind, item.slot))
            accesses.append(Access(item.cycle + WRITE_DELAY, bank, port, True, word, entry, item.kind, item.slot))
    return accesses


# Whole-sweep check

def check_sweep(table, steps=STEPS + 1):
    """Check consecutive steps from step 0 and return the list of faults found.

    The default runs one whole sweep and the first step of the next, so every
    step pattern and every boundary between patterns is covered.
    """
    faults = []
    ports = {}
    by_cycle = defaultdict(list)
    tile_use = {}
    version = defaultdict(int)
    table_write = {}

    def fault(text):
        if len(faults) < 50:
            faults.append(text)

    # table contents against the ordering
    for k in range(STEPS):
        wanted = {offset_pair(k, d) for d in range(PAIRS)}
        got = [offset_pair(k, d) for d, _ in table[k]]
        if len(set(got)) != PAIRS or set(got) != wanted:
            fault(f"step pattern {k}: the table does not hold every pair exactly once")

    for step in range(steps):
        base = step * STEP_CYCLES
        slot_list = slots(step, table)

        for access in step_accesses(step, table):
            cycle = base + access.cycle
            key = (cycle, access.bank, access.port)
            if key in ports:
                fault(f"step {step} cycle {access.cycle}: bank {access.bank} port {access.port} asked twice")
            ports[key] = access
            by_cycle[cycle].append((step, access))

        for item in rotation_items(step, table):
            key = (base + item.cycle, item.tile)
            if key in tile_use:
                fault(f"step {step} cycle {item.cycle}: tile {item.tile} given two pairs")
            tile_use[key] = item

            # the tile's table entry must be this step's when the multiplier reads it
            read_edge = base + item.cycle + ISSUE_TO_MULTIPLY
            written = base + item.slot + 1 + TABLE_WRITE
            following = base + STEP_CYCLES + item.slot + 1 + TABLE_WRITE
            if not written < read_edge <= following:
                fault(f"step {step} cycle {item.cycle}: slot {item.slot} reads the cosine table "
                      f"at edge {read_edge - base}, outside {written - base} to {following - base}")

        # angle pipeline takes one pair a cycle, a_pq one cycle ahead of the diagonals
        for slot, (p, q, _) in enumerate(slot_list):
            issue = {a.entry: a.cycle for a in angle_reads(step, table) if a.slot == slot}
            if issue.get(("A", p, q)) != slot or issue.get(("A", p, p)) != slot + 1 or issue.get(("A", q, q)) != slot + 1:
                fault(f"step {step}: angle reads of slot {slot} out of order")
            table_write[(step, slot)] = base + slot + 1 + TABLE_WRITE

    # per cycle: two ports of a bank at one address, and data order
    for cycle in sorted(by_cycle):
        accesses = by_cycle[cycle]
        per_bank = defaultdict(list)
        for _, access in accesses:
            per_bank[access.bank].append(access)
        for bank, list_ in per_bank.items():
            if len(list_) == 2 and list_[0].address == list_[1].address:
                fault(f"cycle {cycle}: both ports of bank {bank} at address {list_[0].address}")

        # reads see the state before this cycle's writes
        for step, access in accesses:
            if access.write:
                continue
            expected = _expected_version(step, access)
            if version[access.entry] != expected:
                fault(f"step {step} cycle {access.cycle}: {access.kind} reads {access.entry} "
                      f"at version {version[access.entry]}, needs {expected}")
        for step, access in accesses:
            if not access.write:
                continue
            expected = _expected_version(step, access)
            if version[access.entry] != expected:
                fault(f"step {step} cycle {access.cycle}: {access.kind} writes {access.entry} "
                      f"over version {version[access.entry]}, expected {expected}")
            version[access.entry] = expected + 1

    # every entry has been rotated the expected number of times
    for row in range(BANDS):
        for column in range(BANDS):
            if version[("A", row, column)] != 2 * steps:
                fault(f"A[{row}][{column}] written {version[('A', row, column)]} times, expected {2 * steps}")
            if version[("V", row, column)] != steps:
                fault(f"V[{row}][{column}] written {version[('V', row, column)]} times, expected {steps}")
    return faults


def _expected_version(step, access):
    """Writes an entry has seen before this access, if the step reads inputs from before each pass."""
    matrix = access.entry[0]
    if matrix == "V":
        return step
    if access.kind == "pass2":
        return 2 * step + 1
    return 2 * step


def check_values(table, seed=1):
    """Run every step pattern once on random data through the tiles' rule, item by item.

    Each item rotates its x and y entries as a tile does, with rot_dir equal to
    the swap bit, and the result must equal the rows, columns and rows of the
    three passes computed directly. Returns the list of faults found.
    """
    import numpy as np

    if __package__:
        from . import pca_model
    else:
        sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
        from model import pca_model

    rng = np.random.default_rng(seed)
    faults = []
    for k in range(STEPS):
        a = rng.integers(-(1 << 21), 1 << 21, size=(BANDS, BANDS))
        vt = rng.integers(-(1 << 21), 1 << 21, size=(BANDS, BANDS))
        cos = rng.integers(23170, 32769, size=PAIRS)
        sine = rng.integers(-23170, 23171, size=PAIRS)
        slot_list = slots(k, table)

        # direct passes
        rows_p = [p for p, _, _ in slot_list]
        rows_q = [q for _, q, _ in slot_list]
        expected_a = a.copy()
        expected_vt = vt.copy()
        new_p, new_q, _ = pca_model.rotate(expected_a[rows_p, :], expected_a[rows_q, :], cos[:, None], sine[:, None])
        expected_a[rows_p, :] = new_p
        expected_a[rows_q, :] = new_q
        new_p, new_q, _ = pca_model.rotate(expected_a[:, rows_p], expected_a[:, rows_q], cos[None, :], sine[None, :])
        expected_a[:, rows_p] = new_p
        expected_a[:, rows_q] = new_q
        new_p, new_q, _ = pca_model.rotate(expected_vt[rows_p, :], expected_vt[rows_q, :], cos[:, None], sine[:, None])
        expected_vt[rows_p, :] = new_p
        expected_vt[rows_q, :] = new_q

        # item by item, in issue order
        memory = {"A": a.copy(), "V": vt.copy()}
        for item in sorted(rotation_items(k, table), key=lambda item: (item.cycle, item.tile)):
            x = memory[item.x[0]][item.x[1], item.x[2]]
            y = memory[item.y[0]][item.y[1], item.y[2]]
            s = -sine[item.slot] if item.swap else sine[item.slot]
            new_x, new_y, _ = pca_model.rotate(x, y, cos[item.slot], s)
            memory[item.x[0]][item.x[1], item.x[2]] = new_x
            memory[item.y[0]][item.y[1], item.y[2]] = new_y
        if not (np.array_equal(memory["A"], expected_a) and np.array_equal(memory["V"], expected_vt)):
            faults.append(f"step pattern {k}: the items do not give the rotated A and V transposed")
    return faults


def port_use(step, table=None):
    """Reads plus write-backs per bank and issue cycle of one step, for the report."""
    use = defaultdict(int)
    for access in step_accesses(step, table):
        use[(access.cycle, access.bank)] += 1
    return use


def mutations(table):
    """Tables with one entry moved or one swap bit flipped, each of which must fail."""
    rows = [list(row) for row in table]
    moved = [list(row) for row in rows]
    entry = moved[1].pop(3)
    moved[1].insert(9, entry)
    yield "step pattern 1, slot 3 moved to slot 9", tuple(tuple(row) for row in moved)
    flipped = [list(row) for row in rows]
    d, swap = flipped[10][5]
    flipped[10][5] = (d, 1 - swap)
    yield "step pattern 10, swap bit of slot 5 flipped", tuple(tuple(row) for row in flipped)
    repeated = [list(row) for row in rows]
    repeated[4][6] = repeated[4][7]
    yield "step pattern 4, slot 7's pair also in slot 6", tuple(tuple(row) for row in repeated)
    exchanged = [list(row) for row in rows]
    exchanged[20][0], exchanged[20][15] = exchanged[20][15], exchanged[20][0]
    yield "step pattern 20, slots 0 and 15 exchanged", tuple(tuple(row) for row in exchanged)


def report(table):
    lines = [f"{'pattern':>7} {'loops':>5} {'pass 2 cycles':>13} {'lost':>4} {'step cycles':>11}"]
    for k in range(STEPS):
        loops = sum(1 for p, q, _ in slots(k, table) if bank_of(p) == bank_of(q))
        span = PASS2_STARTS[1] + HALF_CYCLES - PASS2_STARTS[0]
        lines.append(f"{k:7} {loops:5} {span:13} {lost_cycles(k):4} {step_cycles(k):11}")
    lines.append(f"Jacobi start to done: {jacobi_cycles()} cycles")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", type=Path, default=ISSUE_TABLE,
                        help="issue table file to check (default: the RTL's)")
    parser.add_argument("--self-test", action="store_true",
                        help="also check that altered tables fail")
    arguments = parser.parse_args()

    try:
        table = parse_issue_table(arguments.table)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    print(report(table))
    faults = check_sweep(table) + check_values(table)
    for text in faults:
        print(f"fault: {text}")
    status = 0
    if faults:
        print(f"FAIL: {arguments.table} has {len(faults)} faults over a sweep")
        status = 1
    else:
        print(f"PASS: {arguments.table} over a sweep and the next step")

    if arguments.self_test:
        for name, altered in mutations(table):
            altered_faults = check_sweep(altered) + check_values(altered)
            if altered_faults:
                print(f"PASS: {name} fails with: {altered_faults[0]}")
            else:
                print(f"FAIL: {name} passes the check")
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
