Bench: a four-run bench, withdrawn
==================================

The bench's eight runs take 47 to 76 s together in Verilator, by the load, against the
40 s that the sign-off command asks for, since gate-level simulation and
mutants repeat them. A profile of one run (Verilator's ``--prof-cfuncs``)
put 40% of the time in the design's logic, 51% in the simulator's scheduling
and the kit's clock gate model over about 240 gated clocks, 2% in the SRAM
models and 3% in the bench, so only fewer cycles can help.

Commit cf6c1f4 replaced the runs means, stream, core_reset, ring_reset and
power_on by one run, frames, which decomposes four frames instead of twelve,
and shortened the reset sweeps. Commit 8a6ef4c added a fourth frame in a row
after the last core reset, which a second draw of the top's mutants needs for
the output queue's last entry. Both were measured with ``signoff run
signoff/pca_top.toml --only lock,design,bench,coverage,mutants``.

.. list-table::
   :header-rows: 1

   * - figure
     - eight runs
     - four runs
   * - cycles of all runs
     - 2,621,792
     - 1,476,377
   * - run time, busy machine
     - 67 to 77 s
     - 51.1 s
   * - run time, idle machine
     - 55.5 s
     - 38.6 s
   * - coverage, lines and branches
     - 99.7%, 99.0%
     - 99.7%, 99.0%
   * - top mutants, sign-off draw
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - top mutants, ``--seed 2``
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - tile mutants, whole tile sign-off at ``-j 12``
     - 26 of 30, 15 of 20 (PASS)
     - 25 of 30, 15 of 20 (FAIL, 85% needed)

The tile's whole sign-off on the four runs failed ``mutants``:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 879 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 2 (all): rtl/pca_tile_accumulator.sv:50:
           u_accumulator.g_row[7].sums_q[148] inverted (Yosys's $dff, pin Q, bit 4 of 48)

On the eight runs the same mutant is caught by the means run. Why the frames
run misses it was not found in this session. The other survivors of both runs
(unreset or stuck accumulate and drain flags of the tile, and one partial
product sign) are the same in both, and an earlier whole run of the tile on the
eight runs, on a less loaded machine, caught or proved all of them. The mutant
check counts a proof still undecided after about a minute as a survivor, so its
count depends on the machine's load.

The eight runs were restored unchanged (commit 2e8d819), the tile passed its
whole sign-off on them again, and the run time stays in ``signoff/pending``.
The four-run bench stays in the history as the starting point for a shorter
bench that keeps the means run's check.
