Tile, whole sign-off passed
===========================

The second whole run of the sign-off command on ``signoff/pca_tile.toml``, with
``-j 6 --record``, after the matrix unit's assertion change (commit d239698) and
on the tile as routed at that time by the flow with the widened column stack
(uncommitted flow scripts, committed next as the top's routability work). It
took 40 minutes.

.. code-block:: text

   PASS  gatesim      16 of 16 items passed, 1239 s
   PASS  power        3 of 3 items passed, 1410 s
   PASS  ir           2 of 2 items passed, 1442 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pca_tile: 27 passed; not applicable: frozen, macros, rebuilt,
   levels, goals, faults, record

Figures (runs/signoff.csv): setup slack 0.971 ns, hold slack 0.078 ns, power
17.3 mW on the workload, 15,915 synthesized cells, cell area 333,634 um2 on a
core of 526,243 um2, 991 mm of signal wire.

Against the first run (:doc:`tile_signoff_first`) gate-level simulation now
passes, since no assertion looks back across a reset, and the record holds
the tile's figures.

The tile's databases were rebuilt by the flow while the run went on (the GDS
at 00:43, after the run began at 00:34; the DEF was unchanged), and the flow
went on changing the tile after the run. The verdict therefore stands for the
layout of that time only, and the tile is signed off again on the final
layout before the top's check of its levels can pass.
