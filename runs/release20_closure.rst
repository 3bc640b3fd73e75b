Release 2.0: clock slew, the out_data budget and a long scan control net
=========================================================================

Layout D of release 2.0 (commit 599a4d1, :doc:`release20_power`) failed two of the
project's checks: ``make check-clock-slew`` (the tile's accumulator row gates at
0.190 ns, two pins of the top's tree at 0.199 and 0.192 ns, against 0.18 ns) and
``make check-tile-port-budget`` (``out_data`` 6.308 ns outside ``u_tile0`` against
6.30 ns). This record follows the three layouts that closed both. Each was built at
both levels from the same RTL at 4 threads, timed by the sign-off command
(``--only slack,electrical``, own ``--out``), and checked by the two checks.

What the misses were
--------------------

- Tile: the gate over accumulator set 1 (``sg13g2_slgcp_1``, the one size of clock
  gate) drives the clock pins of four row gates directly. Routed, the net read
  0.190 ns; the clock tree stage had seen it over its 0.162 ns aim but had no larger
  size to give.
- Top: two trunk wires, 704 um from ``clkbuf_2_0_0`` to ``clkbuf_3_0_0`` of the angle
  pipeline's gated branch and 1,276 um from ``clkbuf_3_0_0_clk`` to
  ``clkbuf_4_0_0_clk``, both driven by ``inv_16``. Estimated after placement they read
  0.162 and 0.166 ns; routed, 0.199 and 0.192 ns (1.23 and 1.16 times).
- ``out_data``: the path from ``u_tile0/out_data[36]`` to a bank's write data register
  had +0.48 ns of slack in sign-off, so the power recovery of the ECO, whose margin is
  0.67 ns in the router's own reading, had sized its cells down. The budget asks for
  7.5 - 6.3 - 0.71 = 0.49 ns of slack there, since the tile uses 0.71 ns of its 1.2 ns
  inside; the slack alone does not show that.

Changes
-------

- ``flow/clock_repair.tcl``: where a clock pin misses the stage's aim and its driver
  has no larger size, the driver gets a buffer: a clock gate a ``buf_4`` beside it that
  takes all its loads, a buffer or inverter of the largest size a ``buf_16`` halfway to
  the loads that miss. On wires over 400 um the aim is 80% of the limit rather than
  90%, for the 1.23 times above. A buffer added so is not split again.
- ``flow/clock_repair.tcl``: where the tree split a gated branch between copies of its
  first buffer (``clone_*``), every copy is moved beside the gate, as the single first
  buffer already was.
- ``flow/cts.tcl``: the slew repair runs before the SRAM leaf move, so that the move
  sees the tree's final delays, and once more after it. The move takes the first net
  that gives the target (0.68 ns) and is not over a ceiling of 0.85 ns, else the last
  one that gives the floor (0.6 ns), else the first net over the ceiling with
  ``buf_2`` cells in front of the leaf, one at a time, until the lead is under the
  ceiling. A leaf that still falls outside stops the stage.
- ``flow/eco.tcl``: the cells between the tiles' pins and the registers on either side
  (6,114 on the last layout) keep their sizes in the power recovery, as hold cells and
  clock cells already did.
- ``flow/eco.tcl``: see the next section.

The layouts
-----------

.. list-table::
   :header-rows: 1

   * - layout
     - what changed
     - clock slew, worst at the slow corner
     - out_data outside (budget 6.30 ns)
     - sign-off slack, setup / hold
   * - D (599a4d1)
     - (the start)
     - tile 0.190, top 0.199 ns: FAIL
     - 6.308 ns: FAIL
     - tile +0.245 / +0.106, top +0.271 / +0.091 ns
   * - R1
     - buffer where no size is left; 80% aim on every pin (first try) then on long
       wires only; recovery keeps the tiles' port paths
     - tile 0.143 ns; top 0.195 ns, ten pins: three clock gates that drive two
       copies of their first buffer 45 um away, and one 994 um trunk wire (0.185 ns)
     - not measured
     - tile +0.197 / +0.103, top +0.181 / +0.079 ns; top electrical FAIL (below)
   * - R2
     - 70% aim on long wires, copies of a gate's first buffer beside it
     - not routed: 20 trunk buffers added, and the SRAM leaf move found no net for
       ``u_pixbuf.g_sram[0]`` inside 0.6 to 0.85 ns; dropped at the clock tree stage
     -
     -
   * - R3
     - R2 with the 80% aim again, the leaf move with buffers in front where it would
       overshoot, the long net repair
     - tile 0.145 ns, top 0.165 ns: PASS
     - 6.264 ns: PASS (0.036 ns to spare; ``rot_y`` 0.103 ns)
     - tile +0.251 / +0.096, top +0.352 / +0.087 ns; electrical PASS at both

The first try of R1 held every clock pin to 80% of the limit and gave a clock
driver of the largest size a buffer on every miss: one branch in the tile got four
``buf_16`` in a row, each with the same five loads, since the loads were spread and not
far. It was stopped at the clock tree stage and the 80% aim kept for wires over
400 um, where the routed wire reads slower than the estimate.

In R3 the leaf move took seven SRAM leaves up their branch, one of them
(``u_pixbuf.g_sram[0]``, 0.002 ns of lead after the repair) to the net that gave
0.893 ns with one ``buf_2`` in front, which left it 0.769 ns; the check before routing
passed (0.5 to 0.9 ns).

A long scan control net
-----------------------

In R1 sign-off's electrical check failed at the top: the net from the ``test_mode``
port's buffer to three tiles and two multiplexers, 3.8 mm long (0.73 pF of wire),
read 3.23 ns of slew against the 2.507 ns limit at the slow corner. The router's own
session read 1.84 ns, under the 2.0 ns that the ECO's 20% margin repairs. In layout D
the same net had repair buffers, left by placement; in R1 placement left it whole.
Among the 998 input pins that the router reads over 1.0 ns at the slow corner, sign-off
failed only this net's, so the misreading grows with the wire's length. The ECO now
repairs slew once first with 45% of each limit in hand (``long_net_slew_margin`` in
``flow/top/cts_settings.tcl``), with the option of the back end's hooks that leaves
limits tighter than the cells' own (the SRAM inputs' 0.6 ns) to the repair after it;
in R3 that repair resized 11 cells and added 7 buffers on 6 nets, and the electrical
check passed at both levels.

Two names
---------

The first clean release run (commit 3bab6f0) failed sign-off's parasitics, power and
ir checks in the tile: the buffer after the set gate was named after the timer's
name of its driver, ``u_accumulator.g_set[1].u_gate.u_cell``, whose brackets the
database and the netlist escape, so the DEF gave it a bus index and sign-off's
extraction found no parasitics for its two nets. The buffer now takes the database's
name (commit 6a8ba89). A parasitics run on the top (``--only
slack,electrical,parasitics``) then failed on the net behind the SRAM leaf's padding
buffer, which had the buffer's own name: sign-off's SPEF gave both one name index
and wrote the net's parasitics under the buffer's. The net is now named apart
(``*_lead1_net``, commit 00b9c8e). Neither change moved a cell or a wire; both
clean runs were stopped and started again from the new commit.

Figures come from the sign-off command's ``--only slack,electrical`` runs and the
project's checks on each layout in the working build. The release layout is R3 with
the two names above; the clean release run of commit 00b9c8e rebuilt it byte for byte
(run record "Release sign-off: one clean build and run at both levels", section
Release 2.0).
