Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who were given only the requirements and the plan. Each finding below
comes with the case that fails, and the plan was changed before the RTL was
written. A second reading of the plan against the requirements gave the cases
S1 to S5, and the review of the grown outline gave F1 to F5 (see below). The
release 1.2 change gave E1 to E5 (see "Release 1.2 change"), the release
1.3 change M1 to M7 (see "Release 1.3 change") and the release 2.0 change P1
to P8 (see "Release 2.0 change"). The last column names the test
or run that covers each finding.
Bench runs are those of :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Frame 2 needs frame 1's band means, but normalization fills every bank
       word with A and V transposed, so the band sums are gone. The first
       drain of a frame would also add into the last frame's matrices.
     - 32 mean registers of 14 bits in ingest, cleared by core reset and
       loaded at the end of accumulation. Band sums kept in ingest registers.
       The first drain of each sum in a frame writes.
     - ``frames`` (four frames in a row with changing means, zero means
       after a reset that cut a frame whose means were loaded, a power-on
       from random memory contents); the sign-off command's gate-level runs
       from random memory contents
   * - R2
     - serious
     - A 2^14-pixel frame, then a 2^10 one, one band constant at 8,000.
       Shifting the old sum by the new size gives a mean of 128,000 and a
       deviation that wraps in 15 bits.
     - The mean uses the size latched at its own frame's ``pix_tuser``.
     - ``frames`` (2^10, 2^11, 2^10, 2^10 in a row, bands 5 and 20 constant
       in the last three)
   * - R3
     - serious
     - A Q1.15 cosine cannot hold 1.0, so a diagonal input loses 1.5% of every
       eigenvalue over 248 steps, and the model repeats it bit for bit.
     - Cosine and sine as unsigned Q1.15 magnitudes with 0x8000 = 1.0 and the
       sine's sign apart. a_pq = 0 gives exactly c = 1, s = 0. V transposed in
       Q2.22.
     - ``frames`` (the diagonal frame, V checked as the identity); the
       model's test of a diagonal frame
   * - R4
     - serious
     - At step 1 the columns of bank 0 pair only among themselves, so a rule of
       four pairs in eight distinct banks issues nothing in pass 2.
     - Issue rule by port count, same-bank pairs through both ports of one
       tile, generated issue tables with at most 18 lost cycles a step.
     - the model's whole-sweep port check; RTL assertions on bank ports;
       ``frame_cycles`` equal to the model's in every frame run without gaps
   * - R5
     - serious
     - ``rst_n`` alone after the ring set enable and size returns the core to
       its defaults and nothing asks again. ``ring_rst_n`` during an open
       transfer can change the data being sampled.
     - The core fetches the configuration after its reset and between
       frames. The ring's holding register has no reset and changes only
       while no fetch is open. The size code is range-checked.
     - ``frames`` (each reset alone in mid-traffic, an access right after
       it, both together from a random start); ``reset_sweep`` (each cycle
       of a fetch and a push); ``status`` (a bad size code)
   * - R6
     - serious
     - A 4.1 by 1.05 mm outline cannot hold the column floorplan.
     - Outline derived from the column stack, fixed at RTL freeze from the
       measured tile area. The first routes showed the plan's 400 um centre
       column and 60 and 100 um spines too small for the measured logic and
       buses, so the stack now gives 5.61 by 1.40 mm (run record "Top:
       routability at global route"). The outline is frozen since (F1).
     - trial floorplans and placements of both levels in runs/; the floorplan
       check
   * - R7
     - serious
     - The angle pipeline and the registers beside the SRAMs put the top
       near 25,000 cells and 5,000 flip-flops, not 14,000 and 4,000.
     - Plan the top at about 25,000 cells until synthesis counts it.
     - first synthesis cell count per unit in runs/
   * - R8
     - serious
     - A register beside an SRAM meets 0.8 to 1.0 ns of SRAM input hold at the
       slow corner with 0.33 ns of clock to output, so every SRAM input would
       need a delay cell. The read stage leaves 1.3 ns.
     - SRAM clock pins on an early branch of the tree, now 0.6 ns ahead. The
       lead serves the read path. It does not cover the input hold, which hold
       cells meet (F4).
     - routed setup and hold of the SRAM paths at both corners; the clock tree
       report of SRAM pin latency
   * - R9
     - minor
     - A pair whose three entries share a bank needs three reads of a
       two-port SRAM. After rounding a_pq and a_qp differ.
     - a_pq is the entry in row p of column q, read one cycle before the
       diagonals. The count ends at the tile boundary register, at 21.
     - ``angle_latency`` read after every frame of every run and compared
       with the model's
   * - R10
     - minor
     - Pass 2's write-backs hold a port of every bank for 7 cycles after its
       last read, so a step costs more than 429 cycles.
     - Budget 443 cycles a step. The Jacobi chapter gives the exact count.
     - ``frame_cycles`` in ``workload``, equal to the model's in every frame
       run without gaps
   * - R11
     - minor
     - The output sent the exponent first, against the requirements' order.
     - Eigenvalues, exponent, eigenvector rows.
     - the result check of every run against the model
   * - R12
     - minor
     - Rounded c^2 + s^2 reaches 1 + 4.3e-5, so an entry near 2^23 can exceed
       24 bits.
     - Trace normalized below 2^22. Saturation stays in the tile.
     - the model's saturation count; the full-scale frame of ``frames``
   * - R13
     - minor
     - A zero 2x2 block drives every CORDIC decision one way, so the angle is
       49.9 degrees and V turns every step.
     - a_pq = 0 forces the angle to zero.
     - ``frames`` (bands 5 and 20 constant, and the diagonal frame's four
       zero bands); an RTL assertion that the angle is within 45 degrees
   * - R14
     - minor
     - Status crosses to ``ring_clk`` with no handshake, so a frame count going
       from 0x0FF to 0x100 can read as 0x1FF.
     - A status snapshot pushed through its own handshake; ``ring_capture``
       loads the holding register.
     - ``status`` (captures in each of 16 ring cycles after a frame start);
       the status reads across the end of every frame that completes
   * - S1
     - serious
     - Frame N+1 could enter while frame N still accumulates. It would use
       frame N-1's means, and its first band-sum write would destroy frame N's
       sums.
     - ``pix_tready`` stays low from a frame's last beat until its last result
       beat is accepted.
     - ``frames`` (the full-scale frame's first beat valid from the
       diagonal frame's last beat on)
   * - S2
     - serious
     - A back-to-back frame starts on the old size while the fetch of a new
       one is still crossing the synchronizers.
     - After each frame and each core reset, ``pix_tready`` stays low until a
       fetch begun after that event has completed.
     - ``frames`` (size written during a frame's beats, ``enable`` cleared
       during a frame, next frame's first beat waiting; size written during
       a core reset)
   * - S3
     - serious
     - After a core reset in mid-frame the front end goes on with pixel 501
       and no frame start, and ingest has no rule for it.
     - While waiting for a frame, ingest accepts and discards beats until one
       has ``pix_tuser``, and sets the sticky error ``lost``.
     - ``frames`` (reset after 192 pixels, the rest of the frame sent on
       with ``pix_tuser`` low)
   * - S4
     - serious
     - Status pushed only after a frame cannot show ``busy``, nor a rejected
       size before a frame has run on the old one.
     - Push also after a core reset and whenever ``busy`` or a sticky error
       changes, the latest state after an open push closes.
     - the busy read of every frame in every run; ``status`` (``bad_size``
       read before any frame)
   * - S5
     - serious
     - A core reset clears the snapshot register while the ring samples it.
     - The snapshot register has no reset and loads only while no push is
       open on either side.
     - ``reset_sweep`` (a core reset in each of 36 cycles of a push, then a
       capture)

Outline change
--------------

The outline grew from the plan's 5.1 by 1.28 mm to 5,609.76 by 1,402.38 um, with an
840 um centre column and spines of 115 and 170 um, and the specification's limits now
hold the tile and top die areas and the 4:1 aspect. This change of the architecture
was reviewed like the plan, with the routed and signed-off top as the concrete case.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - serious
     - The tile floorplan solved the outline from the cell area on every build.
       10 um2 more cells gave 2,398 sites (a 1,152.96 um tile), which moved every
       tile and SRAM of the top in x. 0.87% less gave 120 rows and a die of
       5,594.40 by 1,398.60 um. No check held the die.
     - Tile size, die size and tile columns are constants in the layout settings.
       The tile floorplan stops when utilization leaves 58% +/- 0.5, and the top
       floorplan when the tile's LEF, the column stack or the columns do not fit.
       The floorplan check compares both DIEAREAs, the tile's LEF size and the
       tiles' x with the constants.
     - ``make check-floorplan`` with two bad outlines under ``tests/floorplan``;
       the run record "Floorplan: the outline frozen in the settings" (floorplans
       and placements of both levels rebuilt byte for byte)
   * - F2
     - serious
     - The centre column was sized from about 674,000 um2. The signed-off top
       has 879,919 um2 of cells, 700,819 um2 without the 179,100 um2 of register
       strips, which at 0.6 needs 858 um, 2% over the 840 um column.
     - Sized again from the routed top: 515,262 um2 in the column (density
       0.455), 569,213 um2 with the logic within 100 um of its edges, which needs
       703 um at 0.6. The 840 um column keeps a margin of 19%, and all logic
       outside the strips would fill it to 0.600. Outline unchanged.
     - the run record "Top: centre column and spine margins"; the floorplan
       document's centre column
   * - F3
     - serious
     - The spines had no stated routing margin: 768 tracks for about 800 nets in
       the south band and 595 for about 600 in the north band, and the global
       route still overflows.
     - Margin measured on the routed wires at the tightest cuts: the open rows
       carry 78% (south) and 85% (north) of their adjusted tracks, each band 60%
       with Metal5 over the SRAMs. Metal3 in the open rows is fullest (120% of
       its global-route share), and the detailed route resolves it with no
       violation. Stated in the floorplan document.
     - the run record "Top: centre column and spine margins"; the routing and DRC
       checks of sign-off
   * - F4
     - serious
     - The early SRAM clock was said to meet input hold without delay cells, but
       0.7 ns of lead and 0.33 ns of clock to output fall short of 1.0 ns of hold
       and 0.05 ns of uncertainty, and the fast corner's lead is only 0.25 to
       0.34 ns.
     - Text and figures corrected from the routed top. Hold repair puts 1,786
       hold cells (18,454 um2) on 1,002 of the 1,288 driven SRAM inputs, and the
       register strips' area counts the 1,481 of them that stand there.
     - hold at both corners in sign-off; the run record "Top: SRAM input hold and
       tile port paths"
   * - F5
     - serious
     - The tile's 5.0 ns outside budget assumed registers half a tile away, but
       ``rot_x`` and ``rot_y`` come from the capture register of any bank through
       an 8-way multiplexer (up to 5.5 mm), and ``out_data`` runs as far back.
     - Budget derived from the worst routed paths, with sign-off's parasitics,
       over three top layouts: the pairs get 6.2 ns outside and 1.3 ns inside,
       the results 6.3 and 1.2 ns, the reset 5.0 and 2.5 ns, and the tile has an
       ECO stage (H1 below).
     - ``make check-tile-port-budget``; the run record "Tile port budgets that
       the top keeps"

Readings of the signed-off build
--------------------------------

A reading of the signed-off build ahead of the release, and the clean build of
the release itself, gave three findings that changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - B1
     - minor
     - The slack table timed 67 of 70 registers at angle stage 3 and 37 of 38
       at stage 17. Stage 3's ``z`` bits 0, 20 and 21 and the sine's bit 15 are
       constant, so synthesis tied their inputs and kept cells that serve no
       function.
     - The RTL keeps 19 bits of stage 3's ``z`` and 15 bits of the sine, and
       ``cs_sin[15]`` is tied to 0 (:doc:`angle_pipeline`). The slack table
       names every untimed endpoint and fails on one without a written reason.
     - ``make check-pipeline-slack``; the angle unit bench and the top bench
   * - B2
     - serious
     - The hand-off copied the project's constraints, which load the sign-off
       command's helper and name reference registers. The chip team has
       neither.
     - ``make handoff`` writes stand-alone constraints per level, mode and
       corner from the final databases, with every reference resolved to its
       clock arrival.
     - the read-back in a fresh timing session (``make handoff``) and its bad
       inputs (``make handoff-selftest``)
   * - B3
     - serious
     - The first clean build and sign-off failed DRC on one marker (M1.e): the
       router ran a Metal1 wire 0.20 um below a pixel SRAM, whose Metal1
       obstruction is one wide shape that asks 0.22 um, and its own checker
       passed the wire.
     - A 0.1 um Metal1 ring round every SRAM in the top's floorplan.
     - the run record "Release sign-off: one clean build and run at both
       levels" (DRC 0 markers in the clean run and the release run)

Readings of the release 1.0 hand-off
------------------------------------

A reading of the release 1.0 hand-off as the chip team would use it gave three
findings, each a path or a view that was missing.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - H1
     - serious
     - The tile was signed off against 5.0 ns outside on the pair and result
       ports and 3.75 ns on the reset, but the routed top took up to 5.92 ns
       (``rot_y``), 5.81 ns (``out_data``) and 4.76 ns (``rst_n``) with sign-off's
       parasitics. No check compared the two levels' budgets.
     - Budgets derived from three top layouts and two tiles with stated margins
       (:doc:`floorplan`), the same numbers in the tile's constraints and
       sign-off budgets, a tile ECO stage that repairs setup to 0.2 ns on the
       extracted wires, and a check that holds the routed top to the tile's
       budgets at every pin.
     - ``make check-tile-port-budget`` (fails on the release 1.0 layout with
       four groups over) and its two bad inputs in ``make checks-selftest``
   * - H2
     - serious
     - Both modes held ``scan_en`` and ``test_mode`` by case analysis, so their
       arrival at 18,313 flip-flop scan enables, at every clock gate's test enable and at
       the reset multiplexers was timed nowhere. A fast ``scan_en`` tree can miss
       hold near the west edge.
     - Shift mode leaves both free at both levels, with the crossing bounds
       starting at the registers. The tile's views carry both modes' arcs, so
       the top times ``scan_en`` into the tiles. The minimum input delay of 0 is
       derived in :doc:`clocking`, and the flat check measures the window.
     - the shift mode of both levels' sign-off; ``make check-flat-timing``
       (shift mode at both corners, scan enable window) and its bad inputs
   * - H3
     - serious
     - The hand-off Liberty held function mode only, so the chip could not time
       its scan chains through the engine.
     - Shift-mode Liberty of both levels at every corner, written one corner a
       session from the shift SDC, listed in the manifest and read back.
     - the read-back of both modes (``make handoff``) and its bad inputs in
       ``make handoff-selftest``


Release 1.2 change
------------------

The release 1.2 change (the frame exponent in the status, and a whole snapshot
across a core reset, made as an ECO on the routed top of release 1.1) was
reviewed by reading the plan's release 1.2 section against the requirements,
the interface and the status RTL, before the patch was written. It gave five
findings.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - serious
     - Release 1.1 fault. While ``rst_n`` is low the push start is 1, so the
       reset-free snapshot loads the reset status at the first ``clk`` edge of
       the reset, while the ring may still load its holding register from the
       old request. A core reset 9 ns before that ``ring_clk`` edge gives a
       word of mixed old and reset bits, and every capture returns it until the
       next push lands. Zero-delay reset sweeps cannot show it.
     - The push start is qualified by a register reset to 0 that rises in the
       first cycle after the reset, so the snapshot holds during a core reset.
       An assertion in the patched RTL says that the snapshot never changes
       during a core reset or an open push.
     - ``make eco-fault``: the assertion fails on the release 1.1 RTL in the
       reset runs (first at 11.25 ns, 180 failures in ``test=reset_sweep``) and
       holds on release 1.2; the bench's core reset in an open push (workload
       run), which fails on the release 1.1 push start
   * - E2
     - serious
     - Putting the exponent into the status comparison changes the next state
       of every snapshot bit and of the push logic, so the ECO would copy their
       cones and remove about 100 start cells, and a repair of the whole top
       would add hold cells and resize clock leaves of the start.
     - The exponent is the status structure's most significant member and
       stays out of the comparison. The ECO adds cells only, and repairs only
       its own cells and nets.
     - sign-off of the ECO: [frozen] placement and clock tree, goals
       ``cells_moved`` 0, ``cells_removed`` 0, ``cells_added`` at most 150
       (52 added), equivalence with the patched synthesis and the patched RTL
   * - E3
     - minor
     - Synthesis keeps every register, so bit 5 of the exponent, always 0,
       would stay a register in all three places, and an ECO that leaves it out
       would not equal the patched netlist.
     - The registers carry bits 52:48 and status bit 53 is tied to 0, so the
       change has 16 flip-flops.
     - equivalence of the ECO with the patched synthesis (16 new registers, the
       same names)
   * - E4
     - minor
     - One new leaf buffer cannot take 15 flip-flops at the kit's fanout limit
       of 8, and "the nearest leaf" allows a gated leaf (the normalizer's
       exponent gate, right beside the data) or the SRAM early branch.
     - New flip-flops hang only on ungated register leaves of their own clock
       with a sink to spare, or on new leaf buffers under a parent with a load
       to spare. Each is listed under the [frozen] exceptions.
     - the ECO script's clock step (one flip-flop of each clock on a register
       leaf with a sink to spare, the other ten on two new ``clk`` leaf buffers
       and four on one new ``ring_clk`` leaf buffer); sign-off of the ECO:
       clocks, slack and [frozen] clock tree
   * - E5
     - minor
     - "Unchanged by a ring reset alone" contradicts the bench case that resets
       the ring just after a frame's last beat while the push is open, where
       the status rightly moves to the finished word.
     - A read after a ring reset alone returns the value before it, or the one
       that an open push brings.
     - the patched bench's frames run (ring reset after a frame's last beat,
       exponent 21) and workload run (ring reset alone, held word)

Release 1.3 change
------------------

The release 1.3 change (spare cells in the base layers of both levels, and the
``hold_means`` field as a metal-only ECO on that base) was reviewed by reading
the plan's release 1.3 section against the requirements, the configuration,
ring, ingest and frame RTL, the interface, clocking and floorplan documents,
and the release 1.2 ECO. It gave seven findings.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - M1
     - serious
     - A fetch that began while the core was waiting is not stopped by the frame
       start, so it can complete and apply a new ``hold_means`` 15 to 20 cycles
       after the ``pix_tuser`` beat. Using the value in force at the mean load,
       the frame keeps or loads its means depending on the clocks' phase.
     - Ingest takes ``hold_means`` at ``frame_start`` into a register beside
       ``frame_size``, and the mean load uses that copy.
     - the patched bench's ``hold_means`` run (frames 2 and 3: a fetch brings
       1, then 0, about 10 cycles after the frame's beat, and the status shows
       it before the frame ends); the planted fault ``frame_copy_bypassed``
       fails that run (529 of 529 beats of frame 3 differ)
   * - M2
     - serious
     - Spare flip-flops with tied clock pins are unclocked registers, which the
       constrained check refuses, and clocking them later adds sinks that a kept
       clock tree refuses.
     - Spare flip-flops are clocked in the base, each cluster by its own leaf
       buffer under the parent of the nearest ungated register leaf with a load
       to spare, on its region's clock. The spares are under except in the
       [frozen] clock tree of both spare configurations.
     - sign-off of ``pca_tile_spare`` and ``pca_top_spare`` (constrained,
       clocks, [frozen] clock tree with ``spare_*`` under except); the metal
       ECO's [frozen] clock tree kept with no exception
   * - M3
     - serious
     - The channels between tiles have no rows and a hard blockage, so clusters
       planned there cannot be placed.
     - No cluster in the channels, and none within the 10 um macro keep-out.
     - the spare stage, which places clusters only where the fill shows free
       sites and stops on a spare cell within a keep-out; sign-off placement of
       both spare levels
   * - M4
     - serious
     - CI already takes 19.3 of its 20 minutes, and another patched bench with
       coverage and mutants pushes it past.
     - CI runs lock, design, bench, coverage and mutants once, on the release
       1.3 copy. The benches of releases 1.1 and 1.2 run in ``make signoff``.
     - ``make ci`` (``bench-release13``); ``make bench-earlier`` in ``make
       signoff``
   * - M5
     - minor
     - 15 logic cells tie 36 inputs, and the flip-flops 8 more, so a cluster
       needs six tie cells at eight loads each.
     - A cluster is 24 cells: 18 spares and 6 ties (5 low, 1 high).
     - the spare stage's inventory (``doc/generated/spare_inventory.rst``)
   * - M6
     - minor
     - Spread in proportion to logic, the ring's region gets too few
       ``ring_clk`` flip-flops for the three ring registers of the change, and
       ``ring_clk`` reaches only the ring node.
     - At least three clusters beside the ring node, clocked on ``ring_clk``.
     - the spare stage (clusters ``ring0`` to ``ring2``); the metal ECO, which
       takes its three ``ring_clk`` registers from them
   * - M7
     - minor
     - A used spare keeps its ``spare_*`` name, while the crossing entries name
       ``u_ring.config_hold`` and ``u_config.snapshot``.
     - The ECO names each used flip-flop's output net after the synthesized
       register. A trial showed that crossings, equivalence and the RTL match
       all take the register by that net.
     - the metal ECO's logic trial and sign-off (crossings reads the two new
       crossings as ``qualified/u_ring.config_hold``; equiv and rtl pass)

Release 2.0 change
------------------

The release 2.0 change (releases 1.2 and 1.3 folded into the RTL, the spare
base as a stage of the main flow, and power recovery on the new base) was
reviewed by reading the plan's release 2.0 section against the requirements and
the kit's SRAM Liberty views, working each case by hand. Nothing was run for
the review. It gave eight findings.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - serious
     - SRAM power from pin toggle rates and duties. The Liberty charges a read
       edge (49.63 pJ) only in the state ``A_MEN & !A_WEN & A_REN``, and the
       power engine takes that state's probability as a product of independent
       duties. A pixel SRAM read one cycle in four gives 0.243 of the edges as
       reads with ``A_MEN`` held high and 0.068 with ``A_MEN`` raised only for
       the accesses, for the same reads, so 9.3 mW would look saved with no
       read removed.
     - The workload simulation counts each macro's and port's clock edges in
       each Liberty state, and the power script multiplies them by the Liberty
       energies. The duty-based figure is shown beside it as a cross-check only.
     - ``make power`` (the SRAM table of ``runs/power_baseline.rst``)
   * - P2
     - serious
     - A clock gate at the root of the pixel buffer's branch lets the tree
       builder balance the SRAM clock pins against the registers under it, so
       the 0.7 ns lead is lost and every SRAM input misses hold by about 0.5 ns
       at the slow corner, for nothing saved.
     - SRAM clock pins stay on their ungated early branch and save power through
       ``A_MEN``. The lead is checked on the tree before routing, and an SRAM
       leaf that falls short is moved up its branch.
     - ``make check-sram-lead-cts``, which routing waits for; ``make
       check-clock-latency`` on the routed top
   * - P3
     - serious
     - Phase gates cut work that runs past a phase: the tile's output register
       carries the drained sums while the other set accumulates, the last drain
       and the mean load run after the last accumulation cycle, and the tile has
       no phase input.
     - An enable is a window that opens before a group's first load and closes
       after its last output. The tile's output register, multipliers and
       boundary registers stay off phase gates, and its gates are enabled from
       its boundary-registered inputs.
     - ``make check-gate-enables`` (the bound gate assertions, trailing window);
       the fixed bench's five runs; the planted fault ``gate_angle_trailing``
   * - P4
     - serious
     - Power recovery drives paths down to its margin on the router's timing
       and estimated wires, and a hold delay cell can be swapped for a smaller
       cell of the same function.
     - The recovery margin is the 0.100 ns floor plus a guard band measured on
       release 1.3 between the router's and sign-off's setup slack, with the
       same 5% derate in the router. Hold buffers and clock cells are kept out,
       and hold repair and the fast-corner check run again.
     - run record "Power recovery guard band, measured on release 1.3"; the ECO
       stage's recovery and hold repair; sign-off's hold check at the fast corner
   * - P5
     - serious
     - The ring node's holding register has no asynchronous reset and is
       cleared by a clocked load while ``ring_rst_n`` is low. A gate enabled by
       ``ring_update`` alone keeps the old configuration through a ring reset.
     - Every gated group's enable includes all of its synchronous loads, the
       default loads during a reset among them.
     - ``make check-gate-enables`` (reset loads); the planted faults
       ``gate_ring_defaults``, ``gate_mean_reset`` and ``gate_ingest_reset``;
       the fixed ``hold_means`` run
   * - P6
     - minor
     - Accumulation has no gap between slots (9 slots of 512 cycles are exactly
       36 cycles for each of 128 pixels), so bus holding saves nothing there.
     - Bus holding is placed in decomposition and on ``rot_cs_*`` and
       ``acc_col`` outside their phase.
     - the power table by phase (run record "Release 2.0: the folded base and its
       power recovery")
   * - P7
     - minor
     - Release 1.3 can no longer be signed off from the main line, and the
       baseline needs release 1.3's databases built outside it.
     - Earlier releases are built and signed off from their commits, and the
       power record names commit 356e3e7 and the build folder of the baseline.
     - the README's release table; ``runs/power_baseline.rst``
   * - P8
     - minor
     - With spare flip-flops clocked by the tree builder, each cluster's own
       clock buffer is no longer their leaf, and the inventory by kind does not
       say what becomes of it; the tile has 11 clusters, not about 12.
     - The cluster's clock buffer stays as a spare buffer and is counted, and a
       relay buffer joins it. The tile takes 11 clusters.
     - the spare stage's inventory (``doc/generated/spare_inventory.rst``)
