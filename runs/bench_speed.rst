Bench run time: profile of the four runs
========================================

The four runs took 45 s together in ``signoff run signoff/pca_top.toml --only
lock,design,bench -j 4`` on a lightly loaded machine, against the 40 s that the
sign-off command asks for, and 50 to 52 s in CI and on busier machines. We
profiled the workload run, built exactly as the sign-off command builds the
bench, with perf for time and with callgrind for instruction counts, which
repeat exactly whatever else the machine runs.

Where the time goes
-------------------

The workload run has 1,662,690 time steps: two clk edges in each of its 700,078
cycles and 262,500 ``ring_clk`` edges. Every time step takes four passes of the
simulator's active region, two of them empty, and every pass evaluates all of
about 290 triggers, nearly all of them the rising edges of the design's gated
clocks. This share is fixed by the RTL and by the build options of the sign-off
command.

.. list-table:: Instructions of the workload run (callgrind)
   :header-rows: 1

   * - part
     - before
     - after
   * - triggers of the active region, mostly gated clock edges
     - 15.70 G (26.1%)
     - 15.70 G
   * - tile logic, four instances
     - 13.78 G (22.9%)
     - 13.78 G
   * - the simulator's dispatch of its regions
     - 7.52 G (12.5%)
     - 8.44 G
   * - top logic in the NBA region, the bench's clk processes included
     - 7.33 G (12.2%)
     - 7.33 G
   * - clock gate latches and other logic of the active region
     - 6.17 G (10.2%)
     - 6.18 G
   * - resuming waiting processes of the bench
     - 4.80 G (8.0%)
     - 2.31 G
   * - RTL assertions (sampling and enable checks)
     - 3.12 G (5.2%)
     - 3.12 G
   * - SRAM models
     - 0.31 G (0.5%)
     - 0.31 G
   * - other
     - 1.50 G (2.5%)
     - 1.20 G
   * - total
     - 60.24 G
     - 58.38 G

The SRAM models are not slow. The bench's own code is small. It formats text
only for errors and notes, and its random numbers take 0.03% of the
instructions.

The one bench cost that stood out is the scheduling of its waits. Each
``wait (expression)`` and each distinct event control gets its own trigger and
its own list of waiting processes, and the simulator polls every such list in
every pass of the active region whether a process waits on it or not. The bench
had 23 of them, 17 of which were waits on expressions (``source_wait`` alone
gave ten, one per call). They cost 76 million polls in the workload run.

Change
------

The seven waits on expressions now test their condition again on one event,
``cycle_updated``, which the sink's clk process fires in every cycle. The
waiting processes resume after all clk processes of that edge have run, so a
wait ends in the same time step as before. The bench now has seven such lists,
and the scheduling share fell from 8.0% to 4.0% of the instructions. The
dispatch grew by 0.9 G because the simulator's trigger words were laid out
anew, so the net saving is 3.1% of the instructions of the workload run (2.4%
in ``status``).

The stimulus and the responses are unchanged. A monitor bound to the ports of
``pca_top`` in a build of our own, which hashes every port with the time at
every edge of both clocks and both resets, gave the same hash and sample count
for the bench before and after in all four runs:

.. code-block:: text

   == +test=workload     BENCH PASS  PORTS hash 5163c9b4d0bcf4e6 samples 1662689
   == +test=frames       BENCH PASS  PORTS hash 0d31cdd9292cd922 samples 1602154
   == +test=reset_sweep  BENCH PASS  PORTS hash 765ed809b323f6ec samples 185009
   == +test=status       BENCH PASS  PORTS hash ddb7f7643789951c samples 57170

Result
------

The sign-off command measured the changed bench five times with ``--only
lock,design,bench -j 4``, on the machine at a load of 1 to 4 from other work,
and once more inside each level's run with coverage and mutants:

.. list-table:: Seconds of each run, as the sign-off command reports them
   :header-rows: 1

   * - run
     - top, before
     - top, after
     - top, after
     - top, after
     - tile, after
     - tile, after
   * - ``workload``
     - 22.8
     - 17.5
     - 23.0
     - 21.9
     - 16.7
     - 18.2
   * - ``frames``
     - 19.3
     - 16.0
     - 18.1
     - 22.4
     - 18.1
     - 16.8
   * - ``reset_sweep``
     - 2.2
     - 1.4
     - 2.1
     - 2.2
     - 2.3
     - 2.2
   * - ``status``
     - 0.7
     - 0.5
     - 0.8
     - 0.8
     - 0.9
     - 0.9
   * - total
     - 45
     - 35.3
     - 43.9
     - 47.4
     - 37.9
     - 38.0

With coverage and mutants running beside them the totals were 40.5 s (top) and
33.1 s (tile). The spread comes from the load, not from the bench. Six rounds
of both benches, built as the sign-off command builds them and run four at a
time in turn, gave a median of 43.9 s before and 42.5 s after, with each
ranging from about 35 s to 51 s. The 3% that the instruction counts show is
real but lies within that spread, and CI, which measured 50 s before, should
measure about 3% less under the same load. The bench section of ``design.json``
now declares 47 s, the largest total measured here.

The bench is not under 40 s with margin, and no change inside the bench can
make it so. What is left of the bench's own share is mainly the scheduling
above (4.0%, of which the two clock generators take 1.2%). The simulator merges
the bench's clk processes with the design's logic, so they were not counted
apart. The rest follows from the cycles and from the design's structure under
the simulator: about 240 gated clocks, whose edges are evaluated as triggers in
every pass, and the kit's clock gate latch. The cycles are fixed by the
workload's 16,384 pixels and by the five decompositions of 107,387 cycles each
that the checks need (:doc:`bench_cut`).

What would still help, and was not done:

* Stopping ``ring_clk`` while the host is idle would remove 16% of the time
  steps. Each of them costs at least the four passes over all triggers, so we
  estimate 5 to 7% of the time. The interface gives ``ring_clk`` as a 40 ns
  clock asynchronous to clk, and the core fetches repeatedly while it waits for
  a frame, so this would change the stimulus that the runs are meant to apply.
  A trial with the clock held during the workload's ingest read a stale busy
  status, as expected.
* Replacing the two reset checks that wait 1 ns after a falling reset, and the
  waits on the rising clk edge, would remove three more lists, about 1.5%.
* A design with fewer gated clocks, or the simulator built with other
  options, is outside the bench.

Not checked
-----------

Instructions were counted for the workload and ``status`` runs only. The wall
times above were not taken on an idle machine, and CI was not rerun.
