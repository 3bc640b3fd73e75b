"""Frame cycle count of pca_top."""

from . import schedule

# Each constant counts clk edges between two events, and the events chain from
# the edge that accepts the pix_tuser beat to the edge that accepts the
# res_tlast beat, with pix_tvalid and res_tready held high. Every figure is the
# one that its unit's RTL states.

# Accumulation
FIRST_BLOCK = 1024              # pca_ingest: block 0, one beat a cycle
ACCUM_START_LATENCY = 4         # pca_pixbuf, pca_accum: to the edge that loads the first accumulate into acc_ctrl
SLOTS = 9
SLOT_CYCLES = 512
BLOCK_PIXELS = 128
BLOCK_CYCLES = SLOTS * SLOT_CYCLES   # pca_accum: blocks back to back, never stalled
PIXEL_CYCLES = BLOCK_CYCLES // BLOCK_PIXELS
ACCUM_DONE_LATENCY = 2          # pca_accum: last accumulate load to accum_done load

# Normalization
DRAIN_WAIT = 28                 # pca_matrix: accum_done to the normalizer start, covers the last drain
NORMALIZE = 309                 # pca_normalizer: its start to the Jacobi start

# The edge that loads the last accumulate is already counted in the blocks
LAST_DRAIN = ACCUM_DONE_LATENCY - 1 + DRAIN_WAIT

# Decomposition
SWEEPS = 8
STEPS = 31
ANGLE_LATENCY = 21              # pca_angle and broadcast: edge 0 to the tile boundary register
ROTATE_LATENCY = 7              # pca_banks and pca_tile: read sampled to write sampled

# Output
OUTPUT_LATENCY = 6              # pca_matrix: Jacobi done to the first res_tvalid
OUTPUT_BEATS = 529              # pca_output: one beat a cycle, the first accepted one edge after res_tvalid rises


def phases(size):
    """(name, cycles) of each phase of a frame of 2**size pixels."""
    blocks = (1 << size) // BLOCK_PIXELS
    return [
        ("FIRST_BLOCK", FIRST_BLOCK),
        ("ACCUM_START_LATENCY", ACCUM_START_LATENCY),
        ("BLOCK_CYCLES x blocks", blocks * BLOCK_CYCLES),
        ("LAST_DRAIN", LAST_DRAIN),
        ("NORMALIZE", NORMALIZE),
        ("jacobi_cycles", schedule.jacobi_cycles()),  # pca_jacobi
        ("OUTPUT_LATENCY", OUTPUT_LATENCY),
        ("OUTPUT_BEATS", OUTPUT_BEATS),
    ]


def frame_cycles(size):
    return sum(cycles for _, cycles in phases(size))


if __name__ == "__main__":
    for size in range(10, 15):
        print(f"size {size}: {frame_cycles(size)} cycles")
    for name, cycles in phases(14):
        print(f"  {name:24} {cycles:8}")
