Power baseline: release 1.3
===========================

Release 1.3 draws 123.8 mW on the workload run at the typical corner (1.20 V,
25 C), by ``make power``. This is the baseline that release 2.0 is measured
against, so its 85% limit is 105.3 mW. The layouts are the metal-only ECO top
and the spare tile of a clean build of commit 356e3e7 in
``/var/cache/pca-r13clean`` (``flow/top_metal`` and ``flow/tile_spare``:
``final.v`` and ``final_typ.spef`` of each level). That folder was only read.
The measurement ran in ``/var/cache/pca-power/r13`` with these variables:

.. code-block:: text

   make power POWER_BUILD=/var/cache/pca-power/r13 \
     POWER_TOP_NETLIST=/var/cache/pca-r13clean/flow/top_metal/final.v \
     POWER_TOP_SPEF=/var/cache/pca-r13clean/flow/top_metal/final_typ.spef \
     POWER_TILE_NETLIST=/var/cache/pca-r13clean/flow/tile_spare/final.v \
     POWER_TILE_SPEF=/var/cache/pca-r13clean/flow/tile_spare/final_typ.spef \
     POWER_TILE_VIEWS=/var/cache/pca-r13clean/flow/tile_spare/final \
     POWER_SIGNOFF_REPORT=/var/cache/pca-r13clean/signoff/pca_top_metal/report.json

The activity comes from the bench's workload run (``+test=workload
+period_ns=7.5``) on both routed netlists, flat, with zero delay and two
states, and the bench passed it in every window's run (frame 699,112 cycles,
36 cycles a pixel, latencies 21 and 7). Each tile instance has its own
activity. A monitor bound into the top splits the run into windows by the
frame's first accepted beat, the matrix unit's phase register and the last
result beat. Idle is taken from the run's own gaps (after the configuration
before the frame, and the ring reset and reconfiguration after it), so it
includes ring traffic. The cell power is OpenSTA's, from the netlists, the
typical Liberty and the extracted typical parasitics of both levels.

Estimated: the SRAM power rests on the kit's typical Liberty. Glitches are
left out, because zero-delay activity has none. SRAM access is counted from
the clock edges in each Liberty enable state, and the figure from pin duties
is shown only as a cross-check. The split of a register's internal power
between its clock pin and its data uses the engine's own cost of a held
register's cycle (0.043 pJ for ``sg13g2_sdfrbpq_1``). Net switching holds the
switching power of every net outside the clock tree, pin loads included.

.. list-table:: Power by phase
   :header-rows: 1

   * - phase
     - cycles
     - mW
     - energy share
   * - accumulation
     - 590,858
     - 115.3
     - 78.4%
   * - decomposition
     - 107,724
     - 172.6
     - 21.4%
   * - output
     - 534
     - 63.6
     - 0.03%
   * - idle (no frame open)
     - 2,080
     - 49.4
     - 0.1%
   * - core or ring reset
     - 407
     - 31.7
     - 0.01%
   * - whole run
     - 701,603
     - 123.8
     - 100%

.. list-table:: Power by class over the run
   :header-rows: 1

   * - class
     - mW
     - in idle, mW
   * - clock tree above the gates
     - 13.5
     - 13.5
   * - clock tree below the gates
     - 8.1
     - 0.6
   * - register clock pins
     - 33.3
     - 15.9
   * - register data
     - 16.6
     - 11.9
   * - combinational logic
     - 8.6
     - 1.6
   * - net switching
     - 25.3
     - 4.9
   * - SRAM access (edges by state)
     - 18.5
     - 1.0
   * - leakage
     - 0.03
     - 0.03

.. list-table:: Power by unit over the run
   :header-rows: 1

   * - unit
     - mW
   * - matrix banks and crossbar (drain adder included)
     - 16.0
   * - pixel buffer
     - 10.1
   * - top's clock tree above the gates
     - 9.2
   * - angle pipeline
     - 6.9
   * - operand distribution
     - 4.1
   * - ingest
     - 3.1
   * - sequencer
     - 1.7
   * - ring
     - 0.8
   * - output
     - 0.5
   * - normalizer
     - 0.4
   * - top's spare cells, frame control and resets
     - 0.4
   * - tiles: multipliers
     - 35.1
   * - tiles: accumulators
     - 25.1
   * - tiles: clock tree above the gates
     - 4.3
   * - tiles: boundary registers and other logic
     - 3.0
   * - tiles: rotator
     - 1.3
   * - tiles: cosine and sine table
     - 1.4
   * - tiles: spare cells
     - 0.5
   * - total (tiles 70.6, each 17.6 to 17.7)
     - 123.8

The largest consumers are the tiles' multipliers (net switching 12.2 mW,
clock pins 10.5 mW), the accumulators' data (11.3 mW), the bank SRAMs
(10.9 mW), the top's clock tree above the gates (9.2 mW), the pixel SRAMs
(7.6 mW) and the angle pipeline's clock pins (6.7 mW). The angle pipeline's
1,199 registers see 841 million clock edges over the run but only 6.2 million
Q toggles (0.007 a clock edge), against 0.28 in the multipliers. In idle the
three largest are the top's clock tree above the gates (9.2 mW), the angle
pipeline's clock pins (6.8 mW) and a tile's accumulator data (3.3 mW).
Leakage is 0.03 mW in every phase.

The SRAM figure from pin duties is 16.5 mW against 18.5 mW counted by state.
The two differ most in decomposition (47.3 against 57.0 mW). Sign-off's figure for the same layouts is
121.54 mW, counting the tiles by their own views. The whole table, with every
scope, unit, class and phase, is written to ``power.rst`` and ``power.tsv`` in
the build folder.

The run took 6 minutes to build the simulation on 4 threads and 40 minutes
for the window runs, four at a time (the accumulation window, traced for
590,858 cycles, is the longest). The power sessions took about 4 minutes for
four windows and 2 minutes for accumulation, and the report 16 seconds. The
simulator's own two-state mode ran about 130 cycles a second here, some 90
minutes a window, and its four-state mode writes no SAIF, so the windows run
in Verilator. ``make selftest-power`` refused a missing activity file and a
tile instance that the netlist does not have.
