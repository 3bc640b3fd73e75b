Bench: four runs instead of eight
=================================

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

On the eight runs the same mutant is caught by the means run. The other
survivors (unreset or stuck accumulate and drain flags of the tile, and one
partial product sign) are the same on both benches, and an earlier whole run of
the tile on the eight runs, on a less loaded machine, caught or proved all of
them; they are explained in the verification plan.

The eight runs were restored for a while (commit 2e8d819), and the tile and the
top passed whole runs on them.

Cause and fix
-------------

The inverted bit 4 of a tile sum adds or removes 16 at each of the two reads of
the register in every accumulation, so a block's error is a random walk of
steps of 16, a few hundred over a frame. The result only sees the sum shifted
right by the frame's exponent, 15 to 23 in every frame of both benches, so the
error shows only when it moves a sum across a multiple of 2^exponent. The means
run happened to move two sums across such a boundary (a change of -384 across
2^19, and of -512 across 2^17); no frame of the four runs did. The diagonal
frame, whose exponent is 15, cannot show it either, since its products are zero
and the steps cancel. A simulation of that mutant, with the bit inverted by
hand in a copy of the RTL, confirmed both: every run of the four-run bench
passed, and the eight runs' means run failed in frames 0 and 1.

The stream frame of the frames run now has samples within about 10 of the
previous frame's means (bands 5 and 20 stay constant), so its exponent is 0
and every bit of every sum reaches the result, at the same cycle count. With
the mutant, 495 of its first 528 result beats differ from the model; without
it, the run passes. Commit e71bf94 brings the four runs back with that frame.

.. list-table::
   :header-rows: 1

   * - figure
     - eight runs
     - four runs, quiet stream frame
   * - cycles of all runs
     - 2,621,792
     - 1,476,377
   * - run time in the tile's whole sign-off (``-j 12``)
     - 63 s
     - 39.7 s
   * - tile coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - tile mutants, whole tile sign-off at ``-j 12``
     - 26 of 30, 15 of 20
     - 26 of 30, 15 of 20, the same survivors
