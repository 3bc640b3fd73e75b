Clocks, resets and test
=======================

The engine has two clocks. ``clk`` runs the core, top and tiles alike, at
7.5 ns in function mode. ``ring_clk`` runs only the ring node at the west end
of the die, at 40 ns, and is asynchronous to ``clk``. Uncertainty is 225 ps
for setup and 50 ps for hold on both clocks in both modes, and every path is
timed with 5% on-chip variation on cells and nets.

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - domain
   * - ``clk``
     - 7.5 ns
     - 40 ns
     - core: ingest, pixel buffer, accumulation, matrix banks, angle pipeline,
       Jacobi sequencer, output, the core side of the ring handshakes, the tiles
   * - ``ring_clk``
     - 40 ns
     - 40 ns
     - ring node: ring register, holding registers, the ring side of both
       handshakes

Core clock tree
---------------

The top's tree has three kinds of sinks: the top's own registers, the clock
pins of the 16 SRAMs, and the ``clk`` pins of the four tiles, each of which
feeds the tile's own tree.

SRAM clock pins sit on an early branch of the tree. The tree builder is asked for a
lead of 0.6 ns, and the routed top gives 0.592 to 0.825 ns at the slow corner and
0.247 to 0.338 ns at the fast corner, each against the mean arrival at the top's
registers. The reason is the read path at the slow corner. The read takes 5.3 ns from
clock to output, 5.6 ns with the 5% derate, and the capture register beside the macro
needs its setup and the 225 ps of uncertainty, which leaves about 1.3 ns of the
7.5 ns period. Clocking the SRAM early adds the lead to that. The
address and write-data paths lose the same lead, which they can spare (their logic
is one multiplexer deep).

The lead does not cover the hold time of the SRAM's inputs. A register beside the
macro launches its address or data one clock to output after its own clock, and the
SRAM wants the input held for its library hold time after the SRAM's clock, plus
50 ps of uncertainty, and the flow repairs hold to a margin of 0.1 ns. On the routed
top, with the derates of the hold check, the paths into the SRAMs show:

.. list-table::
   :header-rows: 1

   * - figure, per path into an SRAM input
     - slow corner (ns)
     - fast corner (ns)
   * - library hold time, address and data
     - 0.49 to 1.03
     - 0.21 to 0.40
   * - library hold time, enables
     - 0.10 to 0.43
     - 0.06 to 0.19
   * - lead of the SRAM clock over the launching register
     - 0.22 to 1.25
     - 0.09 to 0.49
   * - clock to output of the launching register
     - 0.27 to 0.83
     - 0.11 to 0.33
   * - least hold slack, hold cells included
     - +0.210
     - +0.100

On many address and data pins the lead and the clock to output together fall short
of the hold time, the uncertainty and the margin, and hold repair adds delay cells
there. The routed top has
1,786 hold cells (18,454 um2) on 1,002 of the 1,288 SRAM inputs that a register or
logic drives: 136 of the 192 address pins, 859 of the 1,024 data pins and 7 of the
72 enables. With the delay of these cells taken off, 457 inputs would miss hold at
the fast corner (by up to 0.108 ns) and 459 at the slow corner (by up to 0.299 ns).
The other 545 were buffered only to reach the 0.1 ns margin. Most hold cells stand in the
register strips in front of the SRAMs and are counted in their area (see
:doc:`floorplan`). The early branch is kept for the read path. The figures are in the
run record "Top: SRAM input hold and tile port paths".

Each tile's tree is built inside the hardened tile. Its insertion delay is in
the tile's Liberty view, and the top's tree builder balances each tile's
``clk`` pin against the top's registers with that delay subtracted, so that
the tile's boundary registers and the top's registers see one clock. The
paths that cross the tile boundary (the operand and cosine buses on the north
edge, the pair data on the south edge) start and end on registers at both
sides, so any residual skew is limited to one wire of the spine.

The broadcast registers (see below) are copied near their loads after the
first placement, and the copies join the register tree like any other
register.

Broadcast registers
-------------------

Some registers drive every tile, or the ports of SRAMs in every column, over the
full width of the die: the angle pipeline's broadcast register (``cs_cos``,
``cs_sin``, ``cs_neg``, ``cs_valid`` and ``cs_pair`` into every tile's ``rot_cs_*``
ports), the shared column operand ``acc_col`` and the accumulation controls of
``acc_ctrl``, and the pixel address registers that all pixel-buffer SRAMs take. The
RTL keeps one of each, and the layout copies them from the first global placement
and its timing, before the scan chains are stitched.

A register gets copies when all of these hold:

- it drives data pins only, no clock, reset or scan pin,
- its loads lie more than 1,000 um apart, in the columns of at least two tiles (a
  column is a tile's width and 15 um on either side),
- its worst path has less than a quarter of the period (1.875 ns) to spare on the
  wires estimated from that placement,
- it is not a pin or capture register held in front of an SRAM.

The register keeps the loads of its own column, or else moves to the column nearest
to it, and every other column that its loads reach gets one copy, placed amid that
column's loads. A copy takes the register's data, clock, reset and scan enable nets
and its name with the tile added, such as
``u_matrix.u_jacobi.u_angle.cs_cos[3]$_DFF_P__u_tile2``, so the pipeline slack
table counts it with the broadcast stage. The path into the copies then has a whole
cycle to cross the die, and the path out of each copy stays in its column. The
present build copies 119 registers (the 38 bits of the cosine and sine bus, the
64 bits of ``acc_col``, five ``acc_ctrl`` bits and 12 address bits of the pixel
buffer) into 346 copies.

Clock gates
-----------

Every clock gate is the kit's ``sg13g2_slgcp_1`` behind ``pca_clock_gate``. Its
scan enable pin takes ``scan_en``, so every gate is open during scan shift.
Gates enable the accumulator rows and cosine table entries in the tiles, the
mean registers and band sums in ingest, and the wide registers of the
normalizer and output, which load rarely.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each is released
through a two-stage reset synchronizer in its own domain. In test mode
(``test_mode`` = 1) the synchronizers are bypassed, so that the scan ports
control the resets directly. Each reset must be held for at least 160 ns,
which is four ``ring_clk`` periods and 22 ``clk`` periods (see
:doc:`interface`). That covers the synchronizer of either domain and the two
synchronizer stages of the other domain, so a handshake that a reset breaks is
seen as closed on both sides before the reset ends.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
   * - ``rst_n``, ``ring_rst_n``
     - their domains
     - reset synchronizer
   * - fetch request (core)
     - ring
     - two-stage synchronizer
   * - fetch acknowledge (ring)
     - core
     - two-stage synchronizer
   * - configuration holding register
     - core configuration register
     - held data, loaded by the core when the synchronized acknowledge is seen
   * - push request (core)
     - ring
     - two-stage synchronizer
   * - push acknowledge (ring)
     - core
     - two-stage synchronizer
   * - status snapshot register
     - ring status holding register
     - held data, loaded by the ring when the synchronized request is seen

The held data are stable for the whole time that the loading side can sample
them, because each source register changes only while no transfer is open on
either side.

Scan
----

The top has nine chains. Chains 0 to 7 run in ``clk``. Chain ``k`` first passes
through a segment of top registers and then through chain ``k mod 2`` of tile
``k div 2``, so every tile register is reached and the chains stay within about
10% of each other's length. Chain 8 runs in ``ring_clk`` through the ring node.
No chain ends on the first stage of a synchronizer, and every chain that ends
at a port ends on a flip-flop with a reset, so that ``scan_out`` is known from reset
on in function mode. In ``shift`` mode both
clocks run at 40 ns, ``scan_en`` and ``test_mode`` are 1, and every clock gate is
open.

Scan enable and test mode
-------------------------

Shift mode holds neither ``scan_en`` nor ``test_mode``, because both switch between
shift and capture while the clocks run. Their paths are timed at the 40 ns shift
period, at both levels: at the top to the top's own scan enables (``SCE`` of the
scan flip-flops), to the test enables of the clock gates (``SCE`` of
``sg13g2_slgcp_1``), to the reset multiplexers and through them to the reset pins,
and to the tiles' ``scan_en`` and ``test_mode`` pins, and inside each tile from those
pins by the tile's own sign-off. The flat timing check times both levels together.

Both ports take an input delay of at most 10 ns (a quarter of the shift period) and
at least 0 ns, counted like every port budget from the mean clock arrival at the
registers.

The minimum input delay is the one that matters here. The hold check at a scan
enable compares the earliest change of ``scan_en`` at that pin with the clock at the
register, plus the register's hold time and 50 ps of uncertainty. The ``-min`` delay
says how long after the mean clock arrival the signal can change at the earliest, so
a larger value lets the check assume a later change and gives more hold slack. The
port budget of the scan ports and ``test_mode`` allows a ``-min`` of at most 0 ns, so
0 ns is the most that the constraints may assume. Hold at every scan enable then
rests on the chip's own delay from the port to the pin, which must cover the
register's clock arrival over the mean, its hold time and the uncertainty.

For the chip this means that ``scan_en`` and ``test_mode`` must not change before the
clock edge reaches the registers, on average over the registers. Two sources meet
it:

- a register on the chip's balanced clock, whose clock to output then adds to the
  margin,
- a tester that changes the signal at the start of the cycle, at or after the clock
  edge as the registers see it.

A tester that moves ``scan_en`` ahead of the clock edge, to give it more setup time,
breaks the assumption. For example, at the fast corner the earliest ``scan_en``
reaches a register of the pixel buffer (``u_pixbuf.g_sram[0].capture_q[23]``)
0.050 ns after the mean clock arrival with 0.104 ns of hold slack, so a change
0.1 ns earlier than the constraints assume would already miss hold there. Setup has
ample room, since the latest arrival lies about 18 ns into the 40 ns cycle.

The window below was measured on the release 1.1 build (``make checks`` of the
clean run recorded in the run record "Release sign-off: one clean build and run at
both levels"). Arrivals are counted from the mean clock arrival at the top's own
rising-edge registers at that corner (SRAMs, clock gates and the tiles' registers
left out), which is how sign-off takes it at the top, where SRAMs and tiles are
macros. That mean is 2.425 ns at the slow corner and 1.054 ns at the fast corner for
``clk``, and 1.514 ns and 0.710 ns for ``ring_clk``. Each pin is timed from the input
delay on its own clock. The latest arrival and the least setup (or recovery) slack
are from the slow corner, the earliest arrival and the least hold (or removal) slack
from the fast corner.

.. list-table::
   :header-rows: 1

   * - signal
     - pins
     - count
     - latest (ns)
     - least setup slack (ns)
     - earliest (ns)
     - least hold slack (ns)
   * - ``scan_en``
     - top registers (``SCE``)
     - 7,207
     - 17.428
     - 22.079
     - 0.050
     - 0.104
   * - ``scan_en``
     - tile registers (``SCE``)
     - 11,108
     - 18.140
     - 20.779
     - 0.803
     - 0.936
   * - ``scan_en``
     - top clock gates (``SCE``)
     - 107
     - 17.706
     - 20.735
     - 1.183
     - 1.479
   * - ``scan_en``
     - tile clock gates (``SCE``)
     - 132
     - 17.073
     - 21.568
     - 0.905
     - 1.228
   * - ``test_mode``
     - top registers (``RESET_B``)
     - 1,285
     - 16.014
     - 22.903
     - 0.792
     - 0.796
   * - ``test_mode``
     - tile registers (``RESET_B``)
     - 64
     - 16.527
     - 22.552
     - 1.656
     - 1.784

``scan_en`` reaches all 18,552 scan enables of the engine. Its least hold slack is
at a top register in the matrix banks, and that of ``test_mode`` at the ring node's
``u_ring.live``. The top's counts include the 130 registers of the ring node, timed
against ``ring_clk``. In the flat session the
port budgets count from the register nearest the mean over all registers, the tiles'
included, which lies 0.134 ns (slow) and 0.047 ns (fast) ahead of the top's mean. The
flat session therefore lets the ports change 0.047 ns earlier at the fast corner than
the top's own sign-off does, and its hold figures are that much more pessimistic.
