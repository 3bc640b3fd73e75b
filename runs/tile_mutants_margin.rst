Tile mutants: why one run caught all fifty
===========================================

The tile's mutant check caught 30 of 30 and 20 of 20 in the whole tile run of
04:07 (eight-run bench, ``-j 8``) and 26 of 30 and 15 of 20 in every later run
on the same RTL: at 06:55 on the same eight runs and at 08:15 on the four runs
(:doc:`tile_signoff_final`). The bar over all modules is 26, so the later
figure sits on it. That record put the difference down to proofs that stayed
undecided on a busier machine. The logs of the 08:15 run show that the proofs
are not the cause.

Cause
-----

Every survivor's proof is decided in under 0.2 s, far inside its 20 s limit.
Seven find a difference with the tile's inputs free, two stop at the solver's
conflict limit, which is a count and not a time:

.. code-block:: text

   proof0.log    Output 0 of miter "proof_proof_miter" was asserted in frame 1.
   proof8.log    Output 0 of miter "proof_proof_miter" was asserted in frame 0.
   proof93.log   Output 0 of miter "proof_proof_miter" was asserted in frame 4.  Time = 0.17 sec
   proof7.log    No output failed in 4 frames.  Time = 0.15 sec
                 Reached local conflict limit (500).
   proof97.log   Reached local conflict limit (500).

No proof outcome depends on the load, so no run could have replaced these nine
as proved. The check's report of 08:15 also says ``0 others proved equivalent``.

What does depend on the load is the time limit of the mutant runs. The check
runs the unmutated bench first and gives every mutant run a time limit from it,
and a run that reaches its limit is counted as a hang, which counts as caught.
The CPU time limits stand in the run scripts. In the 08:15 run they were:

.. code-block:: text

   bench0/test=workload.sh   ulimit -S -t 129    (unmutated: 23.8 s and 25.0 s)
   bench0/test=frames,...sh  ulimit -S -t 135    (unmutated: 25.1 s and 22.8 s)

The check's own parallel jobs stretched the mutant runs to 1.6 to 3.8 times
the unmutated ones. The survivors' ``frames`` runs used 39.6 to 76.5 s of CPU
(mutants 0 and 8) against 135 s, and the slowest caught mutant's workload run
91.0 s against 129 s. The run of 04:07 shared the machine with the gate-level
simulations, power, LVS and DRC of the same whole run, and its bench alone took
77 s against 55.5 s on the idle machine. A survivor whose run reaches its limit
under such a load is counted as caught, and this is the only way in which a
load can turn a survivor into a catch. The 30 of 30 and 20 of 20 are therefore
most likely the nine survivors stopped at their time limits. That could not be
confirmed: the run's mutant folder was overwritten by the next whole run, so
its verdict lines can no longer be read, and nine survivors all stopped needs
runs at about five times their unmutated time, more than the 08:15 load gave.

Margin
------

The figure with every run completing is 26 of 30 and 15 of 20, and it repeats,
because the simulation and the proofs are deterministic. Load can only add
time-out catches, so it cannot pull the count under 26. The margin over all
modules is nevertheless zero, because the four survivors of that draw (0, 7, 8
and 25) cannot be caught. The faster bench (:doc:`bench_speed`) shortens the
unmutated and the mutated runs alike and does not change this.

To see whether any survivor reaches a tile output under the top's drive, we
applied each of the eight survivors that the verification plan argues by hand
to a copy of the RTL, bound a monitor to the outputs of every tile instance
that hashes ``out_data`` and ``out_valid`` in every cycle, and ran the four runs
with the check's own plusargs. Mutant 7 is proved and was not simulated.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - four runs
     - tile outputs, every cycle
   * - 0, 93
     - ``accumulate_q``, ``drain_q`` without reset
     - pass
     - equal in all four tiles
   * - 97
     - ``drain_stage2`` without reset
     - pass
     - equal
   * - 8
     - ``accumulate_stage1`` stuck at 1
     - pass
     - equal
   * - 90
     - ``accumulate_q`` stuck at 1
     - pass
     - equal
   * - 25, 100, 106
     - ``accumulate`` stuck at 1 in the clock gate enable of rows 7, 3 and 0
     - pass
     - equal
   * - 13 (caught, for comparison)
     - ``row_index_q[1]`` inverted
     - ``workload`` and ``frames`` fail
     - differ in all four tiles

No survivor changes a tile output in any cycle of the bench, so no test at the
top's ports can catch one under this drive, and their arguments stay in the
verification plan. These simulations were made outside the project, in a build
folder of their own, and are not kept as a check.

The tile's check on the bench with the waits on one event (``--only
lock,design,bench,coverage,mutants -j 4``, beside the top's) gave 26 of 30 and
15 of 20 again, with the same nine survivors and 100% of lines and branches.
Its limits came out at 192 s and 177 s, since the unmutated runs were measured
at a busier moment (36.4 s and 33.4 s), and the slowest survivor's run used
78.4 s.

Not checked
-----------

The time that the 04:07 load gave the survivors' runs was not measured, and
the check was not rerun under a load made for the purpose, so the cause of the
30 of 30 rests on the check's rules and on the 08:15 logs, not on that run's
own lines.
