# Karibibite-PCA

Karibibite-PCA is the band-covariance and Jacobi eigendecomposition engine of a
hyperspectral imaging satellite's on-board processor. It takes frames of 2^10 to
2^14 pixels of 32 bands on a 64-bit AXI4-Stream, accumulates the band covariance
about the previous frame's means, diagonalizes it with a parallel Jacobi method
(8 sweeps of 31 steps), and streams the eigenvalues, the frame exponent and the
eigenvectors to the spectral compressor. It is hardened on IHP SG13G2 at 133 MHz
as four copies of one tile (`pca_tile`) and a top level (`pca_top`) with 16 SRAMs.

![Routed top level of release 1.2: four tiles around the centre column, pixel SRAMs north, matrix banks south](doc/images/pca_top_eco_routed.png)

**Status: Release 1.2, signed off.** Release 1.2 is release 1.1 with one change
to the top, made as a functional ECO on its routed database: the status word
gains the last frame's exponent, and a status read stays whole across a core
reset. One `make signoff` from a clean checkout of commit 07da7de, with an empty
build folder, gave SIGNOFF PASS for the tile (28 checks), the release 1.1 top
(30 checks, its figures unchanged) and the ECO (`pca_top_eco`, 31 checks), and
the project's own checks passed on both tops (`make checks`, `make checks-eco`).
`signoff run --release` then passed on the ECO (32 checks). The records are
`runs/status_exponent_eco.rst` and the third section of
`runs/release_signoff.rst`, and every figure below comes from that run unless a
row names another. The commits after 07da7de change only records and
documents; `make handoff` at 284c16b read all twelve level, mode and corner
cases back and wrote a manifest of a clean tree that names the ECO's database
as the top's source. Release 1.1 (commit 635645b) and release 1.0 (commit
b392987) stay buildable.

## Targets and results

Timing is the sign-off command's, on extracted wires, at the slow corner
(1.08 V, 125 C) for setup and the fast corner for hold, with 5% OCV.

| target | required | measured (release 1.2 run, commit 07da7de) |
|---|---|---|
| core clock, setup at slow corner | 7.5 ns, 225 ps uncertainty | tile +0.207 ns, top +0.148 ns slack |
| hold, fast corner | 50 ps uncertainty | tile +0.098 ns, top +0.067 ns slack |
| flat timing across the levels | met in both modes | function mode setup +0.190 ns, hold +0.085 ns; shift mode hold +0.083 ns (`make checks-eco`; release 1.1 +0.191, +0.085, +0.085 ns) |
| tile port budgets kept by the top | every group | least margin 0.281 ns on the release 1.2 top, at `rot_x` (5.92 ns against its 6.2 ns budget); 0.286 ns on the release 1.1 top (`make check-tile-port-budget`) |
| ring clock | 25 MHz, asynchronous | 40 ns, crossings by handshake (sign-off crossings: pass) |
| modes | func and shift | both timed at all three corners, `scan_en` and `test_mode` timed in shift (sign-off slack: pass at both levels) |
| frame of 16,384 pixels | at most 720,000 cycles | 699,112 (bench workload run) |
| accumulation | 36 cycles a pixel | 36 |
| angle latency | at most 22 cycles | 21, on every frame |
| rotation latency | at most 9 cycles | 7, on every frame |
| pipeline stages, slow corner | every stage positive, every register timed | least +0.190 ns (angle stage 16; +0.191 ns on release 1.1), every register timed; bit 15 of each tile's sine pins is tied by design (`runs/pipeline_slack.rst`) |
| multipliers per tile | 2 to 4 | 4 |
| placed cells | about 74,000 (estimate) | tile 18,795, top 51,682 (51,630 in release 1.1), 126,862 in all; 15,891 and 35,402 synthesized (the plan's estimate is corrected in `doc/specification.rst`) |
| outline | 4:1, fixed at RTL freeze | tile 1,152.48 x 464.94 um, top 5,609.76 x 1,402.38 um, aspect 4.0002 (locked limits, sign-off goals pass) |
| tile utilization | 58% | 58.0% at the floorplan, 62.7% routed |
| channels between partitions | at most 30 um | 30 um |
| layers | tile Metal1 to Metal5, top to TopMetal1 | as required, TopMetal2 unused |
| static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.05%, top 0.14% fed at a 100 um TopMetal2 chip grid's crossings (estimates: SRAM and tile power from their views) |
| power on the workload | not bounded | top 119.2 mW with tiles and SRAMs, tile 17.2 mW |
| DRC, LVS | clean | tile clean with the kit's extra rules; top clean (0 markers; extra rules left out at this size) |
| SRAM clock lead | 0.6 ns asked of the tree (`doc/clocking.rst`) | 0.519 to 0.856 ns at the slow corner (`make check-clock-latency`) |
| bench run time | 40 s aimed at | 51 s on release 1.2 in its clean sign-off, 41 s in its release run; 40 s on release 1.1 in the same run (`signoff/pending`) |
| mutants | 85% and 70% | top 28 of 30 and 18 of 20 on both releases; tile 26 of 30 and 15 of 20 |
| coverage | 90% of lines and branches | top 99.7% and 99.0% on both releases, tile 100% and 100% |
| ECO: start cells moved, removed, resized | 0 | 0, 0, 0 (sign-off [frozen] against the release 1.1 top) |
| ECO: cells added | at most 150 | 52, all at the top (16 flip-flops), 118 nets rerouted |

## Release 1.2

Release 1.2 is the design of commit 07da7de. Its RTL is release 1.1's with the
patches in `eco/`, and its top is the routed top of release 1.1 edited by
`eco/status_exponent.tcl`, which adds cells only (`make eco`):

![The 47 new cells of the ECO beside the status logic (highlighted), wires left out; the five exponent relays stand 700 um south, beside the normalizer](doc/images/pca_top_eco_cells.png)

- The status word gains `exponent` in bits 53:48, the frame exponent of the last
  completed frame (bits 5:0 of its result beat 16), 0 after a core reset
  (`doc/interface.rst`).
- No status push starts during a core reset or in the cycle after it, so the
  snapshot holds and every capture is one whole word. In release 1.1 a core
  reset during an open push can leave a mixed word until the next push lands
  (`doc/integration.rst`, section Release 1.2). The snapshot assertion shows it:
  `make eco-fault` fails it on release 1.1 (180 failures in the reset sweep, the
  first at 11.25 ns) and passes it on release 1.2.
- The ECO adds 52 cells (16 scan flip-flops, 15 multiplexers, 5 capture gates,
  the push gate, 5 exponent relays, 3 leaf buffers, 3 taps, 2 ties) and moves,
  resizes or removes none; sign-off counts 118 nets rerouted. Scan chain 2 grows
  from 2,272 to 2,283 flip-flops and chain 8 from 130 to 135. Setup and hold of
  the top are those of release 1.1 (+0.147 and +0.067 ns); into the ECO's own
  endpoints the worst are +2.58 ns of setup and +0.129 ns of hold
  (`make eco-paths`).
- The hand-off takes the top's views from the ECO's database and the tile's
  from release 1.1, and its manifest names each.

CI runs the ECO configuration's lock, design and bench checks on the patched
copy and `make eco-fault` with its bad input. Only `make signoff` builds the ECO's
layout and runs its whole sign-off (equivalence with the patched synthesis and
RTL, [frozen], timing, DRC, LVS, coverage and mutants) and `make checks-eco`.

Open:

- `bench_seconds`: the release 1.2 bench's four runs took 51 s in the clean
  sign-off and 41 s in the release run, against the 40 s aimed at
  (release 1.1's took 40 s in the same clean run).
- The patched bench sweeps a core reset over the cycles of a push only where the
  word before the reset has a zero exponent, and has one core reset in an open
  push with a nonzero word before it (workload run). It captures at four phases
  around frame ends, not in every ring cycle, since a read takes 66 ring cycles.
- The release 1.1 fault is shown by an assertion in zero-delay simulation, which
  cannot show the mixed word itself.
- The items open in release 1.1 below still stand.

## Release 1.1

Release 1.1 is the design of commit 635645b, signed off as above. It closes
three items of the release 1.0 hand-off (design review H1 to H3):

- Tile port budgets that the top keeps. The pair ports now give the top
  6.2 ns and the tile 1.3 ns, the result ports 6.3 and 1.2 ns and the reset
  5.0 and 2.5 ns, derived from three top layouts and two tiles with sign-off's
  parasitics (`doc/floorplan.rst`). The tile has an ECO stage that repairs
  setup to 0.2 ns on the extracted wires, and `make check-tile-port-budget`
  holds the routed top to the tile's budgets at every pin; it fails on the
  release 1.0 layout (`runs/tile_port_budget_split.rst`).
- `scan_en` and `test_mode` are timed. Shift mode no longer holds them by case
  analysis at either level, the tile's views carry both modes' arcs, the
  minimum input delay of 0 is derived in `doc/clocking.rst`, and the flat check
  measures their window (`runs/shift_scan_enable.rst`).
- Shift-mode views. `make handoff` also writes shift-mode Liberty of both
  levels at every corner, lists it in the manifest and reads it back with the
  function views (all twelve level, mode and corner cases pass on the release
  build).

On the way the ECO learnt to size up clock leaf drivers whose pins see more
than 0.18 ns at the slow corner (the new top read 154 ps at typical on eight
clock pins, against 150).

Open:

- `bench_seconds` in `signoff/pending`: the four bench runs took 44 s in the
  top's sign-off of release 1.1 and 47 s in its release run, against the 40 s
  aimed at. A profile puts 95% of the time in the design's gated clocks and logic
  under Verilator, not in the bench (`runs/bench_speed.rst`).
- The tile port budgets rest on three top layouts and two tiles. The budget
  check fails any later layout that exceeds them.
- Not run: the kit's extra DRC rules and density at the top, density at the
  tile, current density and dynamic drop. The tile's drop was judged with its
  Metal5 pins fed along their length.
- Power and drop are estimates: the SRAMs' power comes from their Liberty
  views and each tile's from the tile's own run.
- The sign-off command times the tiles by their Liberty views; timing across
  both levels at once is the project's own flat check.
- The tile's mutant margin over all modules is zero: its four survivors of
  that draw change no tile output under the top's drive and cannot be caught
  (`doc/verification.rst`); eight survivors have arguments and a hand
  simulation, no kept formal check.

## Release 1.0

Release 1.0 is the design of commit b392987, signed off by one clean `make
signoff` and `signoff run --release` at both levels (tile setup +0.971 ns,
top +0.300 ns; hold +0.078 and +0.070 ns), recorded in the first section of
`runs/release_signoff.rst`. Its tile gave the top 5.0 ns outside on every
data port, which the top did not keep (design review F5 and H1).

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the model's checks, the testbench and the design checks of the sign-off
command on both levels and on the ECO's patched copy (`pca_top_eco`), the
snapshot assertion on both releases with its bad input (`make eco-fault-selftest`), the tile's flow through placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the equivalence proof of the placed tile against the RTL, the
early sign-off of both levels and the floorplan check. The whole build and sign-off,
from a clean checkout to GDS at both levels:

    make signoff

Every release was made with `make signoff THREADS=4 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`, then `signoff run signoff/NAME.toml --release -j 12
--out build/signoff-release/NAME`: for releases 1.0 and 1.1 on `pca_tile` and
`pca_top`, for release 1.2 on `pca_top_eco`. `make signoff` builds release 1.1
and, with `make eco`, the ECO of release 1.2 on it (patched copy under
`build/eco/`, ECO layout in `build/flow/top_eco/`), signs off all three
configurations and runs `make checks` and `make checks-eco`.

`make handoff RELEASE_RUN=...` writes the views (GDS, LEF, Liberty of both
modes, netlist, SPEF, stand-alone SDC) of both levels into `build/handoff/`, reads them back in
a fresh timing session and writes their manifest. The top's views are those of
release 1.2, taken from the ECO's finished database (`build/flow/top_eco`), and
the tile's are those of release 1.1 (`build/flow/tile`), which the ECO leaves
unchanged. `make handoff HANDOFF_TOP=release11 RELEASE_RUN=...` hands off the
release 1.1 top from `build/flow/top` instead. The manifest names the database
of each level and refuses a view that differs from that database's file.
`make handoff-selftest` shows the read-back and the manifest refusing bad views.
`make checks` runs the project's own checks (`doc/checks.rst`). `build/` may be
a link to a folder outside the checkout.

Required tools: the sign-off command `signoff`, which is the project's sign-off,
and the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), with OpenROAD, Verilator, KLayout
and Python 3 with NumPy. The kit is IHP SG13G2 under `$PDK_ROOT`.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
| `tb/` | the top-level testbench `pca_tb`, unit benches in `tb/unit/` |
| `model/` | the bit-exact reference model, its checks and the generators of the slot and issue tables and of the test cases |
| `tests/cases/` | test inputs and expected results written by the model |
| `constraints/` | SDC of both levels, one file a mode |
| `flow/` | synthesis-to-GDS stages of both levels (floorplan, power grid, scan, placement, clock tree, routing, finishing) |
| `tools/` | all that names a particular synthesis, layout, simulation or equivalence tool |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `scripts/` | the project's own checks |
| `doc/` | the specification, interface, floorplan, clocking, verification plan, design review and integration notes |
| `runs/` | the table of layout runs and a record of each run that decided something |
