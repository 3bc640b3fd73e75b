Release 1.3: spare base and the hold_means field as a metal-only ECO
====================================================================

Release 1.3 puts spare cells into the base layers of the tile and the top, each as a
cell-add stage on its released database, and then makes the ``hold_means`` change
on the spare top with metal and via changes only. The starts are the routed tile of
release 1.1 (``build/flow/tile/final.odb``) and the routed top of the release 1.2 ECO
(``build/flow/top_eco/final.odb``). ``make spare`` runs ``eco/spare_cells.tcl`` on
both and writes their views again, and ``make metal-finish`` runs
``eco/hold_means.tcl`` on the spare top. All figures here come from the build of
commits 90728c6 to 70a9817 (one build folder, the layouts at 4 threads), unless a
line names another run.

Spare stage
-----------

The stage reads the free space from the fill cells in 40 um bins, leaving out the
placement regions in front of the SRAMs. Rows stop 10 um short of every macro, so
the keep-outs hold no fill, and the channels between tiles hold no rows at all.
At the top the regions are cut by the tiles' band: the centre column, the south
and north spines, and the strips beyond the outer tiles. Each region with logic
takes one cluster first and the rest by its share of the logic cells, and inside
a region the clusters split its logic into equal shares along its long side. The
three ``ring_clk`` clusters take the free bins nearest the ring node's logic.

.. list-table:: Clusters
   :header-rows: 1

   * - level
     - region
     - logic cells
     - clusters
   * - tile
     - core
     - 18,265
     - 11
   * - top
     - centre column
     - 9,904
     - 7
   * - top
     - south spine
     - 22,242
     - 14
   * - top
     - north spine
     - 14,970
     - 9
   * - top
     - west and east strips
     - 42 and 37
     - 1 and 1
   * - top
     - beside the ring node (``ring_clk``)
     -
     - 3

A cluster's cells are created at its site, and with every start cell locked the
detailed placer puts them into the nearest free sites. The stage stops if a start
cell moved, if a spare stands more than 90 um from its site or within a macro's
keep-out. The cells are set untouchable for later repairs. Each cluster's leaf
buffer is the same cell as the nearest ungated register leaf of its clock whose
parent has a load to spare, and stands beside that leaf under the same parent.
Only the new nets and the parents' nets are routed, and the fill is put back.

These changed on the way:

- The tile has 29 ungated register leaves under five parents, with 4, 2, 2, 2 and 1
  loads to spare. The first run asked for 12 clusters and stopped at the twelfth
  ("no register leaf of clk has a parent with a load to spare"), so the tile takes 11.
  Hanging a cluster from a gated leaf's parent or from a higher level of the tree is
  what the plan rules out.
- With each leaf buffer placed among its flip-flops, the parents' wires grew by up
  to 400 um. The tile's worst hold at the slow corner fell from +0.30 to +0.14 ns
  and at the fast corner from +0.09 to +0.05 ns in the layout tool's summary. With
  the leaf buffer beside its sibling, only the leaf's own wire is long, and the
  figures were +0.25 and +0.08 ns.
- A leaf net named like its buffer (``spare_core0_clk``) stopped the netlist reader
  of sign-off, since Verilog cannot hold a wire and a cell of one name. The leaf
  nets are ``spare_<cluster>_leaf``.
- The first whole sign-off of the spare top failed clocks on the two flip-flops of
  cluster ``south11``: 212.8 ps of slew at the typical corner, against 150. Its
  leaf buffer, a ``buf_4`` like its sibling, drove 837 um of wire. A ``buf_8`` in
  its place still gave 165.8 ps (``--only clocks``). A leaf buffer half way to the
  cluster lengthened the parents' wires, and the layout tool's worst hold fell from
  +0.10 to +0.03 ns at the top and from +0.08 to +0.07 ns in the tile, at the fast
  corner. Where a cluster lies more than 400 um from its sibling, the leaf buffer
  now stays beside the sibling and a ``buf_8`` relay half way drives the leaf
  (``spare_<cluster>_clk_relay``): six clusters at the top and three in the tile,
  whose spare flip-flops see one buffer more of clock latency.
- The first top run gave the strips no cluster (their share of 79 cells rounds to
  zero), and the second put their clusters in bins whose centres lay outside the
  strips. A bin's centre must now lie inside its region.

.. list-table:: Spare stage, layout tool's summary on the extracted wires
   :header-rows: 1

   * - level
     - cells added
     - nets rerouted
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - tile, release 1.1
     -
     -
     - +0.21
     - +0.30
     - +0.64
     - +0.09
   * - tile, spare
     - 267
     - 85
     - +0.18
     - +0.26
     - +0.64
     - +0.08
   * - top, release 1.2
     -
     -
     - +0.16
     - +0.21
     - +2.79
     - +0.09
   * - top, spare
     - 846
     - 283
     - +0.17
     - +0.21
     - +2.65
     - +0.10

Trials
------

Before the whole runs, a copy of each level with three clusters (the top's with one
on ``ring_clk``) went through the logic, timing, gate-level simulation, power and LVS
checks of sign-off (``--only logic,timing,gatesim,power,lvs,constrained,clocks``):

- Tile, three clusters: every check passed with no entry. Structure takes the tied,
  open spares without an [[allow]], equivalence and the RTL match take the spare
  flip-flops, whose outputs reach nothing, as no register of the design, crossings
  sees nothing new, constrained and clocks take the clocked spare flip-flops, and
  gate-level simulation, power and LVS pass. [frozen] needs ``spare_*`` under except
  in its clock tree (9 changes for three clusters: three leaf buffers as new sinks of
  their parents and six flip-flops).
- Top, three clusters: structure, crossings, equiv, rtl, frozen, slack, corners,
  electrical, constrained, clocks, exceptions, sdc and gatesim passed with no entry.
  Power and LVS stopped because the spare tile's run (``[[macro]] report``) was not
  written yet; both passed in the whole run.
- Metal-only ECO: the first run of the whole ECO on the spare top went through the
  logic group. Crossings took both new crossings (``snapshot[46]`` to
  ``status_hold[46]``, ``config_hold[6]`` to ``fetched[6]``) under the entry
  ``qualified/u_ring.config_hold``, by the output nets that the ECO named after the
  registers, while the instances keep their ``spare_*`` names. Equivalence with the
  patched synthesis and the RTL match passed on the same names, and [frozen] kept
  ports, pins, pin order, outline, base layers and clock tree. One figure was wrong:
  ``cells_removed`` read 2. The ECO had taken every load off two tie cells of
  cluster ``north2`` and removed their nets, and a cell with no connection drops out
  of the netlist. Those ties now keep a net of their own with no load, which the
  router leaves alone, and ``cells_removed`` reads 0.

Metal-only ECO
--------------

The patched RTL adds seven registers. For each new register and gate the script takes
the nearest free spare of the kind, a flip-flop only from a cluster on its own clock,
cuts the spare's ties and connects it. Signals come by query from the registers that
each new one is built like:

- ``pending_config[6]`` and ``status_hold[46]`` load like bit 5 and bit 40, through
  the spare's multiplexer on the enable found behind the ``a22oi`` of those bits.
- ``config_hold[6]`` has three sources. Bit 5's next state is
  ``H & Q | U & ring_q | P & pending``, built from a ``nand2`` of a ``nand2`` and an
  ``a22oi``, and the script takes ``H``, ``U`` and ``P`` from there. Bit 6 is an
  ``and2``, an ``a21oi`` and two ``nand2``.
- ``fetched[6]`` loads like bit 5, ``hold_means`` at every apply like ``enable``,
  ``snapshot[46]`` on ``u_config.push_start`` and ``frame_hold_means`` at the frame
  start like ``frame_size[0]``. The last two of these reset with the core.
- Ring register bit 6 captured 0 before, so an ``a21oi`` and an inverter add
  ``ring_capture & status_hold[46]`` to its old next state.
- The push start becomes ``push_start | (hold_means ^ snapshot[46]) & out_of_reset &
  !push_req & !push_release & !push_ack_sync``: an ``xor2``, two ``nor2``, two
  inverters, an ``and2`` and an ``a21oi``. The old start moves to a net of its own
  and the new one keeps the name ``u_config.push_start`` and every load.
- The mean select. ``mean_loading`` and its complement reach the means' inputs
  through 13 gate pins whose cones end only there, and also the rotation's clock
  gate, the load's step count and the scan path. Those 13 pins (2 true, 11
  complemented) take ``mean_loading & !frame_hold_means`` and its complement from an
  inverter, a ``nand2`` and an inverter, the 11 through two spare ``buf_4``.
- A full net is met in its buffer tree, at the nearest net of the same sense with a
  load to spare (reset trees have inverter pairs).
- Each used flip-flop follows, in the chain of its clock, the nearest flip-flop whose
  output feeds the next one's scan input.

.. list-table:: Spares used
   :header-rows: 1

   * - cell
     - used
     - for
   * - ``sdfrbpq_1``
     - 7
     - three ``ring_clk`` registers from clusters ``ring0`` to ``ring2``, four ``clk``
       registers from ``north1``, ``north2`` and ``centre0``
   * - ``mux2_1``
     - 6
     - the load multiplexers but ``config_hold[6]``'s
   * - ``inv_1``
     - 5
     - capture, push, mean select
   * - ``a21oi_1``
     - 3
     - ``config_hold[6]``, capture, push
   * - ``nand2_1``
     - 3
     - ``config_hold[6]``, mean select
   * - ``and2_1``, ``nor2_1``, ``buf_4``, ``xor2_1``
     - 2, 2, 2, 1
     - ``config_hold[6]`` and push, push, mean select, push

31 spares are used, 95 nets rerouted, and two tie nets keep no load. No cell is
added, moved, resized or removed, and no fill is touched, so the masks that change
are the routing layers and their vias, Metal1 to TopMetal1 with Via1 to TopVia1;
Activ, GatPoly, the implants and Cont are unchanged ([frozen] base_layers). The
script and the finishing stage take about 25 s and a minute at 4 threads. Scan
chains 1 and 2 grow by one flip-flop, chain 3 by two and chain 8 by three.

Worst paths into the ECO's endpoints (``make metal-paths``, layout tool with its own
parasitics):

.. list-table::
   :header-rows: 1

   * - endpoints
     - setup, slow (ns)
     - hold, fast (ns)
   * - the seven new registers
     - +6.31
     - +0.30
   * - ring register bit 6 and its neighbours
     - +17.59
     - +0.27
   * - the means' inputs (56)
     - +1.34
     - +0.29
   * - push logic and snapshot (48)
     - +2.10
     - +0.25
   * - scan inputs of the used flip-flops and their successors
     - +5.96
     - +0.20

.. image:: ../doc/images/pca_top_metal_spares.png

Sign-off and checks
-------------------

Each level was signed off once its layout was final, in one build folder, with
``signoff run signoff/NAME.toml -j 8`` (tile) or ``-j 12`` (tops) and ``--record``:

.. list-table::
   :header-rows: 1

   * - configuration
     - commit of the scripts
     - verdict
     - setup (ns)
     - hold (ns)
     - power (mW)
   * - ``pca_tile_spare``
     - e68fdd8
     - SIGNOFF PASS, 29 checks
     - +0.210
     - +0.086
     - 17.56
   * - ``pca_top_spare``
     - e68fdd8
     - SIGNOFF PASS, 31 checks
     - +0.161
     - +0.067
     - 121.5
   * - ``pca_top_metal``
     - 50d9e85
     - SIGNOFF PASS, 32 checks
     - +0.161
     - +0.067
     - 121.5

Two whole runs failed on the way, and both are above: the spare top's clocks (the
leaf slew of ``south11``) and the ECO's electrical check::

    FAIL  electrical   18 of 19 items passed, 196 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

One used flip-flop's scan enable had been joined to the ``scan_en`` port's own net,
which had a load to spare. The ECO now never gives a load to a net that holds a
port, and takes the nearest net of the buffer tree behind it instead.

The ECO's sign-off counts 90 nets rerouted (the script's list has 84 and the two
emptied tie nets); its [frozen] table keeps the base layers and the clock tree with
no exception, and its three planted faults each fail the bench's ``hold_means`` run
(frame 3's and frame 4's results, and the status after the field was set alone).

``make checks-spare`` first failed its flat check in shift mode::

    FLAT FAIL shift slow: build/checks-spare/flat_timing/shift_slow.txt: scan_en reaches
    no timed path at 158 of 18728 scan enables, such as spare_centre0_ff0/SCE

The 158 are the spare flip-flops of the four tiles (88) and the top (70), whose
scan enables are tied low by design. The check now counts an enable on a
``spare_*`` instance driven by a ``tielo`` apart and names the count in its report.
Then both passed:

.. list-table::
   :header-rows: 1

   * - check
     - spare top
     - metal-only ECO
   * - scan shift, top
     - 9 chains, 18,331 flip-flops
     - 9 chains, 18,338 flip-flops
   * - four-state simulation
     - 13 control outputs and ``out_valid`` known, at both levels
     - the same
   * - flat timing, func setup and hold, shift hold
     - +0.203, +0.084, +0.084 ns
     - +0.203, +0.085, +0.085 ns
   * - tile port budgets, least margin
     - 0.379 ns (``rot_x``)
     - 0.379 ns (``rot_x``)
   * - pipeline stages, least
     - +0.203 ns (angle stage 16)
     - +0.203 ns (angle stage 16)
   * - SRAM clock lead, slow corner
     - 0.520 to 0.858 ns
     - 0.520 to 0.857 ns

``make bench-earlier`` then ran the benches of releases 1.1 and 1.2 (lock, design
and bench of ``pca_top`` and ``pca_top_eco``, each PASS) and the snapshot assertion
on both releases with its bad input (``CHECK PASS snapshot assertion: fails on
release 1.1, holds on release 1.2``, and the swapped logs refused). CI on a fresh
clone of 4921630 passed in 15.5 min.

Hand-off
--------

``make handoff`` took the top's views from ``build/flow/top_metal`` and the tile's
from ``build/flow/tile_spare``. All twelve level, mode and corner cases read back
(for example ``READBACK PASS pca_top func fast: setup 2.6382 ns, hold 0.0965 ns``),
and ``make handoff-selftest`` refused all 13 bad hand-offs. The manifest names no
release run, since release 1.3 has none yet.

Release runs
------------

In the same build, ``signoff run signoff/NAME.toml --release --out
build/signoff-release/NAME`` gave ``SIGNOFF PASS pca_tile_spare: 30 passed``
(-j 6) and ``SIGNOFF PASS pca_top_metal: 33 passed`` (-j 8), each with its figures
within 2% of the rows recorded above.

Clean run
---------

The clean ``make signoff`` of release 1.3, on a new clone of commit 356e3e7 with an
empty build folder, and ``signoff run --release`` on ``pca_tile_spare`` and
``pca_top_metal`` of that build all gave SIGNOFF PASS, with the same figures and the
same layouts as above (run record "Release sign-off: one clean build and run at both levels",
section Release 1.3).

The kit's extra rules
---------------------

``make drc-extra`` runs the kit's DRC script on the ECO's GDS with the front- and
back-end tables off, so that it runs the main deck's remaining tables (pins,
forbidden layers, off-grid and angle checks) and then the extra rule deck
(``sg13g2_maximal``), each on one core. The main deck took 41 min (10:17 to 10:58)
and gave 1,024 markers, all ``metal1_pin_Offgrid`` on the Metal1 pin shapes of the
kit's pixel SRAM cell ``RM_IHPSG13_1P_256x64_c2_bm_bist``, none in a cell of the
design. They are listed here and not fixed, since the cell is the kit's and its GDS
is taken as it ships.

The extra rule deck then ran from 10:58 in deep mode on one core (5.6 GB) and wrote
nothing past its set-up lines in 1 h 42 min, and was stopped at 12:40.

Where its time goes. The deck derives all of its 573 layers before its first rule.
A copy with a log line after each derivation, run on the same GDS with four threads,
showed it: after 64 min it had derived the layers up to line 1950 of the deck's
2021, and one derivation, ``size_Cont`` (contacts grown inside the unconnected
Activ in 29 steps of 0.21 um up to 6 um, read only by the latch-up rule LU.d), had
taken 35.6 min of that; the next longest took under 2 min. It was stopped there.

The split run. ``scripts/drc_extra_split.py`` writes one deck a rule family from the
installed deck at run time: the deck's own set-up, only the derived layers that the
family's rules read (found by name, transitively, in the deck's order), the rules
with their switch blocks and the closing count, with no rule changed; 272 rules in
47 parts. ``make drc-extra-parts`` runs the parts in deep mode, one thread each,
with a time-out a part, and ``scripts/drc_extra_report.py`` tables them: a part
counts as finished only if every one of its rules printed its count and the counts
agree with the report's markers. Its bad inputs (a part timed out, a rule without a
count, a marker, a deck line that is not understood) are refused
(``make selftest-drc-extra``).

The first split run, three parts at a time from 13:16 (95 min), beside the clean
sign-off: 46 parts, 267 rules, finished with 0 markers. The longest were pSD (16
rules, 27 min), Cnt (13 min), CntB (9 min), M1 (9 min), Gat (7 min) and NW (6 min);
most took under two minutes. The latch-up part (LU.a, LU.c, LU.c1, LU.d, LU.d1) did
not finish in its hour; KLayout did not stop on the time-out's TERM and was killed
(the runner now sends a KILL a minute after the TERM). The same part in flat mode
on two threads, tried beside it, had written nothing after 90 min (6.7 GB) and was
stopped. The latch-up part then ran again alone in deep mode with three hours
(``make drc-extra-rerun DRC_EXTRA_PARTS=LU DRC_EXTRA_TIMEOUT=10800``): its
``size_Cont`` took 41 min (14:52 to 15:33), the derivations after it reached
``devExclud`` at 15:45, and the next, ``Abut_PWell_Tie_NAct`` (the N+ Activ that
touches an abutted substrate tie, read only by LU.c1), had not ended at 16:24, when
the part was stopped so that each latch-up rule could run on its own.

The latch-up rules one part a rule (``make drc-extra-rerun DRC_EXTRA_BY_RULE=LU
DRC_EXTRA_PARTS="LU_a LU_c LU_c1 LU_d LU_d1" DRC_EXTRA_JOBS=5
DRC_EXTRA_TIMEOUT=6000``, from 16:24, deep mode, one thread each, beside CI):

.. list-table::
   :header-rows: 1

   * - rule
     - what it checks
     - wall time
     - markers
   * - LU.a
     - P+ Activ in NWell within 20 um of an NWell tie (grown in 200 steps of 0.1 um)
     - 54 min
     - 0
   * - LU.c
     - abutted NWell tie extends at most 6 um beyond a contact
     - 24 min
     - 0
   * - LU.c1
     - abutted substrate tie extends at most 6 um beyond a contact
     - 94 min
     - 0
   * - LU.d
     - NWell tie Activ extends at most 6 um beyond a contact
     - 42 min
     - 0
   * - LU.d1
     - substrate tie Activ extends at most 6 um beyond a contact
     - 40 min
     - 0

LU.c1's derivation ``Abut_PWell_Tie_NAct`` took 82 min (16:29 to 17:51) and the rule
then ended at 17:58. So all 272 rules of the extra deck ran on the release 1.3 top,
with 0 markers, and the table of the split run reads (``report.txt``, last lines)::

   parts 51, finished 51, rules 272, wall seconds summed 21445
   markers 0
   DRC-EXTRA PASS every part finished without a marker

The whole deck took about 6 h of one core, split in 51 parts; its longest part,
LU.c1, took 94 min. Every run of the extra rules read the ECO's GDS of the build
above, whose records equal those of the clean run's GDS but for the date fields
(run record "Release sign-off: one clean build and run at both levels", section
Release 1.3).

Nets rerouted
-------------

The ECO's script lists 84 nets whose pins changed: 22 new nets between the used
spares (``eco_hold_*``), 20 spare tie nets that lost loads, and these 42, the
new registers' output nets named after them and the nets of the base that gained
or lost a pin (sign-off counts 90 nets whose wires changed):

``u_ring.pending_config[6]``, ``u_ring.ring_q[6]``, ``u_ring._062_``,
``u_ring.config_hold[6]``, ``u_ring._014_``, ``u_ring._015_``, ``u_ring._016_``,
``u_config.fetched[6]``, ``u_config._014_``, ``u_config.hold_means``, ``_1358_``,
``net67098``, ``u_config.snapshot[46]``, ``u_config.push_start``,
``u_ring.status_hold[46]``, ``u_ring._076_``, ``net74108``, ``u_ring._176_``,
``_1364_``, ``u_config.push_release``, ``u_config._003_``,
``u_config.out_of_reset``, ``u_ingest.frame_hold_means``, ``_3122_``, ``net71984``,
``u_ingest.mean_loading``, ``u_ingest._0004_``, ``net63231``,
``u_ingest.mean_update_n``, ``u_ingest.mean_update``, ``u_ring.ring_q[5]``,
``net67495``, ``u_ring.ring_q[55]``, ``net67493``, ``_0314_``, ``net66669``,
``_1342_``, ``net67465``, ``u_config.snapshot[45]``, ``net67510``,
``u_ring.status_hold[26]``, ``net67524``.

Repeatability
-------------

Run again at 4 threads into folders of their own, the spare stage of the top and the
metal-only ECO wrote databases equal byte for byte to those above
(``spare.odb`` md5 ``acf0ca44...``, ``metal.odb`` md5 ``6e1cafec...``), and the tile's
spare stage, run again after a change of the script that did not touch the tile,
gave the same database, so its finishing stage was kept.
