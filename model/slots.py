"""Accumulation slot table of pca_accum."""

SLOTS = 9
TILES = 4
GROUPS = 8
GROUP_BANDS = 4
ROTATING_GROUPS = 7


def slot_column(slot):
    return min(slot, GROUPS - 1)


def slot_row(slot, tile):
    if slot < ROTATING_GROUPS:
        return (slot + tile) % ROTATING_GROUPS
    if slot == ROTATING_GROUPS:
        return (GROUPS - 1, 0, 1, 2)[tile]
    return (3, 4, 5, 6)[tile]


def table():
    columns = [slot_column(slot) for slot in range(SLOTS)]
    rows = [[slot_row(slot, tile) for tile in range(TILES)] for slot in range(SLOTS)]
    return columns, rows


def block_elements(slot, tile, columns=None, rows=None):
    """Bands (i, j) of the 16 sums of a block, in element order e = 4*r + c."""
    if columns is None:
        columns, rows = table()
    row_group = rows[slot][tile]
    column_group = columns[slot]
    return [
        (GROUP_BANDS * row_group + r, GROUP_BANDS * column_group + c)
        for r in range(GROUP_BANDS)
        for c in range(GROUP_BANDS)
    ]


def check(columns, rows):
    """Raise AssertionError unless every unordered pair of groups is taken exactly once."""
    assert len(columns) == SLOTS, f"{len(columns)} slot columns, expected {SLOTS}"
    assert len(rows) == SLOTS, f"{len(rows)} slot rows, expected {SLOTS}"

    seen = {}
    for slot in range(SLOTS):
        assert len(rows[slot]) == TILES, f"slot {slot} has {len(rows[slot])} tiles"
        for tile in range(TILES):
            row_group = rows[slot][tile]
            column_group = columns[slot]
            assert 0 <= row_group < GROUPS and 0 <= column_group < GROUPS, (
                f"slot {slot} tile {tile}: group out of range")
            block = frozenset((row_group, column_group))
            assert block not in seen, (
                f"groups {sorted(block)} in slot {slot} tile {tile} and again in {seen[block]}")
            seen[block] = (slot, tile)
            if row_group == column_group:
                assert tile == 0, f"diagonal block {row_group} on tile {tile}"

    expected = GROUPS * (GROUPS + 1) // 2
    assert len(seen) == expected, f"{len(seen)} blocks, expected {expected}"
