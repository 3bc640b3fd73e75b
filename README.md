# Karibibite-PCA

Karibibite-PCA is the band-covariance and Jacobi eigendecomposition engine of a
hyperspectral imaging satellite's on-board processor. It takes frames of 2^10 to
2^14 pixels of 32 bands on a 64-bit AXI4-Stream, accumulates the band covariance
about the previous frame's means, diagonalizes it with a parallel Jacobi method
(8 sweeps of 31 steps), and streams the eigenvalues, the frame exponent and the
eigenvectors to the spectral compressor. It is hardened on IHP SG13G2 at 133 MHz
as four copies of one tile (`pca_tile`) and a top level (`pca_top`) with 16 SRAMs.

![Routed top level: four tiles around the centre column, pixel SRAMs north, matrix banks south](doc/images/pca_top_routed.png)

**Status: Release 1.0, signed off.** One `make signoff` from a clean checkout
of commit b392987, with an empty build folder, gave SIGNOFF PASS for the tile
(28 checks) and the top (30 checks), and the project's own checks passed
(`make checks`). `signoff run --release` then passed at both levels on the same
build. The record is `runs/release_signoff.rst`, and every figure below comes
from that run unless a row names another. The commits after b392987 change
only records and documents.

## Targets and results

Timing is the sign-off command's, on extracted wires, at the slow corner
(1.08 V, 125 C) for setup and the fast corner for hold, with 5% OCV.

| target | required | measured (release run, commit b392987) |
|---|---|---|
| core clock, setup at slow corner | 7.5 ns, 225 ps uncertainty | tile +0.971 ns, top +0.300 ns slack |
| hold, fast corner | 50 ps uncertainty | tile +0.078 ns, top +0.070 ns slack |
| flat timing across the levels | met | setup +0.581 ns, hold +0.096 ns (`make check-flat-timing`) |
| ring clock | 25 MHz, asynchronous | 40 ns, crossings by handshake (sign-off crossings: pass) |
| modes | func and shift | both timed at all three corners (sign-off slack: pass at both levels) |
| frame of 16,384 pixels | at most 720,000 cycles | 699,112 (bench workload run) |
| accumulation | 36 cycles a pixel | 36 |
| angle latency | at most 22 cycles | 21, on every frame |
| rotation latency | at most 9 cycles | 7, on every frame |
| pipeline stages, slow corner | every stage positive, every register timed | least +0.581 ns, every register timed; bit 15 of each tile's sine pins is tied by design (`runs/pipeline_slack.rst`) |
| multipliers per tile | 2 to 4 | 4 |
| placed cells | about 74,000 (estimate) | tile 18,718, top 52,092, 126,964 in all; 15,915 and 35,595 synthesized (the plan's estimate is corrected in `doc/specification.rst`) |
| outline | 4:1, fixed at RTL freeze | tile 1,152.48 x 464.94 um, top 5,609.76 x 1,402.38 um, aspect 4.0002 (locked limits, sign-off goals pass) |
| tile utilization | 58% | 58.0% at the floorplan, 63.4% routed |
| channels between partitions | at most 30 um | 30 um |
| layers | tile Metal1 to Metal5, top to TopMetal1 | as required, TopMetal2 unused |
| static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.04%, top 0.14% fed at a 100 um TopMetal2 chip grid's crossings (estimates: SRAM and tile power from their views) |
| power on the workload | not bounded | top 119.3 mW with tiles and SRAMs, tile 17.3 mW |
| DRC, LVS | clean | tile clean with the kit's extra rules; top clean (0 markers; extra rules left out at this size) |
| SRAM clock lead | 0.6 ns asked of the tree (`doc/clocking.rst`) | 0.593 to 0.811 ns at the slow corner (`make check-clock-latency`) |
| bench run time | 40 s aimed at | 48 s in the clean sign-off run, 48 and 50 s in the release runs (`signoff/pending`) |
| mutants | 85% and 70% | top 28 of 30 and 18 of 20; tile 26 of 30 and 15 of 20 |
| coverage | 90% of lines and branches | top 99.7% and 99.0%, tile 100% and 100% |

## Release 1.0

Release 1.0 is the design of commit b392987, signed off as above. `make
handoff RELEASE_RUN=...` builds its views from a clean checkout: GDS, LEF,
Liberty at three corners, netlists, SPEF per corner, stand-alone SDC per
level, mode and corner, the slack table and a manifest with checksums, and
reads them back in a fresh timing session (all twelve cases passed on the
release build). `doc/integration.rst` is what the chip owner needs, and
`doc/release_notes.rst` sums the release up.

Closed since the last sign-off: the outline joined the locked limits and the
layout settings (the floorplans stop if it moves); four, then all, angle
registers that held constants were removed; the hand-off constraints stand
alone; the floorplan change was reviewed (design review F1 to F5); the
tile's mutant count is explained (`runs/tile_mutants_margin.rst`).

Open:

- `bench_seconds` in `signoff/pending`: the four bench runs took 48 s in the
  release run against the 40 s aimed at. A profile puts 95% of the time in
  the design's gated clocks and logic under Verilator, not in the bench
  (`runs/bench_speed.rst`).
- The tile's pair and result ports take up to 5.53 ns outside the tile
  against their 5.0 ns budget. The assembled paths pass at the top and in the
  flat check, but the tile's own sign-off does not hold the budget that the
  top uses. A 6.0 / 1.5 ns split left the tile 0.5 ps short
  (`runs/tile_port_budget.rst`, design review F5).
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

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the model's checks, the testbench and the design checks of the sign-off
command on both levels, the tile's flow through placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the equivalence proof of the placed tile against the RTL, the
early sign-off of both levels and the floorplan check. The whole build and sign-off,
from a clean checkout to GDS at both levels:

    make signoff

The release was made with `make signoff THREADS=4 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`, then `signoff run signoff/pca_tile.toml --release -j 12
--out build/signoff-release/pca_tile` and the same for `pca_top`.

`make handoff RELEASE_RUN=...` writes the views (GDS, LEF, Liberty, netlist,
SPEF, stand-alone SDC) of both levels into `build/handoff/`, reads them back in
a fresh timing session and writes their manifest; `make handoff-selftest`
shows the read-back refusing bad views. `make checks` runs the project's own checks
(`doc/checks.rst`). `build/` may be a link to a folder outside the checkout.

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
