# Karibibite-PCA

Karibibite-PCA is the band-covariance and Jacobi eigendecomposition engine of a
hyperspectral imaging satellite's on-board processor. It takes frames of 2^10 to
2^14 pixels of 32 bands on a 64-bit AXI4-Stream, accumulates the band covariance
about the previous frame's means, diagonalizes it with a parallel Jacobi method
(8 sweeps of 31 steps), and streams the eigenvalues, the frame exponent and the
eigenvectors to the spectral compressor. It is hardened on IHP SG13G2 at 133 MHz
as four copies of one tile (`pca_tile`) and a top level (`pca_top`) with 16 SRAMs.

![Routed top level: four tiles around the centre column, pixel SRAMs north, matrix banks south](doc/images/pca_top_routed.png)

**Status: Signed off.** The tile (27 checks) and the top (30 checks)
each gave SIGNOFF PASS in a whole run of the sign-off command on the layouts
that the flow of commit e71bf94 builds, with its bench (`runs/tile_signoff_final.rst`,
`runs/top_signoff_final.rst`), and the project's own checks (`make checks`)
pass on the same layouts. One item stays open in `signoff/pending`: the
bench's run time, 39.7 to 40 s in those runs, at the 40 s that the sign-off
command asks for (an aim, not one of its checks). The top's DRC ran without the kit's extra
rules, as a release of its size does; the tile ran them. The RTL is frozen at
commit d239698 (`doc/floorplan.rst`).

## Targets and results

Figures are from the whole sign-off runs on commit e71bf94 and the project's
checks on the same layouts, with the RTL of d239698, unless a row names another run. Timing is the sign-off command's, on
extracted wires, at the slow corner (1.08 V, 125 C) for setup and the fast
corner for hold, with 5% OCV. Whole sign-off runs: `runs/tile_signoff_final.rst`
and `runs/top_signoff_final.rst`.

| target | required | measured |
|---|---|---|
| core clock, setup at slow corner | 7.5 ns, 225 ps uncertainty | tile +0.971 ns, top +0.286 ns slack |
| hold, fast corner | 50 ps uncertainty | tile +0.078 ns, top +0.069 ns slack |
| flat timing across the levels | met | setup +0.476 ns, hold +0.073 ns (`make check-flat-timing`) |
| ring clock | 25 MHz, asynchronous | 40 ns, crossings by handshake (sign-off crossings: pass) |
| modes | func and shift | both timed at all three corners (sign-off slack: pass at both levels) |
| frame of 16,384 pixels | at most 720,000 cycles | 699,112 (bench workload run) |
| accumulation | 36 cycles a pixel | 36 |
| angle latency | at most 22 cycles | 21, on every frame |
| rotation latency | at most 9 cycles | 7, on every frame |
| pipeline stages, slow corner | every stage positive | least +0.476 ns (`runs/pipeline_slack.rst`) |
| multipliers per tile | 2 to 4 | 4 |
| placed cells | about 74,000 (estimate) | tile 18,718, top 51,313, 126,185 in all; 15,915 and 35,308 synthesized (the plan's estimate is corrected in `doc/specification.rst`) |
| outline | 4:1, fixed at RTL freeze | 5,609.76 x 1,402.38 um (`doc/floorplan.rst`) |
| tile utilization | 58% | 58.0% at the floorplan, 63.4% routed |
| channels between partitions | at most 30 um | 30 um |
| layers | tile Metal1 to Metal5, top to TopMetal1 | as required, TopMetal2 unused |
| static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.04%, top 0.14% fed at a 100 um TopMetal2 chip grid's crossings (estimates: SRAM and tile power from their views) |
| power on the workload | not bounded | top 120.2 mW with tiles and SRAMs, tile 17.3 mW |
| DRC, LVS | clean | tile clean with the kit's extra rules; top clean (0 markers; extra rules left out at this size) |
| SRAM clock lead | about 0.7 ns (clocking plan) | 0.592 to 0.825 ns at the slow corner (`make check-clock-latency`) |
| bench run time | 40 s aimed at | 39.7 to 40 s in the sign-off runs, up to 51 s under heavier load (`signoff/pending`, `runs/bench_cut.rst`) |
| mutants | 85% and 70% | top 28 of 30 and 18 of 20; tile 26 of 30 and 15 of 20 |
| coverage | 90% of lines and branches | top 99.7% and 99.0%, tile 100% and 100% |

## Open items and limits of the figures

- The bench's four runs take 39.7 to 40 s in the whole sign-off runs and up
  to 51 s on a busier machine, at or over the 40 s aimed at. An earlier
  four-run bench missed a tile mutant until its stream frame was made quiet
  enough for the accumulators' low bits to reach the result (`runs/bench_cut.rst`).
- The outline (5,609.76 x 1,402.38 um, tile 1,152.48 x 464.94 um) is fixed at
  the RTL freeze in `doc/floorplan.rst`; it is not yet one of the locked limits
  in `signoff/`.
- The top's DRC left out the kit's extra rules and density, and no check judged
  current density. The tile's drop was judged with its Metal5 pins fed along
  their length, where the top's TopMetal1 straps cross them every 49.2 um.
- Power and drop are estimates: the SRAMs' power comes from their Liberty
  views and each tile's from the tile's own run.
- The sign-off command times the tiles by their Liberty views; timing across
  both levels at once is the project's own flat check.
- The top's mutant survivors and why they change no output are in
  `doc/verification.rst`. The tile's count moved between 30 of 30 and 26 of 30
  in two whole runs on the same RTL and bench. The later run's nine survivors
  are explained there: one proved once to change no output, eight argued from
  the RTL and the top's drive, with no formal check of their own yet.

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

`make handoff` collects the views (GDS, LEF, Liberty, netlist, SPEF, SDC) of both
levels in `build/handoff/`. `make checks` runs the project's own checks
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
