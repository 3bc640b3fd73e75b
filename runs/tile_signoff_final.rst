Tile, whole sign-off on the final layout
========================================

The third whole run of the sign-off command on ``signoff/pca_tile.toml``, with
``-j 8 --record``, on the tile as the flow of commit 94a7762 builds it (the
outline of the new column stack, 1,152.48 x 464.94 um). The flow was run from a
clean stamp first (``make finish-tile``, 4 threads) and nothing wrote to the
tile's build folder during the run. It took 19 minutes.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 180 s
   PASS  lvs          9 of 9 items passed, 336 s
   PASS  bench        11 of 11 items passed, 374 s
           note: the runs took 77 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      16 of 16 items passed, 972 s
   PASS  ir           2 of 2 items passed, 988 s
   PASS  mutants      2 of 2 items passed, 993 s
   PASS  drc          3 of 3 items passed, 1126 s
   SIGNOFF PASS pca_tile: 27 passed; not applicable: frozen, macros, rebuilt,
   levels, goals, faults, record

Every figure equals the earlier pass (:doc:`tile_signoff_pass`): setup slack
+0.971 ns at the slow corner, hold slack +0.078 ns at the fast corner, 17.3 mW
on the workload, static drop 0.04%, 0 DRC markers, and the record in
``runs/signoff.csv`` is unchanged. The flow repeats exactly at a fixed thread
count (a rerun of the clock-tree stage gave the same database byte for byte),
and the tile's settings (flow/tile/) have not changed since that pass.

This GDS is the one that the top merges, so the top's ``levels`` and ``lvs``
checks can now find the tile's pass.

Once more on the same bench
---------------------------

A shorter bench failed the tile's mutants (:doc:`bench_cut`) and was withdrawn.
The tile then passed a fourth whole run, ``-j 12 --record``, on the bench, RTL
and layout above (commit 2e8d819, whose pending list was reworded after the
run):

.. code-block:: text

   PASS  gatesim      16 of 16 items passed, 584 s
   PASS  mutants      2 of 2 items passed, 785 s
           note: survivor 0 (all): rtl/pca_tile.sv:71: accumulate_q is never reset
   SIGNOFF PASS pca_tile: 27 passed; not applicable: frozen, macros, rebuilt,
   levels, goals, faults, record

The mutant check caught 26 of 30 and 15 of 20 this time, against all of them
in the run above. The draw comes from the unchanged RTL, so the difference most
likely lies in the check's proofs that a mutant changes no output, which count
a proof still undecided after about a minute as a survivor; this run had twelve
jobs on the machine. That was not confirmed. The other figures are unchanged.

On the four-run bench
---------------------

With the four runs and the quiet stream frame (:doc:`bench_cut`, commit
e71bf94) the tile passed a fifth whole run, ``-j 12 --record``, on the same RTL
and layout:

.. code-block:: text

   PASS  bench        7 of 7 items passed, 52 s
   PASS  gatesim      8 of 8 items passed, 440 s
   PASS  mutants      2 of 2 items passed, 851 s
   SIGNOFF PASS pca_tile: 27 passed; not applicable: frozen, macros, rebuilt,
   levels, goals, faults, record

The runs took 39.7 s together, coverage is 100% of lines and branches, and the
mutant check caught 26 of 30 and 15 of 20, with the nine survivors of the run
before. The layout's figures are unchanged.
