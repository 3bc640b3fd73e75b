Release 2.0: the folded base and its power recovery
===================================================

Four layouts of both levels were routed on the way from the folded RTL to the power
target. Timing is the sign-off command's slack check (``--only slack,electrical``,
extracted wires, 5% OCV), power is ``make power`` (workload run, typical corner,
extracted wires), and clock slew is ``make check-clock-slew``. The power target is
105.26 mW, 85% of the 123.83 mW that the same measurement gives release 1.3
(run record "Power baseline: release 1.3").

.. list-table::
   :header-rows: 1

   * - layout (commit)
     - change
     - tile setup / hold
     - top setup / hold
     - clock slew, top, slow corner
     - power
   * - A (eceea2a)
     - releases 1.2 and 1.3 folded, spare stage, SRAM lead checked before routing
     - +0.189 / +0.109 ns
     - +0.161 / +0.075 ns
     - 127 pins over 0.18 ns, worst 0.432 ns
     - not measured
   * - B (88e97bf), "2.0 start"
     - buffer after each clock gate, clock tree slew repair
     - +0.114 / +0.114 ns
     - -0.192 / -0.029 ns
     - 2 pins over, worst 0.247 ns
     - 122.30 mW
   * - C (a337f95)
     - first gating round in the RTL, router repairs with sign-off's 5% derate
     - +0.292 / +0.102 ns
     - +0.193 / +0.053 ns
     - none over, worst 0.172 ns (tile 0.175 ns)
     - 108.84 mW
   * - D (599a4d1)
     - second gating round, power recovery in the ECO
     - +0.245 / +0.106 ns
     - +0.271 / +0.091 ns
     - see the project checks below
     - 106.76 mW

Clock slew. The first layout of the folded RTL read 127 pins of the top's clock
trees over the 0.18 ns that the trees are built to, the worst 0.432 ns, all inside
gated branches in front of the SRAMs: a clock gate comes in one size, and the tree
builder put each gated branch's first buffer, a ``buf_16``, at the centre of its
sinks. Moving that buffer beside its gate was not enough (0.478 ns at a ``buf_16``
input right beside the gate), so the clock tree stage now puts a ``buf_4`` after
every clock gate of the top before the tree is built, and sizes up the driver of
any clock pin over 90% of the limit after it (at the full limit in the ECO).

Router derate. Layout B then read +0.29 ns of setup in the router and -0.192 ns at
sign-off, at ``u_matrix.u_banks.g_port[12].capture_q`` to ``g_port[1].wdata_q``:
both ends sit behind clock gates, whose branches are now longer, and sign-off
derates clock and data paths by 5% where the router did not. The clock tree,
routing and ECO stages now time with the same derate (``signoff_derate`` in
``flow/corners.tcl``), and layout C closed with +0.193 ns at the top.

Power, by unit (mW over the whole workload run):

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.3
     - B, 2.0 start
     - C, first round
     - D, second round
   * - tiles: multipliers
     - 35.16
     - 34.86
     - 33.89
     - 34.74
   * - tiles: accumulators
     - 25.06
     - 24.95
     - 23.90
     - 21.79
   * - matrix banks and crossbar
     - 16.08
     - 16.07
     - 15.97
     - 15.88
   * - pixel buffer
     - 10.08
     - 10.15
     - 10.10
     - 10.05
   * - top: clock tree above the gates
     - 9.21
     - 8.32
     - 5.42
     - 5.90
   * - angle pipeline
     - 6.93
     - 6.99
     - 0.48
     - 0.47
   * - operand distribution
     - 4.11
     - 4.11
     - 4.03
     - 3.89
   * - tiles: clock tree above the gates
     - 4.28
     - 3.92
     - 3.52
     - 3.20
   * - ingest
     - 3.05
     - 3.07
     - 2.86
     - 1.96
   * - tiles: boundary registers and other logic
     - 2.98
     - 2.97
     - 2.92
     - 2.90
   * - sequencer
     - 1.73
     - 1.71
     - 1.52
     - 1.65
   * - tiles: rotator, table and spares
     - 3.12
     - 3.08
     - 3.20
     - 3.24
   * - ring, output, normalizer, spares, frame control
     - 2.02
     - 2.04
     - 1.03
     - 1.10
   * - total
     - 123.81
     - 122.24
     - 108.84
     - 106.77

By class, register clock pins fell from 33.26 to 25.09 mW and the clock tree above
the gates from 12.24 to 8.94 mW between B and C, while SRAM access stayed at 18.48
mW: every SRAM enable was already raised only for a used access, so candidate 4 of
the plan gave nothing. By phase, idle fell from 47.9 to 18.4 mW and decomposition
from 170.9 to 148.2 mW. The totals here are sums of the table's rows and differ from
the report's totals by rounding.

What was not done: isolating each accumulator set's share of the sum bus would save
about 6 mW over the four tiles, but synthesis puts the tile at 58.66% (per set) or
60.65% (per row), outside the floorplan's band of 58% +/- 0.5. The tile's boundary
registers (about 3.4 mW) stay ungated, as the plan asks. The clock tree's own depth
(15 levels from ``clk`` to a top register) was not changed.

Layout D, with the second round and the power recovery, draws 106.76 mW, 86.2% of
release 1.3's 123.83 mW, 1.50 mW over the 105.26 mW limit. The second round saved
2.1 mW where about 4.6 mW was expected: the accumulators fell by 2.1 mW and ingest by
0.9 mW, but the multipliers read 0.85 mW more on the new tile layout. The recovery
sized 1,404 cells down (and 126 up) at the top and none down in the tile, whose paths
have less than its 0.44 ns margin to spare; hold repair after it resized 324 cells and
added 1,848 hold buffers at the top and 125 in the tile, now that the router times hold
with the 5% derate too. The 944 delay cells of the final top draw about 0.1 mW. Sign-off's own figure (the tiles
counted by the tile's run) is 104.83 mW against release 1.3's 121.54 mW, also 86.3%.
In its whole runs of layout D, the tile and the top fail only the record check
(power, cell area and cell counts differ from the release 1.3 rows of
``runs/signoff.csv``), and the top also fails ``levels`` because the tile's report
fails that way; all other checks pass, the seven planted faults among them.

A third attempt aimed the clock tree at the 0.14 ns that the slew limit allows
instead of the libraries' 84 ps (``set_max_transition -clock_path`` in the clock
tree stage). Judged at the clock tree stage, it took the tile from 573 to 547 clock
buffers but the top from 1,424 to 1,732, its deepest path from 17 to 28 levels and its
latest latency from 2.67 to 3.80 ns, so it was dropped before routing.

The power target stays open with its best figure, 106.76 mW (layout D). What is left
in the data, largest first: isolating each accumulator set's share of the sum bus,
about 6 mW over the four tiles, which puts the tile at 58.66% against the floorplan's
band of 58% +/- 0.5; gating the tile's boundary registers (about 3.4 mW, 0.73 mW of it
in ``cs_cos_q`` and ``cs_sin_q``, whose data change at 0.001 of their edges), which
the plan keeps ungated; and the top's clock tree, 5.9 mW above the gates, whose depth
comes from balancing the top's registers against the tiles' own insertion delay.

Idle power (clock running, no frame open) and leakage, with their three largest
consumers, from the same measurements at the typical corner (1.20 V, 25 C):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - layout D
   * - idle power
     - 49.41 mW
     - 18.63 mW
   * - largest idle consumers
     - top clock tree above the gates 9.21, angle pipeline clock pins 6.82,
       ``u_tile1`` accumulator data 3.29 mW
     - top clock tree above the gates 5.90, ``u_tile1`` and ``u_tile0`` clock
       trees above the gates 0.80 mW each
   * - leakage
     - 0.031 mW
     - 0.032 mW
   * - largest leakage
     - matrix unit 6.8, the four tiles' accumulators 5.5, pixel buffer 2.5 uW
     - matrix unit 6.9, the four tiles' accumulators 5.5, pixel buffer 2.6 uW

Leakage is that of the typical Liberty at 25 C, with the SRAMs' own leakage as their
typical Liberty gives it.

The project's checks on layout D (``make -k checks`` without the power check, whose
measurement is the one above):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state simulation, scan shift
     - pass (chains of 2,777 and 18,504 flip-flops, spares off the chains)
   * - flat timing
     - pass: function mode setup +0.253 ns, hold +0.088 ns
   * - pipeline stages
     - pass: least +0.199 ns (the tile's input register)
   * - SRAM clock lead
     - pass: 0.577 to 0.895 ns at the slow corner
   * - gate enables
     - pass on the RTL, and the four planted enable faults are refused
   * - clock slew
     - fail: five pins in the tile at 0.190 ns, the clock pins of the accumulator's
       row gates under each set's gate, and two pins at the top at 0.199 ns
   * - tile port budgets
     - fail: ``out_data`` 6.308 ns against 6.30 ns at ``u_tile0``, into a bank's
       write data register; ``rot_x`` and ``rot_y`` keep 0.18 ns (release 1.3: 0.379 ns)

A buffer after each of the tile's gates, as at the top, was tried for the slew miss
(commit 10ac8d9). The top's clock tree built on the new tile then left two pixel
SRAM leaves with no lead at all (-0.011 and -0.057 ns before routing), and the
clock tree stage moved them up their branch to 0.975 and 0.933 ns, over the 0.9 ns
that the check before routing allows, so routing did not start and the change was
taken back (commit 3d11833). The move picks the first net up the branch that gives
the target; it does not yet weigh the candidates against the upper limit. The slew
miss and the port budget miss of 8 ps stay open on layout D.
