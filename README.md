# Karibibite-PCA

Karibibite-PCA is the band-covariance and Jacobi eigendecomposition engine of a
hyperspectral imaging satellite's on-board processor. It takes frames of 2^10 to
2^14 pixels of 32 bands on a 64-bit AXI4-Stream, accumulates the band covariance
about the previous frame's means, diagonalizes it with a parallel Jacobi method
(8 sweeps of 31 steps), and streams the eigenvalues, the frame exponent and the
eigenvectors to the spectral compressor. It is hardened on IHP SG13G2 at 133 MHz
as four copies of one tile (`pca_tile`) and a top level (`pca_top`) with 16 SRAMs.

![Routed top level of release 2.0: four tiles around the centre column, pixel SRAMs north, matrix banks south](doc/images/pca_top_routed.png)

**Status: release 2.0 is signed off at both levels on commit 497292e** (one clean
`make signoff` from a new clone with `--record`, then `signoff run --release`:
SIGNOFF PASS for `pca_tile` and `pca_top`). Its RTL, constraints and layouts are
those of commit 00b9c8e; the bench of 497292e holds each reset low for the
Interface chapter's minimum of 160 ns. It is a new full-layer base whose RTL
holds release 1.3's function in every bit and cycle at the ports, checked by the
fixed top-level bench (`tb/pca_tb.sv`, `tb/xprop_top_tb.sv` and the five case
sets), and it draws less power. Its power target is not met: `make power` measures 107.15 mW on the workload run, 86.5% of release 1.3's 123.83 mW by the same measurement, against the 85% (105.26 mW) asked for (sign-off's own figure 105.14 mW). It
stays open in `signoff/pending`, with the bench run time; see the section
Release 2.0.

Each earlier release is built and signed off from its own commit:

| release | commit | what `make signoff` builds there |
|---|---|---|
| 1.3 | 356e3e7 | release 1.1's databases, the release 1.2 ECO, the spare tile and spare top, and the metal-only ECO (`pca_tile_spare`, `pca_top_spare`, `pca_top_metal`) |
| 1.2 | 07da7de | release 1.1's databases and the functional ECO on its top (`pca_tile`, `pca_top`, `pca_top_eco`) |
| 1.1 | 635645b | `pca_tile`, `pca_top` |
| 1.0 | b392987 | `pca_tile`, `pca_top` |

At those commits, and at 00b9c8e, the sign-off command's lock item now compares
the bench against the current fixed bench files, so it fails there on the bench
files.
Their records stand as signed off at the time (`runs/release_signoff.rst`).

## Targets and results

Timing is the sign-off command's, on extracted wires, at the slow corner
(1.08 V, 125 C) for setup and the fast corner for hold, with 5% OCV.

| target | required | measured (release 2.0: clean run of 497292e, the layouts of 00b9c8e; release 1.3, the spare tile and metal ECO top of 356e3e7, in brackets) |
|---|---|---|
| core clock, setup at slow corner | 7.5 ns, 225 ps uncertainty | tile +0.241 ns, top +0.352 ns slack (+0.210, +0.161) |
| hold, fast corner | 50 ps uncertainty | tile +0.099 ns, top +0.087 ns slack (+0.086, +0.067) |
| flat timing across the levels | met in both modes | function mode setup +0.338 ns, hold +0.073 ns; shift mode hold +0.073 ns (+0.203, +0.085, +0.085) (`make check-flat-timing`) |
| tile port budgets kept by the top | every group | least margin 0.036 ns, at `out_data` (6.264 ns against its 6.3 ns budget); `rot_y` 0.103 ns (0.379 ns at `rot_x`) |
| ring clock | 25 MHz, asynchronous | 40 ns, crossings by handshake (sign-off crossings: pass) |
| modes | func and shift | both timed at all three corners, `scan_en` and `test_mode` timed in shift (sign-off slack: pass at both levels) |
| frame of 16,384 pixels | at most 720,000 cycles | 699,112 (bench workload run), as in release 1.3 |
| accumulation | 36 cycles a pixel | 36 |
| angle latency | at most 22 cycles | 21, on every frame |
| rotation latency | at most 9 cycles | 7, on every frame |
| pipeline stages, slow corner | every stage positive, every register timed | least +0.282 ns (the tile's input registers), every register timed; bit 15 of each tile's sine pins is tied by design (+0.203 ns) |
| multipliers per tile | 2 to 4 | 4 |
| placed cells | about 74,000 (estimate) | tile 19,074 (275 spares), top 54,848 (875 spares), 131,144 in all; 15,954 and 36,329 synthesized (the plan's estimate is corrected in `doc/specification.rst`) |
| outline | 4:1, fixed at RTL freeze | tile 1,152.48 x 464.94 um, top 5,609.76 x 1,402.38 um, aspect 4.0002 (locked limits, sign-off goals pass) |
| tile utilization | 58% | 58.3% at the floorplan (the gates added by release 2.0), 63.7% placed with the spares (58.0%, 63.5%) |
| channels between partitions | at most 30 um | 30 um |
| layers | tile Metal1 to Metal5, top to TopMetal1 | as required, TopMetal2 unused |
| static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.04%, top 0.13% fed at a 100 um TopMetal2 chip grid's crossings (estimates: SRAM and tile power from their views) |
| power on the workload | at most 85% of release 1.3's by the same measurement (105.26 mW by `make power`) | 107.15 mW, 86.5% of 123.83 mW: missed by 1.89 mW (`signoff/pending`); sign-off's own figure 105.14 mW against 121.54 mW; idle 18.61 mW (49.41 mW), leakage 0.032 mW (0.031 mW) |
| DRC, LVS | clean | tile clean with the kit's extra rules; top clean (0 markers); the kit's extra rules on the top in a split run of their own: all 272 rules in 51 parts, 0 markers, on the release top's GDS (`make drc-extra-parts DRC_EXTRA_BY_RULE=LU`, 2 h 5 min at four parts at a time, the longest LU.c1 at 96 min) |
| SRAM clock lead | 0.5 to 0.9 ns (`doc/clocking.rst`) | 0.568 to 0.857 ns at the slow corner (0.520 to 0.857) |
| clock slew | 0.18 ns at every clock network pin, slow corner | tile 0.145 ns, top 0.165 ns (`make check-clock-slew`) |
| bench run time | 40 s aimed at | 35.4 s in the top's clean sign-off of 497292e, 41.7 s in a run of the same design and bench (`signoff/pending`; 63 s for 00b9c8e on the earlier machine; release 1.3: 71 s) |
| mutants | 85% and 70% | top 28 of 30 and 19 of 20, tile 27 of 30 and 15 of 20 (1.3: 28 and 18, 26 and 15) |
| coverage | 90% of lines and branches | top 99.7% and 99.0%, tile 100% and 100% |

## Release 2.0

Release 2.0 is a new full-layer base that holds release 1.3's function in its RTL
and takes power out with no change at the ports (`doc/design_review.rst`, section
Release 2.0 change, findings P1 to P8; `doc/release_notes.rst`, section Release 2.0).

- Fold. `rtl/`, `model/`, `tb/` and `tests/cases/` hold the release 1.2 and 1.3
  changes (the status exponent, the whole snapshot across a core reset with its
  assertion, and `hold_means`). The bench in `design.json` has release 1.3's five
  runs with their arguments, the `hold_means` cases are written by
  `model/gen_cases.py`, and the three planted `hold_means` faults are `[[fault]]`
  entries of `signoff/pca_top.toml` (`tests/faults/`).
- Spare base in the main flow. `flow/spare.tcl` runs between placement and the
  clock tree at both levels: 11 clusters in the tile and 35 at the top, three of
  them on `ring_clk` beside the ring node, 25 cells each. The flip-flops hang on the
  ungated root net of their clock, so the tree builder clocks them; none is behind a
  clock gate or on a scan chain. Each cluster's clock buffer of release 1.3 is a
  counted spare `buf_4`, with a `buf_8` relay (P8).
- Power, measured by `make power` on the workload run at the typical corner with
  extracted wires (`doc/checks.rst`, section Power). Release 1.3 measures 123.83 mW
  by it (sign-off's own figure 121.5 mW), so the limit is 105.26 mW
  (`runs/power_baseline.rst`).
- Power changes in the RTL: clock gates on the angle pipeline, the accumulation
  path, ingest's frame registers, means and band sums, the drain's tags, the
  normalizer's counters, configuration, status and the ring node, and parent and
  row gates over the tile's accumulator, whose row index and products are held
  outside accumulation. Every enable is a window covering every load, resets
  included (`doc/clocking.rst`, section Clock gating for power), and `make
  check-gate-enables` holds each enable to its group's loads with assertions bound
  into the design (P3, P5). SRAM enables were already raised only for used accesses.
- Power recovery in the ECO: cells on paths with more setup slack than 0.67 ns at the
  top and 0.44 ns in the tile are sized down, the 0.100 ns floor plus the largest gap
  between the router's and sign-off's slack on release 1.3
  (`runs/power_recovery_guard.rst`, P4). Hold cells, clock cells and the paths
  through the tiles' pins keep their sizes; hold is repaired again after it.
- Clock trees: a `buf_4` after each top clock gate, the first buffers of each gated
  branch beside their gate, larger sizes or a buffer for clock drivers over the slew
  aim, and SRAM leaves moved up their branch into a 0.6 to 0.85 ns lead, padded by a
  `buf_2` where the next net would overshoot (`doc/clocking.rst`, section Core clock
  tree; P2). The router times with sign-off's 5% derate.

The layouts on the way (`runs/release20_power.rst`, `runs/release20_closure.rst`),
each timed by the sign-off command's slack check:

| layout | top setup / hold | tile setup / hold | power by `make power` |
|---|---|---|---|
| 2.0 start (88e97bf), before any power change | -0.192 / -0.029 ns | +0.114 / +0.114 ns | 122.30 mW |
| first gating round (a337f95) | +0.193 / +0.053 ns | +0.292 / +0.102 ns | 108.84 mW |
| second round and recovery, D (599a4d1) | +0.271 / +0.091 ns | +0.245 / +0.106 ns | 106.76 mW |
| release: clock slew and port budget closed (00b9c8e, clean run) | +0.352 / +0.087 ns | +0.241 / +0.099 ns | 107.15 mW (sign-off 105.14 mW) |

The release run (`runs/release_signoff.rst`, section Release 2.0): on a new clone of
00b9c8e with an empty build folder, `make signoff THREADS=4 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record` gave SIGNOFF PASS for `pca_tile` (28 checks) and `pca_top`
(31 checks, the seven planted faults caught), and `signoff run --release` gave
SIGNOFF PASS on both (29 and 32 checks passed). The project's checks (`make checks`) on that
build: four-state, scan, pipeline stages, SRAM lead,
clock slew, tile port budgets and the gate assertions pass. Flat timing failed in that run on a pin that the check counted as untimed (its eight paths came from the other clock); after the check was mended (commit 9cd9056) it passed on the same build: function mode setup +0.338 ns and hold +0.073 ns, shift mode hold +0.073 ns. Sign-off's
own power figure is 105.14 mW (tiles by the tile's own run, 16.45 mW each).

The scan shift check (`make check-scan`, in `make checks`) runs on the final
netlists that the hand-off delivers and requires their chains to hold the placed
netlists' flip-flops in the placed order. On a new clone of 0743947, whose flow, RTL
and constraints are those of 00b9c8e, `make -k signoff THREADS=4 SIGNOFF_JOBS=12`
gave SIGNOFF PASS at both levels with the release's slack, cell area and power
figures, and every chain passed: 9 chains of `pca_top` (18,503 flip-flops of
18,661; the 158 others are spares, which are on no chain) and 2 of `pca_tile`
(2,777 of 2,799), each in the placed order (`runs/release_signoff.rst`, section
Scan shift on the delivered netlists). `make power` gave 107.15 mW again there.

The bench holds each reset low for 160 ns, the minimum of the Interface chapter,
section Resets, where it held them for 165 ns. On a new clone of 497292e the release
run (`make signoff` with `--record`, then `signoff run --release`) gave SIGNOFF PASS
at both levels with the figures of 00b9c8e: all five runs pass on the RTL, and on
the synthesized and final netlists of both levels from three random starts and from
all ones, so the design meets its stated reset minimum with no change
(`runs/release_signoff.rst`, section Resets at the minimum length).

Open in release 2.0 (`signoff/pending`):

- `engine_power_mw`: 107.15 mW by `make power` on the release build against 105.26 mW (85% of release 1.3's 123.83 mW); `make checks` fails there on it (`POWER FAIL 107.15 mW is above the limit of 105.26 mW`). The clock slew buffers and the recovery's exclusion of the tiles' port paths cost 0.39 mW against layout D (106.76 mW). Three attempts missed it: the first gating round,
  the second round with power recovery, and a clock tree aimed at the slew limit,
  which deepened the top's tree and was dropped before routing. What is left in the
  data: per-set isolation of the tile accumulator's sum bus (about 6 mW, but 58.66%
  tile utilization at the floorplan, outside 58% +/- 0.5), the tile's boundary
  registers (about 3.4 mW, ungated by the plan) and the depth of the top's clock tree.
- `bench_seconds`: the five bench runs took 35.4 s in the top's clean sign-off of
  497292e but 41.7 s in a run of the same design and bench on the same machine, and 63 s
  for 00b9c8e on the earlier machine, against the 40 s aimed at; 95% of the time is in
  the design's gated clocks and logic under Verilator (`runs/bench_speed.rst`).
- The gate assertions are bound into the design, which the sign-off command counts
  as the bench reaching inside it, so they run as the project's own check on the RTL
  only; the mutant draws cannot see them.
- The `out_data` port budget passes with 0.036 ns to spare; the ECO's recovery now
  leaves the port paths alone, but nothing in the top's flow aims at the budget
  itself.
- By drive strength the spare inventory differs from release 1.3's, whose clock
  leaves copied their neighbour's size; by kind every count is at least release
  1.3's (`doc/generated/spare_inventory.rst`).
- `make power`'s table by unit and phase does not repeat exactly between two builds
  of the same layout: on the build of 0743947, 69 of its 1,290 figures differ from
  the release run's by up to 0.19 mW, while the total (107.15 mW) and the idle
  figure agree. The cause is not known; the committed tables are the release run's.

## Release 1.3

Release 1.3 is the design of commit 356e3e7, where the paths below exist.

Release 1.3 puts spare cells into the base layers of both levels and then adds
the configuration field `hold_means` with metal and via changes only, using
those spares (`runs/spare_base_metal_eco.rst`). The RTL and every script of
releases 1.1 and 1.2 stay as they are; the RTL, model and bench changes are
patches in `eco/` on top of release 1.2's, applied to a copy under
`build/eco13/` (`make eco13-src`), which the unchanged synthesis script turns
into the netlist that the ECO must equal (`make eco13-synth`).

![The top's 35 spare clusters (highlighted) over the spines, the centre column and both strips](doc/images/pca_top_spare.png)

- Spare base. `eco/spare_cells.tcl` adds clusters of 24 cells (two clocked
  scan flip-flops with their multiplexers, two `buf_4`, two inverters, two
  `nand2`, two `nor2`, `and2`, `or2`, `xor2`, `a21oi`, `o21ai` and the ties)
  into free sites of the released databases, with every start cell locked:
  11 clusters in the tile (267 cells with 3 clock relays) and 35 at the top
  (846 cells with 6 relays), three of them on `ring_clk` beside the ring node
  (`make spare`). Each cluster's leaf buffer hangs beside the nearest ungated
  register leaf under its parent; the spare flip-flops are off the scan chains.
  The inventory is in `doc/integration.rst` (section Release 1.3).
- The change. Configuration bit 6 `hold_means` keeps every band mean through
  the frames that start with it (`doc/interface.rst`). `eco/hold_means.tcl`
  builds its seven registers and 24 gates and buffers from 31 spares of the spare top,
  names each register's output net after the synthesized register, splits the
  13 uses of `mean_loading` that reach only the means, and stitches the used
  flip-flops into the chains of their clock (`make metal-finish`). No cell is
  added, moved, resized or removed and no fill changes; the routing layers
  Metal1 to TopMetal1 and their vias change.
- Sign-off. `signoff/pca_tile_spare.toml` and `signoff/pca_top_spare.toml`
  hold each level's locked limits, a [frozen] table against the released
  database (ports, pins, pin order, outline, placement and clock tree kept,
  `spare_*` under except) and goals of none moved, removed or resized.
  `signoff/pca_top_metal.toml` holds the top's, reads the patched RTL and its
  synthesis and the spare tile's views, keeps ports, pins, pin order, outline,
  base layers and clock tree against the spare top with no exception, and has
  goals of no cell added, removed, moved or resized, and three planted faults of
  the new logic that its bench must catch.

| figure (clean run of 356e3e7) | `pca_tile_spare` | `pca_top_spare` | `pca_top_metal` |
|---|---|---|---|
| sign-off | PASS, 29 checks; `--release` PASS, 30 | PASS, 31 checks | PASS, 32 checks; `--release` PASS, 33 |
| setup, slow corner | +0.210 ns (release 1.1: +0.207) | +0.161 ns (release 1.2: +0.147) | +0.161 ns |
| hold, fast corner | +0.086 ns (+0.098) | +0.067 ns (+0.067) | +0.067 ns |
| cells added, moved, removed, resized | 267, 0, 0, 0 | 846, 0, 0, 0 | 0, 0, 0, 0 |
| nets rerouted | 150 | 456 | 90 |
| power on the workload | 17.56 mW (17.21) | 121.5 mW (119.2) | 121.5 mW |

The spare tile's views, written again from its database, time the spare top
and the ECO. Into the ECO's own endpoints the worst paths are +1.34 ns of setup
(the means' inputs) and +0.197 ns of hold (a used flip-flop's scan path), from
`make metal-paths`. The kit's extra DRC rules ran on the ECO's GDS in runs of
their own (`runs/spare_base_metal_eco.rst`, section The kit's extra rules). The
main deck's tables that sign-off leaves out (pins, off-grid, angles; `make
drc-extra`) took 41 min and gave 1,024 markers, all `metal1_pin_Offgrid` inside
the kit's pixel SRAM cell and none in the design's own cells; they are listed,
not fixed, since the cell is the kit's. The extra rule deck (`sg13g2_maximal`)
derives all its layers before its first rule, and on the whole top that took
over an hour, 36 min of it in the latch-up rules' contact growth, so whole it
had not reported a rule when it was stopped. `make drc-extra-parts` splits it by
rule family, each part deriving only the layers that its rules read: 46 of its
47 parts (267 of 272 rules) finished in deep mode with 0 markers, in 95 min at
three parts at a time. The latch-up part did not finish as one part; run one
part a rule (`DRC_EXTRA_BY_RULE=LU`), all five finished with 0 markers in 24
to 94 min each. So all 272 rules of the extra deck ran on the top with 0
markers (`DRC-EXTRA PASS every part finished without a marker`), about 6 h of
one core in 51 parts.

CI now runs lock, design, bench, coverage and mutants once, on the release 1.3
copy, which holds release 1.2 and, with `hold_means` 0, the function of release
1.1 (`make bench-release13`); `make signoff` runs the benches of releases 1.1
and 1.2 (`make bench-earlier`, which passed in the clean run). CI passed in 19.3
min on a fresh clone of 589b529 with the extra rule deck's runs beside it, 20.6
min on one of 70a9817 with a sign-off beside it, and 15.5 min on one of 4921630.
The bench's five runs took 51 s in CI, 71 s in the ECO's clean sign-off and 58 s
in its release run. Coverage of the patched RTL is 99.7% of lines and 99.0% of
branches, mutants 28 of 30 and 18 of 20 (the survivors of release 1.2), and the
three planted faults (frame copy bypassed, hold ignored, push compare without the
field) each fail the bench's `hold_means` run in the ECO's sign-off.

Open:

- The 1,024 `metal1_pin_Offgrid` markers of the main deck's tables lie in the
  kit's pixel SRAM cell as it ships and are not fixed. The extra rule deck ran
  on the release 1.3 top only, split in parts, not as the kit's one deck.
- `bench_seconds`: the five runs took 71 s in the ECO's clean sign-off, 58 s in
  its release run and 51 s in CI, against the 40 s aimed at
  (`signoff/pending`); the `hold_means` run alone takes about 9.5 s for its
  484,078 cycles.
- The tile has 11 clusters, not about 12: its ungated register leaves' parents
  had 11 loads to spare, and hanging a cluster elsewhere would put spare
  flip-flops behind a clock gate or higher in the tree.
- Nine clusters (six at the top, three in the tile) lie more than 400 um from
  the nearest register leaf with room and are clocked through a relay, so their
  flip-flops have one buffer more of clock latency than the registers near them.
- The bench's `hold_means` run cannot see ingest's own copy cleared by a core
  reset (every frame start reloads it), has no fetch that mixes bit 6 with a
  change of bits 5:0, and its fetch timing rests on this RTL's cycle counts
  (margins of 5 to 16 cycles). The default mutant draw put no mutant in the new
  logic. The planted faults show that the run catches the three faults named.
- The flat timing check counts the spare flip-flops' tied scan enables apart
  (158 of 18,728 at the spare top). Its bad input for that branch (`make
  selftest-flat-timing-tied`: an unused spare renamed as a design register must
  count as unreached) was added after the clean run of 356e3e7 and fails as
  expected on the ECO's netlist; it runs in `make checks-spare` and `make
  checks-metal` from then on.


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

In release 1.2, CI ran the ECO configuration's lock, design and bench checks on
the patched copy and `make eco-fault` with its bad input (since release 1.3 these
run in `make signoff`). Only `make signoff` builds the ECO's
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

It runs the model's checks, the lock, design, bench, coverage and mutant checks
of the sign-off command on the top and the bench of the tile, the tile's flow to
its hand-off views and the top's flow through placement (which fail on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the equivalence proof of the placed tile against the RTL, the
early sign-off of both levels and the floorplan and scan check. The whole build and
sign-off, from a clean checkout to GDS at both levels:

    make signoff

It builds both levels (synthesis, floorplan, placement, spare cells, clock tree,
routing, ECO and finishing under `build/flow/tile` and `build/flow/top`), signs off
`pca_tile` and `pca_top`, and runs the project's own checks (`make checks`). Releases
were made with `make signoff THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`, then
`signoff run signoff/NAME.toml --release -j 12 --out build/signoff-release/NAME`.
The kit's extra DRC rules on the top run alone: `make drc-extra-parts` splits the
extra rule deck by rule family and runs `DRC_EXTRA_JOBS` parts at a time; `make
drc-extra-rerun DRC_EXTRA_PARTS=...` runs named parts again with other settings.

`make handoff RELEASE_RUN=...` writes the views (GDS, LEF, Liberty of both
modes, netlist, SPEF, stand-alone SDC) of both levels into `build/handoff/`, reads
them back in a fresh timing session and writes their manifest, which names the
database of each level and refuses a view that differs from that database's file.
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
