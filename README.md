# Karibibite-PCA

Karibibite-PCA is the band-covariance and Jacobi eigendecomposition engine of a
hyperspectral imaging satellite's on-board processor. It takes frames of 2^10 to
2^14 pixels of 32 bands on a 64-bit AXI4-Stream, accumulates the band covariance
about the previous frame's means, diagonalizes it with a parallel Jacobi method
(8 sweeps of 31 steps), and streams the eigenvalues, the frame exponent and the
eigenvectors to the spectral compressor. It is hardened on IHP SG13G2 at 133 MHz
as four copies of one tile (`pca_tile`) and a top level (`pca_top`) with 16 SRAMs.

![Routed tile](doc/images/pca_tile_routed.png)

**Status: not signed off.** FIGURES_STATUS

## Targets and results

RESULTS_TABLE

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
