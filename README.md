# Karibibite-PCA

Karibibite-PCA is the band-covariance and Jacobi eigendecomposition engine of a
hyperspectral imaging satellite's on-board processor. It takes frames of 2^10 to
2^14 pixels of 32 bands on a 64-bit AXI4-Stream, accumulates the band covariance
about the previous frame's means, diagonalizes it with a parallel Jacobi method
(8 sweeps of 31 steps), and streams the eigenvalues, the frame exponent and the
eigenvectors to the spectral compressor. It is hardened on IHP SG13G2 at 133 MHz
as four copies of one tile (`pca_tile`) and a top level (`pca_top`) with 16 SRAMs.

![Routed top level: four tiles around the centre column, pixel SRAMs north, matrix banks south](doc/images/pca_top_routed.png)

**Status: not signed off.** The tile passed a whole run of the sign-off
command (SIGNOFF PASS, `runs/tile_signoff_pass.rst`) on a layout that the flow
has since rebuilt for the top's new column stack, so it must pass again on the
final layout. The top is routed with no router marker. Its first whole sign-off
run (`runs/top_signoff_first.rst`) passed 21 checks, timing, gate-level
simulation, mutants and routing among them, and was stopped in DRC; grid,
drop, equivalence, structure and LVS are open. Every miss stands in
`signoff/pending` with its cause. The RTL is frozen at commit d239698 (`doc/floorplan.rst`).

## Targets and results

Figures are from commit f5a5308 (layout) and d239698 (RTL) unless a row names
another run. Timing is the sign-off command's, on extracted wires, at the slow
corner (1.08 V, 125 C) for setup and the fast corner for hold, with 5% OCV.

| target | required | measured |
|---|---|---|
| core clock, setup at slow corner | 7.5 ns, 225 ps uncertainty | tile +0.971 ns, top +0.40 ns slack (`runs/tile_signoff_pass.rst`, `runs/top_route.rst`) |
| hold, fast corner | 50 ps uncertainty | tile +0.078 ns, top +0.034 ns slack |
| flat timing across the levels | met | setup +0.428 ns, hold +0.097 ns (`make check-flat-timing`) |
| ring clock | 25 MHz, asynchronous | 40 ns, crossings by handshake (sign-off crossings: pass) |
| modes | func and shift | both timed at both corners (sign-off slack: pass at both levels) |
| frame of 16,384 pixels | at most 720,000 cycles | 699,112 (bench workload run) |
| accumulation | 36 cycles a pixel | 36 |
| angle latency | at most 22 cycles | 21, on every frame |
| rotation latency | at most 9 cycles | 7, on every frame |
| pipeline stages, slow corner | every stage positive | least +0.428 ns (`runs/pipeline_slack.rst`) |
| multipliers per tile | 2 to 4 | 4 |
| placed cells | about 74,000 (estimate) | tile 18,718, top 50,677, 125,549 in all; 15,915 and 35,394 synthesized |
| outline | 4:1, fixed at RTL freeze | 5,609.76 x 1,402.38 um (`doc/floorplan.rst`) |
| tile utilization | 58% | 58.0% at the floorplan, 63.4% routed |
| channels between partitions | at most 30 um | 30 um |
| layers | tile Metal1 to Metal5, top to TopMetal1 | as required, TopMetal2 unused |
| static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.04%; top open |
| DRC, LVS | clean | tile clean; top open |
| bench run time | 40 s aimed at | 76 s (`signoff/pending`) |
| mutants | 85% and 70% | 28 of 30 and 18 of 20 |
| coverage | 90% of lines and branches | 100% and 100% (tile), pass at the top |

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
