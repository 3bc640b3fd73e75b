Tile, first whole sign-off
==========================

The first whole run of the sign-off command on ``signoff/pca_tile.toml``, on
the routed tile of commit 4de3560 with the RTL of commit 07698cd (before the
matrix unit's assertion change), with ``-j 6``. It took 35 minutes.

.. code-block:: text

   PASS  design, size, structure, placement, antenna, grid, crossings, equiv,
         bench, lvs, routing, rtl, parasitics, electrical, corners, slack,
         constrained, clocks, exceptions, sdc, coverage, drc, power, ir, mutants
   FAIL  gatesim      14 of 16 items passed, 1453 s
         fail synth/test=power_on,...: fails from seed2: %Error: pca_matrix.sv:133:
         Assertion failed in pca_tb.dut.u_matrix: Jacobi start is not 337 cycles
         after accum_done
   ERROR record       runs/signoff.csv has no row for pca_tile
   SIGNOFF FAIL pca_tile (not signed off): 26 passed; failed: gatesim, record

Figures: setup slack 0.725 ns, hold slack 0.086 ns, clock latency 1.046 ns,
skew 0.100 ns, port skew 0.047 ns, clock pin slew 70 ps at the typical corner,
power 17.1 mW on the workload, static drop 0.046% against the tile's 1%,
utilization 63.0% after routing, 18,726 placed cells, no router violation,
100% of lines and branches covered.

The gate-level failure is not in the tile. The run power_on starts from a
random state, and an assertion of the matrix unit looked back 337 cycles with
``$past``, into the random state before the reset, where ``accum_done`` happened
to be 1. The two assertions of that form were removed (commit d239698); the
bench's frame count against the model holds the same latencies. The record
check needs one run with ``--record`` and the file committed.
