Release notes
=============

Release 2.0
-----------

Release 2.0 is a new full-layer base. Its RTL holds release 1.3's function, so
the engine's ports behave as release 1.3's in every bit and cycle, and it takes
power out of the workload run. The main line builds release 2.0 only; each earlier
release is built from its own commit (README, release table).

- Fold: releases 1.2 and 1.3 (status exponent, whole status snapshot across a core
  reset, ``hold_means``) are in ``rtl/``, ``model/``, ``tb/`` and ``tests/cases/``;
  no ECO, patch or copy is left in the build.
- The spare cells are a stage of the main flow at both levels (11 clusters in the
  tile, 35 at the top, three on ``ring_clk``), placed before the clock tree, which
  clocks their flip-flops; none is behind a clock gate or on a scan chain
  (:doc:`integration`, section Spare cells).
- Clock gates: the angle pipeline, the accumulation path, ingest's frame registers,
  means and band sums, the drain's tags, the normalizer's counters, configuration,
  status and the ring node at the top; parent and row gates over the tile's
  accumulator sets, and the accumulator's row index and products held outside
  accumulation. Every enable is a window that covers each load of its group, reset
  loads included (:doc:`clocking`, section Clock gating for power). The tile's
  output register, multipliers and boundary registers are not gated. SRAM clock
  pins stay on their ungated early branch.
- Back end: the ECO sizes cells down where setup slack is above the 0.100 ns floor
  plus a guard band measured on release 1.3 (0.67 ns at the top, 0.44 ns in the
  tile), keeping hold cells, clock cells and the paths through the tiles' pins. The
  router times with sign-off's 5% derate. Clock gate outputs, long clock trunk wires
  and SRAM leaves are buffered and placed as :doc:`clocking` describes, so every
  clock pin is under the 0.18 ns that the tree is built to.
- Pins, outline, pin sides, SRAM placement, channels and the tile's port budgets are
  those of release 1.3.

- Signed off on commit 00b9c8e: one clean ``make signoff`` gave SIGNOFF PASS for
  ``pca_tile`` and ``pca_top``, and ``signoff run --release`` passed on both (run
  record "Release sign-off: one clean build and run at both levels", section
  Release 2.0). The project's checks pass on that build, but for the power check.

.. list-table::
   :header-rows: 1

   * - figure
     - required
     - release 2.0
     - release 1.3
   * - engine power on the workload, ``make power``
     - at most 85% of release 1.3's, 105.26 mW
     - 107.15 mW (86.5%): missed
     - 123.83 mW
   * - engine power, sign-off's own figure
     - (none)
     - 105.14 mW (tile 16.45 mW)
     - 121.54 mW (tile 17.56 mW)
   * - idle power (clock running, no frame open), ``make power``
     - recorded
     - 18.61 mW; largest: the top's clock tree above the gates 5.90 mW, two tiles' clock trees above the gates 0.80 mW each
     - 49.41 mW
   * - leakage, typical corner
     - recorded
     - 0.032 mW; largest: matrix unit 6.8 uW, the tiles' accumulators 5.6 uW, the top's clock tree and repair buffers 3.4 uW
     - 0.031 mW
   * - setup slack, slow corner, tile / top
     - at least +0.100 ns
     - +0.241 / +0.352 ns
     - +0.210 / +0.161 ns
   * - hold slack, fast corner, tile / top
     - at least 0
     - +0.099 / +0.087 ns
     - +0.086 / +0.067 ns
   * - flat timing, function setup / hold, shift hold
     - at least +0.100 ns setup, 0 hold
     - +0.338 / +0.073 / +0.073 ns
     - +0.203 / +0.085 / +0.085 ns
   * - tile port budgets, least margin
     - at least 0
     - 0.036 ns (``out_data``)
     - 0.379 ns (``rot_x``)
   * - clock slew, worst clock pin at the slow corner
     - at most 0.18 ns
     - 0.165 ns (top), 0.145 ns (tile)
     - 0.601 ns (top, inside the tree)
   * - tile utilization at the floorplan
     - 58%
     - 58.3%
     - 58.0%
   * - frame, angle and rotation latency
     - unchanged
     - 699,112, 21 and 7 cycles
     - 699,112, 21 and 7 cycles

The power target is missed and stays in ``signoff/pending`` (README, section
Release 2.0), as does the bench's run time (63 s against 40 s).

Power against release 1.3, both measured by ``make power`` on the workload run at the
typical corner with extracted wires:

.. include:: generated/power_release20.rst

Release 1.3
-----------

Release 1.3 puts spare cells into the base layers of the tile and the top and
then adds the configuration field ``hold_means`` with metal and via changes
only, using those spares. The base (the spare tile and the spare top) is signed
off on its own, as the database that would go to mask first. The RTL and every
script of releases 1.1 and 1.2 stay as they are, so ``make`` still rebuilds
both. The RTL, model and testbench changes are patches in ``eco/`` on top of
those of release 1.2, applied to a copy.

- Configuration bit 6 is ``hold_means``. A frame that starts with it at 1
  leaves every band mean as it was, so frames stay centred on the same means
  until the host clears it. A frame uses the value in force at its
  ``pix_tuser`` beat. Status bit 6 shows it, and a change of it starts a status
  push. With bit 6 at 0 the engine behaves as release 1.2. No port, no other
  field and no cycle count changes.
- Spare cells: 11 clusters in the tile and 35 at the top, 24 cells each, with
  3 and 6 clock relays (267 and 846 cells), and clocked spare flip-flops off the scan chains
  (:doc:`integration`, section Release 1.3). No start cell was moved, resized
  or removed.
- The change uses 31 spares of the top and changes only routing layers and
  vias: no cell is added, moved, resized or removed, and 90 nets are rerouted.
  Seven used spare flip-flops join the scan chains.
- The tile's views are written again from the spare tile, since its clock tree
  has new leaves, and the top's from the metal-only ECO.
- The testbench's new run checks frames under ``hold_means`` against the model,
  a fetch that changes the field just after a frame's beat in both directions,
  both resets and the status push. CI runs the bench, coverage and mutants on
  the release 1.3 copy, and ``make signoff`` runs the benches of releases 1.1
  and 1.2.
- Signed off on commit 356e3e7: one clean ``make signoff`` gave SIGNOFF PASS for
  the spare tile, the spare top and the metal-only ECO, with the project's own
  checks on both spare tops, and ``signoff run --release`` passed on the spare
  tile and the ECO (run record "Release sign-off: one clean build and run at both levels", section Release 1.3).
  The hand-off was written from that build at commit 589b529.

Release 1.2
-----------

Release 1.2 puts the frame exponent into the status word and keeps a status
read whole across a core reset, which release 1.1 does not (see Known fault
under Release 1.1). It is a functional ECO on the routed top of release 1.1.
The RTL and every script of release 1.1 stay as they are, so that ``make``
still rebuilds release 1.1. The change to the RTL and the testbench is kept as
patches in ``eco/``, which ``make`` applies to a copy. That copy goes through
the same synthesis script, and the ECO script edits the routed top database of
release 1.1 with new cells only, so that it proves equal to the new netlist. The tiles and their views
are those of release 1.1.

- The status word gains ``exponent`` in bits 53:48, the frame exponent ``x``
  of the last completed frame, equal to bits 5:0 of that frame's result
  beat 16. Bits 63:54 stay zero. No port, no other field and no cycle count
  changes.
- No status push starts while the core reset is asserted, nor in the first
  ``clk`` cycle after it, so the status snapshot holds during a core reset and
  every capture returns one whole word. :doc:`interface` gives both rules.
- The ECO adds 52 cells at the top, 16 of them flip-flops, and moves, resizes
  or removes none. Scan chain 2 grows from 2,272 to 2,283 flip-flops and
  chain 8 from 130 to 135.
- The top's hand-off views are written from the ECO's database. The pins,
  the outline and the timing budgets are unchanged.
- The testbench checks ``exponent`` after every frame against the model and
  after every core reset, and its workload run adds a ring reset with a
  frame's status held and a core reset in an open push.

.. list-table::
   :header-rows: 1

   * - figure
     - required
     - ``pca_top``
   * - cells added
     - at most 150
     - 52
   * - start cells moved, resized or removed
     - none
     - none
   * - setup slack, function mode, slow
     - at least 0
     - +0.147 ns (release 1.1: +0.148 ns)
   * - hold slack, function mode, fast
     - at least 0
     - +0.067 ns, as in release 1.1
   * - setup and hold slack, scan shift
     - at least 0
     - +2.585 ns, +0.067 ns
   * - worst setup and hold into the ECO's own endpoints
     - at least 0
     - +2.58 ns at slow, +0.129 ns at fast (``make eco-paths``)
   * - sign-off of the ECO and ``make checks-eco``
     - pass
     - SIGNOFF PASS (31 checks) in one clean ``make signoff`` of commit
       07da7de, then ``signoff run --release``; ``make checks-eco`` passes
   * - snapshot assertion in the bench's reset runs (``make eco-fault``)
     - fails on release 1.1, holds on release 1.2
     - 180 failures in ``test=reset_sweep`` on release 1.1, none on release
       1.2

The known limits of release 1.1 still hold.

Release 1.1
-----------

Release 1.1 is the engine of release 1.0 with three hand-off items closed. The
RTL did not change. The views are built from commit 635645b and signed off by
one clean ``make signoff`` and ``signoff run --release`` at both levels (run
record "Release sign-off: one clean build and run at both levels", second
section).

- The tile's port budgets now follow the top's wires: 6.2 ns outside and 1.3 ns
  inside on the pair inputs, 6.3 and 1.2 ns on the result outputs, 5.0 and
  2.5 ns on the reset, 5.0 and 2.5 ns on the operands. ``make checks`` holds
  the routed top to them at every tile pin (least margin 0.286 ns, ``rot_x``),
  and the tile has an ECO stage on its routed database.
- ``scan_en`` and ``test_mode`` are timed in scan shift at both levels, and the
  tile's views carry both modes' arcs. :doc:`integration` gives their window.
- The hand-off holds shift-mode Liberty of both levels at every corner
  (``pca_top_shift_*.lib``, ``pca_tile_shift_*.lib``), read back with the
  function views.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pca_tile``
     - ``pca_top``
   * - setup slack, function mode, slow
     - +0.207 ns
     - +0.148 ns
   * - hold slack, function mode, fast
     - +0.098 ns
     - +0.067 ns
   * - setup and hold slack, scan shift
     - +26.626 ns, +0.098 ns
     - +2.585 ns, +0.067 ns
   * - both levels flat, setup at slow and hold at fast, both modes
     - +0.191 ns and +0.085 ns
     -
   * - least pipeline stage, slow
     - +0.191 ns (angle stage 16)
     -
   * - placed cells, standard-cell area
     - 18,795, 330,185 um2
     - 51,630, 881,777 um2
   * - power on the workload, typical (estimate at the top)
     - 17.2 mW
     - 119.2 mW
   * - static drop, worst rail
     - 0.05%
     - 0.14%
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

The function, coverage and mutant figures are those of release 1.0. Setup
slack is smaller than in release 1.0 at both levels: the tile's pair inputs
keep 1.3 ns inside instead of 2.5 ns, and the top's worst path is an angle
stage whose placement moved with the new tile views. The known limits below
still hold, except the tile's port budget (closed) and the function-only
views (closed). The testbench's four runs took 44 s in the top's sign-off
and 47 s in its release run, against the 40 s aimed at (``signoff/pending``).

Known fault
~~~~~~~~~~~

Release 1.1 can return a corrupt status word after a core reset. The fault
was found after the release and is fixed in release 1.2. When ``rst_n`` falls
while a status push is open and before the ring has loaded its holding
register from it, the core's push start stays 1 throughout the reset. The
snapshot, which has no reset, then loads the reset status at the first
``clk`` edge of the reset while the ring may be loading from it, so the
holding register can take a word whose bits are partly old and partly the
reset values, and a bit can go metastable. Every capture returns that word
until the first push after the reset lands. The testbench did not show it,
because its simulation has no delays. :doc:`integration` (section Release
1.2) gives the conditions under which a chip sees it and how a system on
release 1.1 can avoid it.

Release 1.0
-----------

Karibibite-PCA computes a new spectral basis for every frame of a
hyperspectral imager. It takes frames of 2^10 to 2^14 pixels of 32 bands from
the band-binning front end on a 64-bit AXI4-Stream, accumulates the band
covariance about the previous frame's band means, diagonalizes it with a
parallel Jacobi method (eight sweeps of 31 steps), and streams the
eigenvalues, the frame exponent and the eigenvectors to the spectral
compressor. A serial configuration ring sets the frame size and the enable and
reads the status. The results match the reference model bit for bit.

The engine is one hard macro, ``pca_top``, on IHP SG13G2 at 133 MHz. It
contains four copies of the hardened tile ``pca_tile``, 16 kit SRAMs and the
top's own logic, with two clocks (``clk`` and the asynchronous ``ring_clk``),
full scan in nine chains and clock gating throughout. :doc:`interface` gives
its ports and behaviour, and :doc:`integration` everything needed to place and
close it on the chip.

Hand-off views
--------------

The release consists of the views that ``make handoff`` builds for both
levels: GDS, LEF, Liberty at the slow, typical and fast corners, the netlist,
SPEF for each corner, stand-alone SDC for each level, mode and corner, the
routed pipeline slack table, and a manifest that names the commit and the
release run. The integration notes list every file under Hand-off views.

Figures
-------

The figures come from the release run, one ``make signoff`` from a clean
checkout of commit b392987 with the sign-off command's release runs after it,
as recorded in the run record "Release sign-off: one clean build and run at
both levels". Timing is on extracted wires with 5% on-chip variation, setup at
the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C).

.. list-table::
   :header-rows: 1

   * - timing
     - required
     - ``pca_tile``
     - ``pca_top``
   * - setup slack, function mode, slow
     - at least 0 at 7.5 ns, 225 ps uncertainty
     - +0.971 ns
     - +0.300 ns
   * - hold slack, function mode, fast
     - at least 0, 50 ps uncertainty
     - +0.078 ns
     - +0.070 ns
   * - setup slack, scan shift, slow
     - at least 0 at 40 ns
     - +28.377 ns
     - +3.847 ns
   * - hold slack, scan shift, fast
     - at least 0
     - +0.078 ns
     - +0.070 ns
   * - both levels flat, setup at slow and hold at fast
     - at least 0
     - +0.581 ns and +0.096 ns
     -
   * - least stage of the two fixed pipelines, slow
     - every stage positive
     - +0.581 ns (angle stage 8)
     -

.. list-table::
   :header-rows: 1

   * - function, from the testbench
     - required
     - measured
   * - cycles for a 16,384-pixel frame with its decomposition
     - at most 720,000
     - 699,112
   * - cycles a pixel while accumulating
     - 36
     - 36
   * - angle latency, every frame
     - at most 22 cycles
     - 21
   * - rotation latency, every frame
     - at most 9 cycles
     - 7
   * - line and branch coverage
     - at least 90%
     - tile 100% and 100%, top 99.7% and 99.0%
   * - mutants caught, all and control
     - at least 85% and 70%
     - tile 26 of 30 and 15 of 20, top 28 of 30 and 18 of 20

.. list-table::
   :header-rows: 1

   * - layout and power
     - ``pca_tile``
     - ``pca_top``
   * - outline (um)
     - 1,152.48 x 464.94
     - 5,609.76 x 1,402.38
   * - placed cells
     - 18,718
     - 52,092 (the tiles' own cells aside)
   * - standard-cell area (um2)
     - 333,634
     - 885,055
   * - signal wire (mm)
     - 991
     - 7,729
   * - router and DRC markers
     - 0 and 0
     - 0 and 0
   * - LVS
     - clean
     - clean
   * - power on the workload, typical corner
     - 17.3 mW
     - 119.3 mW with the tiles and SRAMs (estimate)
   * - static drop, worst rail
     - 0.46 mV, 0.04% (share 1%)
     - 1.70 mV, 0.14% (share 2%)

The top's power counts each tile with the tile's own run and the SRAMs with
their Liberty views, so it is an estimate, and so is the top's drop. Of the
119.3 mW, the tiles take 69.2 mW, the SRAMs 16.9 mW and the top's own cells
33.2 mW.

Known limits
------------

- The Liberty views describe function mode only. Scan shift is timed at chip
  level on the netlist with the SPEF and the shift-mode constraints.
- The SRAMs' BIST ports are tied inactive inside the engine, so the chip has no
  memory test of them. The arrays are not in the scan chains, and their contents
  are lost in a scan test. No test patterns are delivered, and no ATPG was run.
- The top's drop was judged with the supply fed only at the crossings of a
  TopMetal2 chip grid with straps of each net every 100 um. A coarser chip grid,
  or one at other heights, must be checked again with its own crossings.
- The top's DRC ran without the kit's extra rules, which the tile ran. Density
  was checked at neither level, and the macro holds no metal fill. Current
  density and dynamic drop were not judged.
- Power and drop rest on the SRAMs' Liberty views and on the tile's own run,
  and leave glitch power out.
- The sign-off command times the tiles by their Liberty views. Timing across
  both levels at once is the project's own check.
- The tile's mutants are caught 26 of 30 and 15 of 20, on the bar of 26 over
  all modules. The four survivors of that draw change no tile output under the
  top's drive (:doc:`verification`). One earlier run counted 30 of 30, most likely because a
  loaded machine stopped the survivors at their time limits.
- The tile's pair and result ports take up to 5.53 ns outside the tile against
  the 5.0 ns of its constraints. The top's sign-off and the flat check time the
  assembled paths, which pass, but the tile's own sign-off does not hold the
  budget that the top uses (:doc:`design_review`, F5).
- One row is open in ``signoff/pending``: the testbench's four runs took 48 s
  in the release run, against the 40 s aimed at.
