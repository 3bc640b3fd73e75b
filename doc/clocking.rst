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

The builder balances an early branch only within its skew bound, and it can leave
a single SRAM short of the lead. The clock tree stage therefore moves such an SRAM's
own leaf buffer up its branch (``flow/cts.tcl``): to the first net of the same
polarity that gives it 0.68 ns and not more than 0.85 ns, else to the last net that
gives it 0.6 ns, else to the first net over 0.85 ns with ``buf_2`` cells in front of
the leaf, one at a time, until its lead is under 0.85 ns. A leaf that still falls
outside stops the stage, and the check before routing holds every SRAM to 0.5 to
0.9 ns. On release 2.0 the stage moved seven leaves, one of them behind one
``buf_2`` (run record "Release 2.0: clock slew, the out_data budget and a long scan
control net").

Clock slew is held to 0.18 ns at every pin of the trees at the slow corner. Each
clock gate of the top drives a ``buf_4`` beside it, and the first buffers of a gated
branch, the copies that the builder makes of them included, stand beside their gate.
After the tree, a clock driver over 90% of the limit, or over 80% on a wire longer
than 400 um (such wires read up to 1.23 times slower routed than estimated), gets the
next size up; one of the largest size gets a ``buf_16`` halfway to its far loads, and
a clock gate, which comes in one size, a ``buf_4`` beside it. The ECO sizes up any
clock driver still over the limit on the extracted wires (``flow/clock_repair.tcl``).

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

Clock gating for power
----------------------

Release 2.0 adds gates to the groups of registers that were clocked in every
cycle while they held. The largest is the angle pipeline, whose 1,065 registers
were clocked through the whole accumulation although its input register held.
The others are ingest's counter and mean registers, the accumulation delay
stages, the drain's element tags, the normalizer's counters, the configuration
and status registers on both clocks, and two parent gates in the tile above gates
that were already there. Ingest's 896 band sums used to rotate by one stage at
every taken beat, so all of them were clocked although only one band group's
sums changed. They now stay in one gated register per band group, like the
means, and the beat register takes the group's sums beside its samples. None of
these changes a port in any bit or cycle, and none adds a cycle to a path.

Each enable is a window. It opens no later than the cycle that ends with the
group's first load and closes no earlier than the cycle that ends with its last
load, so that work which runs past a phase boundary (the last drain, the mean
load, the last pair of a step) is not cut. An enable that is high in a cycle lets
the edge at the end of that cycle through. A group with an asynchronous reset also
has its gate open while that reset is asserted. The reset itself needs no edge, but
a simulation that starts in reset sees no falling edge of it and relies on a clock
edge to clear the registers. A group without a reset whose registers load by
default during a reset (the ring node's configuration registers) has that load in
its enable.

Every new gate is a ``pca_clock_gate`` with ``scan_en`` on its scan enable, so it
is open during scan shift and every register stays on its chain. Every enable is
a named signal of the module that holds the gate. Each enable is a small function
of registers, with three exceptions. The ring node's enables take ``ring_capture``,
``ring_shift`` and ``ring_update`` from their ports within the 40 ns period. The
terms ``~rst_n`` and ``~ring_rst_n`` are the synchronized resets as the modules
see them, timed like the recovery paths of the same registers. The widened beat
gate keeps its enable ``take``, which includes ``pix_tvalid``. No enable path
needed a register of its own.

The SRAM clock pins stay on their ungated early branch, and no new gate has an
SRAM under it. Every SRAM enable was already raised only for an access whose data
or write is used, so the enables stay as they are. The tile's boundary registers, multipliers and output register stay
off every new gate, and the tile's gates take their enables from its boundary
registers (``rot_cs_valid`` registered at edge 21, ``acc_ctrl`` registered and
carried two stages on), so the tile keeps its pins.

.. list-table:: New and widened clock gates of the top (``clk`` unless noted)
   :header-rows: 1
   :widths: 18 20 20 24 18

   * - gate
     - registers
     - enable
     - open in
     - loads covered
   * - ``u_matrix.u_jacobi.u_angle.u_input_gate``
     - ``app``, ``aqq``, ``apq`` (72)
     - ``input_clock_enable = in_valid``
     - exactly the cycles with ``in_valid`` high, which end with edge 2 of a
       pair's angle latency, 16 a step
     - the input load, which took ``in_valid`` as its load enable before
   * - ``u_matrix.u_jacobi.u_angle.u_angle_gate``
     - ``valid[17:0]`` (18, reset), ``pair[0..17]`` (72), the ``negative`` and
       ``apq_zero`` lines (30), and every register of ``u_magnitude``,
       ``u_normalize``, ``u_vector3`` to ``u_vector8``, ``u_turn``,
       ``u_rotate10`` to ``u_rotate16`` and ``u_round`` (837), 957 in all
     - ``angle_clock_enable = in_valid | (|valid) | ~rst_n``
     - from the cycle that ends with edge 2 of a step's first pair to the cycle
       that ends with edge 20 of its last pair, and while the core reset is
       asserted
     - stage ``k`` at every edge with ``valid[k-1]`` (stage 0 and ``valid[0]``
       with ``in_valid``), the edge that clears ``valid[17]`` after the last
       pair, the reset of ``valid``
   * - ``u_matrix.u_jacobi.u_angle.u_broadcast_gate``
     - ``cs_pair`` (4), ``cs_cos`` (16), ``cs_sin_q`` (15), ``cs_neg`` (1), 36 in
       all, and the layout's copies of them
     - ``broadcast_clock_enable = valid[17]``
     - exactly the cycles that end with edge 20 of a pair, 16 a step
     - the broadcast of each pair. ``cs_valid`` stays on ``clk`` and clears
       itself after the last pair
   * - ``u_accum.u_accumulation_gate``
     - ``delay1``, ``delay2``, ``delay3`` (10 each), ``column_select`` (3),
       ``row_select`` (12), 45 in all
     - ``accumulation_clock_enable = running | delay_valid[1] | delay_valid[2]``
     - from the cycle of a block's first read issue (``running`` high) to the
       second cycle after ``running`` falls, across back-to-back blocks
     - ``delay1`` at edges with ``running``, ``delay2`` with ``delay_valid[1]``,
       ``delay3`` and both selects with ``delay_valid[2]``
   * - ``u_accum.u_closing_gate``
     - ``closing_slot`` (4), ``closing_first``, ``closing_last``, ``drain_slot``
       (4), ``drain_first``, ``drain_last``, 12 in all
     - ``closing_clock_enable = closing_load | closing`` with
       ``closing_load = delay_valid[3] & delay3.slot_end``
     - the cycle in which a slot's last accumulate control loads and the cycle
       after it, which ends with the load of ``drain_start``
     - ``closing_*`` at ``closing_load``, ``drain_*`` at ``closing``
   * - ``u_ingest.u_ingest_gate``
     - ``beat`` (17), ``frame_size`` (4), ``frame_hold_means``,
       ``at_block_start``, ``at_block_end``, 24 in all, all with reset
     - ``ingest_clock_enable = waiting | in_frame | ~rst_n``
     - while the frame control waits for a frame (``waiting``, from the
       completed fresh fetch to the ``pix_tuser`` beat) or is in one
       (``in_frame``, up to the cycle of the frame's last accepted beat), and
       while the core reset is asserted
     - ``beat`` and the block flags at every taken beat, ``frame_size`` and
       ``frame_hold_means`` at ``frame_start``, the resets. Every taken beat
       falls in the window
   * - ``u_ingest.u_beat_gate`` (widened)
     - ``samples`` (56), ``mean_head`` (56, new), ``sum_head`` (112, new),
       ``write_group`` (3), ``write_addr`` (8), ``beat_first_pixel``,
       ``write_block_end``, ``write_frame_end``, 238 in all
     - ``take`` (unchanged)
     - exactly the cycles of a taken beat
     - every load. ``mean_head`` takes ``means[beat[2:0]]``, the mean of the
       beat's band group, and ``sum_head`` takes ``sums[beat[2:0]]``, the band
       sums of that group
   * - ``u_ingest.g_sum[g].u_gate``, ``g`` = 0 to 7
     - ``sum_q`` of band group ``g``, four lanes of 28 bits (112 each, 896 in
       all), no reset
     - ``sum_clock_enable[g] = write_valid & (write_group == g)``
     - exactly the cycle after each taken beat of band group ``g``, in which
       that beat is written to the pixel buffer, at most one cycle in eight
       while a frame is taken
     - the sum load, which is ``sum_head`` plus the beat's samples, or the
       samples alone on the frame's first pixel
   * - ``u_ingest.g_mean[g].u_gate``, ``g`` = 0 to 7
     - ``mean_q`` of band group ``g``, four lanes of 14 bits (56 each, 448 in
       all, reset)
     - ``mean_clock_enable[g] = (mean_update & mean_step == g) | ~rst_n`` with
       ``mean_update = mean_loading & ~frame_hold_means``
     - one cycle a frame, the ``g + 1``-th after the cycle with ``accum_done``
       high, in which ``mean_step`` is ``g`` and the load reads the sums of band
       group ``g``, and never in a frame that started with ``hold_means`` at 1.
       Also while the core reset is asserted
     - the mean load and the reset
   * - ``u_matrix.u_drain.g_tile[t].u_element_gate``, ``t`` = 0 to 3
     - ``stage_element[3:1]`` (12 each, 48 in all, reset)
     - ``element_clock_enable = beat | stage_valid[1] | stage_valid[2] | ~rst_n``
     - the cycle of each drained sum that tile ``t`` delivers (``beat``) and
       the two cycles after it, and while the core reset is asserted
     - the element tag of each sum along the three stages, in step with
       ``stage_data`` under ``u_stage_gate``, the reset
   * - ``u_matrix.u_normalizer.u_control_gate``
     - ``running``, ``step`` (9), ``trace_pipe`` (4), ``main_slot`` (4),
       ``main_index`` (4), ``tag_valid`` (3), ``tag_slot`` (12),
       ``tag_index`` (12), 49 in all, and ``slot0_read``, which only the checks
       read, all with reset
     - ``control_clock_enable = start | running | ~rst_n``
     - from the cycle of the normalizer's start pulse to the cycle of its
       ``done`` (309 cycles a frame), and while the core reset is asserted
     - every load of these registers: the start, the step and read counts,
       the shift of the trace and tag lines, the resets. The last trace and
       tag bits clear at the edge that ends the ``done`` cycle
   * - ``u_config.u_config_gate``
     - ``fetched`` (7), ``size`` (4), ``enable``, ``hold_means``, 13 in all, the
       last three with reset
     - ``config_clock_enable = fetch_take | apply | ~rst_n``
     - the cycle in which the synchronized acknowledge meets the open fetch
       request (``fetch_take``) and the next (``apply``), and while the core
       reset is asserted
     - ``fetched`` at ``fetch_take``, ``size`` (in range only), ``enable`` and
       ``hold_means`` at ``apply``, the resets
   * - ``u_config.u_status_gate``
     - ``frames`` (16), ``frame_angle_latency`` (8), ``frame_rotate_latency``
       (8), ``frame_exponent`` (5), 37 in all, with reset
     - ``status_clock_enable = frame_end | ~rst_n``
     - the cycle of ``frame_end`` (the frame's last result beat accepted), and
       while the core reset is asserted
     - all four at ``frame_end``, the resets
   * - ``u_config.u_snapshot_gate``
     - ``snapshot`` (47), no reset
     - ``snapshot_clock_enable = push_start``
     - the single cycle in which a status push starts. ``push_start`` is 0
       during a core reset, so the snapshot holds then
     - the snapshot load
   * - ``u_ring.u_status_hold_gate`` (``ring_clk``)
     - ``status_hold`` (47), no reset
     - ``status_hold_clock_enable = status_load`` (``push_req_sync & ~push_ack``)
     - the ``ring_clk`` cycle in which the synchronized push request is seen
       and not yet acknowledged, one a push
     - the status load
   * - ``u_ring.u_ring_gate`` (``ring_clk``)
     - ``ring_q`` (64), with reset
     - ``ring_clock_enable = ring_capture | ring_shift | ~ring_rst_n``
     - every ``ring_clk`` cycle with ``ring_capture`` or ``ring_shift`` high,
       and while the ring reset is asserted
     - capture, shift, the reset
   * - ``u_ring.u_config_hold_gate`` (``ring_clk``)
     - ``config_hold`` (7), ``pending_config`` (7), no reset
     - ``config_hold_clock_enable = pending_load | hold_load`` with
       ``pending_load = fetch_open & update`` and
       ``hold_load = ~fetch_open & (update | update_pending | (defaults_due & ~fetch_req_seen))``
     - a cycle with an update, the cycle after a fetch closes with an update
       pending, and every cycle with the defaults due, no fetch open and no
       request on the reset-free copy, which includes the edges while the ring
       reset is asserted
     - ``pending_config`` at an update during a fetch, ``config_hold`` at an
       update, at a pending update and at the default load after a ring reset

.. list-table:: New clock gates of the tile
   :header-rows: 1
   :widths: 18 20 20 24 18

   * - gate
     - registers
     - enable
     - open in
     - loads covered
   * - ``u_cs_table.u_table_gate``
     - parent of the 16 entry gates ``g_entry[n].u_gate`` (33 registers each,
       528 in all), no reset
     - ``table_clock_enable = write`` (``cs_valid_q``, ``rot_cs_valid``
       registered at edge 21)
     - exactly the cycles that end with edge 22 of a pair, the table write, 16
       a step
     - every entry load. An entry's own enable is ``write`` and its index
   * - ``u_accumulator.g_set[s].u_gate``, ``s`` = 0, 1
     - parent of the row gates ``g_row[4s]`` to ``g_row[4s+3]`` (192 registers
       each, 768 a set), no reset
     - ``set_clock_enable[s] = accumulate && set == s`` (``accumulate_stage2``
       and ``set_stage2``, from ``acc_ctrl`` at the tile boundary)
     - every cycle in which set ``s`` accumulates, the first-pixel loads
       included. Closed while that set drains and in decomposition
     - every row load. A row's own enable is ``accumulate`` and its set and row

Outside these gates, some registers now hold their value where they loaded in
every cycle before. In the Jacobi sequencer each lane's bank selects
(``x_bank_q``, ``y_bank_q``) load only in a cycle in which the lane carries a
rotation entry or an angle read, and the pair tags (``tile_rot_pair``,
``tile_rot_dir``) only with a rotation entry, so ``rot_x``, ``rot_y``,
``rot_pair`` and ``rot_dir`` hold through the drains between passes and the
angle reads of other lanes, unless a capture register under a held select is
read again. ``rot_cs_*`` hold between table writes through the broadcast gate,
and ``acc_col`` and ``acc_row`` already held outside accumulation through
``u_accum.u_column_gate`` and ``u_accum.u_row_gate``. The tile's own operand
registers (its boundary registers) follow these buses, and its multiplier stages
load only with an accumulate or a rotation, as before.

The tile's accumulator rows share one D bus, the four column adders' sum of the
addressed row and the products. A row whose gate is closed still spends power on
every toggle of its D pins, because its clock stops low and the first latch of the
flip-flop stays open. Two operands of the adders are therefore held outside an
accumulate, inside the tile. ``row_index_stage1`` loads only with
``accumulate_q`` and ``row_index_stage2`` only with ``accumulate_stage1``, so the
row that the adders read stays put between accumulates, and in every cycle of an
accumulate it has the value that it had before. The products enter the adders
through ``accumulate`` (``accumulate_stage2``), which forces them to zero in any
cycle without an accumulate, because rotation moves them at almost every pair.
Outside an accumulate the D bus then carries the stored sum of the held row,
which changes only when the set flips. The rows load exactly as before, no cycle
is added, and the boundary registers, the multipliers and the tile's pins are
unchanged. ``set_stage2`` and ``first_stage2`` run free, because ``set_stage2``
also gives the drained set of the drain after a slot's last accumulate, and each
changes at most twice a slot.

During accumulation the D bus still reaches the four rows of the set that does
not accumulate. A gate per bit on each set's copy of the bus would stop that,
but its 384 gates a tile do not fit the tile's frozen outline at 58% utilization.

The two tile gates stand above gates that were already there, so their rows and
entries pass through two gates. The tree builder must balance the sinks under both
levels against the boundary registers, which see one gate less. The broadcast
register's copies next to each tile share ``u_broadcast_gate``, as the copies of
``acc_col`` already share ``u_accum.u_column_gate``.

Some groups stay ungated. In the tile, the only registers that rotation alone uses
are the two bits of the sign pipeline (``flip_stage1``, ``flip_stage2``), below
the eight bits a gate is worth, and the multipliers and output register already
have gates of their own that follow their activity. ``cs_valid``, the pixel
buffer's pin enables and read flags, and the other single-bit controls stay on
the free clock.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each is released
through a two-stage reset synchronizer in its own domain. In test mode
(``test_mode`` = 1) the synchronizers are bypassed, so that the scan ports
control the resets directly. Each reset must be held low for the minimum
length that :doc:`interface` gives and derives (section Resets). That covers
the synchronizer of either domain and the two synchronizer stages of the other
domain, so a handshake that a reset breaks is seen as closed on both sides
before the reset ends.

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
