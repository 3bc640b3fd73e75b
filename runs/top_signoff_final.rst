Top, whole sign-off passed
==========================

The second whole run of the sign-off command on ``signoff/pca_top.toml``, with
``-j 12 --record``, on the top as the flow of commit a64a758 builds it (the
port buffers on the scan controls and the SRAM branch asked for 0.6 ns), the
bench and RTL of commit 2e8d819 and the tile's GDS that passed its own whole
run just before (:doc:`tile_signoff_final`). It took 21 minutes.

.. code-block:: text

   PASS  bench        12 of 12 items passed, 72 s
   PASS  slack        45 of 45 items passed, 200 s
   PASS  gatesim      16 of 16 items passed, 478 s
   PASS  equiv        6 of 6 items passed, 684 s
   PASS  rtl          6 of 6 items passed, 808 s
   PASS  mutants      2 of 2 items passed, 902 s
   PASS  ir           2 of 2 items passed, 1056 s
           note: static, with ideal supplies: VDD at the 1608 points of
           power.sources; VSS at the 1596 points of power.sources
   PASS  lvs          12 of 12 items passed, 1249 s
   PASS  drc          3 of 3 items passed, 1268 s
           note: the kit's extra rules were not run: decks.extra_rules is false
           in a design of over 10,000 cells
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS pca_top: 30 passed; not applicable: frozen, rebuilt, faults,
   record

Against the first whole run (:doc:`top_signoff_first`), which failed grid, ir,
structure, rtl, equiv and lvs and was stopped in drc:

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - cause and fix
     - this run
   * - grid, ir
     - no supply pin
     - TopMetal1 straps made the block's pins (:doc:`top_supply_pins`), drop
       fed at a chip grid's crossings (:doc:`top_ir_feed_points`)
     - pass, worst drop 0.14%
   * - rtl, equiv
     - [[inserted]] named tile pins
     - the top's scan ports only, with the tiles' scan inputs held at 0 in the
       functional comparison
     - pass
   * - structure
     - 8 unread sample bits
     - listed under [[allow]] with the interface's reason
     - pass
   * - electrical
     - pass
     - 2.70 ns of slew on ``test_mode`` appeared after the supply pins; port
       buffers on the scan controls
     - pass
   * - lvs, levels
     - tile not signed off on its GDS
     - the tile's whole run on its final GDS
     - pass
   * - drc
     - stopped after 38 minutes in the extra rules
     - extra rules left out, as a release of this size does
     - pass, 0 markers

Figures (runs/signoff.csv): setup slack +0.286 ns at the slow corner, hold
slack +0.069 ns at the fast corner, 120.2 mW on the workload (tiles and SRAMs 86.1 mW,
tiles 17.3 mW each from the tile's own run, so an estimate), static drop
1.70 mV (0.14%), 35,308 synthesized and 51,313 placed cells at the top, cell
area 879,919 um2, 7,802 mm of signal wire, 0 router and DRC markers. Coverage
99.7% of lines and 99.0% of branches; mutants 28 of 30 and 18 of 20, with the
survivors answered in the verification plan.

Not run or not judged here: the kit's extra DRC rules at the top (the tile ran
them), its density rules, and current density. The slack check times the tiles
by their Liberty views; flat timing across both levels is the project's own
check (``make check-flat-timing``: setup +0.476 ns, hold +0.073 ns).

On the four-run bench
---------------------

With the four runs and the quiet stream frame (:doc:`bench_cut`, commit
e71bf94), and after the tile's pass on the same bench, the top passed a third
whole run, ``-j 12 --record``, on the same layout:

.. code-block:: text

   PASS  bench        8 of 8 items passed, 53 s
           note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      8 of 8 items passed, 348 s
   PASS  mutants      2 of 2 items passed, 915 s
   PASS  lvs          12 of 12 items passed, 1313 s
   PASS  drc          3 of 3 items passed, 1314 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS pca_top: 30 passed; not applicable: frozen, rebuilt, faults,
   record

Coverage (99.7% of lines, 99.0% of branches), mutants (28 of 30 and 18 of 20,
the same four survivors) and every layout figure equal the run above; the
record in ``runs/signoff.csv`` is unchanged.
