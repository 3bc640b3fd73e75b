Front end: ring, configuration, ingest and accumulation
=======================================================

The front end takes the pixel stream in, keeps the configuration that the host
writes over the ring, and feeds the tiles during accumulation. Six units make
it up. ``pca_ring`` is the ring node in the ``ring_clk`` domain, and
``pca_config`` is its partner in the core. ``pca_frame`` decides when ingest
may open. ``pca_ingest`` subtracts the band means and writes the deviations to
``pca_pixbuf``, the eight pixel-buffer SRAMs, from which ``pca_accum`` reads
them and drives the tiles' ``acc_*`` ports. What the host and the front end
see at the ports is in :doc:`interface`, and the slot table and ``acc_ctrl``
bits are in :doc:`microarchitecture`. This chapter adds the timing inside, the
resets and the cycle counts that the reference model repeats.

Edges are counted as in :doc:`microarchitecture`. In the timing tables below,
``E0`` is the ``clk`` edge that accepts the ``pix_tuser`` beat of a frame, and a
register "at edge n" takes its new value at that edge.

Configuration ring
------------------

The ring node holds a 64-bit ring register with an asynchronous reset. At each
rising edge of ``ring_clk`` it does at most one thing, in this order of
priority:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - inputs at the edge
     - action
   * - ``ring_capture`` = 1
     - the ring register loads the status word from the status holding
       register; a shift or update in the same edge is ignored
   * - ``ring_shift`` = 1
     - the register shifts right, bit 63 takes ``ring_sdi``; an update in the
       same edge is ignored
   * - ``ring_update`` = 1
     - bits 6:0 go to the configuration holding register, or to the pending
       register if a fetch is open

``ring_sdo`` is bit 0 of the ring register. A shift right moves the first bit
shifted in down to bit 0 after 64 shifts, so the host writes the configuration
with bit 0 first and bit 63 last, then pulses ``ring_update``. It reads the
status with one capture and 64 shifts, and ``ring_sdo`` shows bit 0 after the
capture and bit ``k`` after ``k`` shifts.

.. list-table:: Registers of the ring node
   :header-rows: 1
   :widths: 26 8 16 50

   * - register
     - bits
     - reset
     - loaded
   * - ring register
     - 64
     - ``ring_rst_n``
     - by capture and shift
   * - configuration holding
     - 7
     - none
     - by an update, or from the pending register, only while no fetch is
       open
   * - pending configuration and its flag
     - 7 + 1
     - flag only
     - by an update while a fetch is open
   * - status holding
     - 47
     - none
     - from the core's snapshot when the push request is seen
   * - fetch and push acknowledge
     - 2
     - ``ring_rst_n``
     - each from its synchronized request

The status holding register keeps only the 47 status bits that can be nonzero
(size, enable, busy, ``hold_means``, frames, the three sticky errors, the two
latencies and bits 4:0 of the exponent), and the capture fills the other 17 bits
of the word with zeros.

The holding registers have no asynchronous reset, so that a ring reset never
changes a word while the core may sample it. The status holding register keeps
the last status across a ring reset. The configuration holding register goes
back to its defaults (size 14, enable 0, clear 0, ``hold_means`` 0), but only once no fetch is
open: a flag that the ring reset sets marks the defaults as due, and they load
in the first cycle in which neither the synchronized request nor its
reset-free copy (a second synchronizer that the ring reset does not clear) is
high. An update after the reset takes their place. A one-bit flag that the
ring reset clears keeps updates away from the holding register until the
first edge after the reset synchronizer has released the node. An update in
that edge is ignored, which loses nothing, because it could only copy the
cleared ring register. Without the defaults, a four-state simulation showed
``pix_tready`` unknown after power-up, from an unknown fetched enable.

Fetch and push
--------------

Both transfers are four-phase handshakes. Each request and each acknowledge
is a register and crosses through a two-stage ``pca_sync``. Data cross beside
them in registers that stay unchanged while the transfer is open.

Configuration fetch, step by step:

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - step
     - clock
     - event
   * - 1
     - ``clk``
     - The core raises ``fetch_req``. It does so whenever no frame is in
       progress and no fetch is open on its side (request low, synchronized
       acknowledge low).
   * - 2
     - ``ring_clk``
     - Two edges later the ring sees the request. From here until the
       acknowledge has dropped again, the fetch counts as open and the
       configuration holding register does not change.
   * - 3
     - ``ring_clk``
     - One edge later ``fetch_ack`` rises.
   * - 4
     - ``clk``
     - Two edges later the core sees the acknowledge, loads the holding
       register into its ``fetched`` register and drops ``fetch_req``.
   * - 5
     - ``clk``
     - One edge later the fetched fields are applied: ``enable`` and
       ``hold_means`` always, the size only if it lies in 10 to 14, otherwise
       ``bad_size`` is set; a ``clear`` bit clears the sticky errors.
   * - 6
     - ``ring_clk``
     - Two edges after the request fell the ring sees it, and one edge later
       ``fetch_ack`` drops. At the following edge the fetch is closed on the
       ring side, and a pending update is copied into the holding register.
   * - 7
     - ``clk``
     - Two edges later the core sees the acknowledge low. The fetch is
       complete, and the core may raise the next request at once.

Because a held update lands only after step 6, a fetch returns either the
configuration from before the update or, in the next fetch, the whole new
one. The core counts a fetch as fresh only if it began (step 1) after the
last core reset or frame end and has reached step 7. While no frame is in
progress the core fetches back to back, one fetch about every 240 ns, so an
update reaches it within two fetches.

Status push, step by step:

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - step
     - clock
     - event
   * - 1
     - ``clk``
     - With no push open on its side (request low, release done,
       synchronized acknowledge low), the core out of reset for at least one
       cycle and a push wanted, the core loads its live status into the
       snapshot register and raises ``push_req`` at the same edge.
   * - 2
     - ``ring_clk``
     - Two edges later the ring sees the request.
   * - 3
     - ``ring_clk``
     - At the next edge the status holding register loads the snapshot and
       ``push_ack`` rises.
   * - 4
     - ``clk``
     - Two edges later the core sees the acknowledge and drops the request.
   * - 5
     - both
     - The ring drops the acknowledge three edges after the request fell, and
       the core sees it two edges later. Only then may the snapshot change.

A push is wanted once after every core reset and whenever the live status
differs from the snapshot in any field but the exponent. That covers every
frame end, every change of ``busy`` and of a sticky error, and also a fetched
size or enable that changes the configuration in force. The exponent changes
only at a frame end, where ``frames`` changes too, or at a core reset, after
which a push always follows, so it needs no comparison of its own. A change
during an open push is pushed after it, as one push of the latest state. A
capture at the edge of step 3 reads the holding register as it was before
that edge.

In release 1.1 the push start was 1 throughout a core reset, so the snapshot
took the reset status at the first ``clk`` edge of the reset while the ring
could still be loading it. From release 1.2 the register ``out_of_reset``,
reset to 0, qualifies the push start, so the snapshot holds during a core
reset and the first push after it starts one cycle after the release.

Core configuration
------------------

.. list-table:: Registers of ``pca_config``
   :header-rows: 1
   :widths: 30 10 60

   * - register
     - reset
     - meaning
   * - ``size``
     - 14
     - size code in force
   * - ``enable``
     - 0
     - enable in force
   * - ``bad_size``, ``early_seen``, ``lost_seen``
     - 0
     - sticky errors; an error raised in the cycle of a clear survives it
   * - ``frames``
     - 0
     - frames completed, modulo 2^16
   * - ``frame_angle_latency``, ``frame_rotate_latency``
     - 0
     - the matrix unit's largest latencies, taken at each frame end
   * - ``frame_exponent`` (from release 1.2)
     - 0
     - bits 4:0 of the normalizer's frame exponent, taken at each frame end
   * - ``out_of_reset`` (from release 1.2)
     - 0
     - 1 from the first cycle after the core reset, qualifies the push start
   * - ``fetched``
     - none
     - the holding register's value at step 4 of a fetch
   * - ``snapshot``
     - none
     - the status last pushed

The matrix unit's latency figures grow while a frame decomposes, so the core
takes them at the frame end, and the status shows the values of the last
completed frame. Ingest stays closed from the frame end until a fresh fetch
completes, so the normalizer still holds the frame's exponent when the core
takes it. The snapshot has no reset because the ring may be loading it
while a core reset is asserted. The configuration holding register takes its
defaults after a ring reset, as described above, so the host writes the
configuration after power-up and after every ring reset.

Frame control
-------------

.. list-table:: States of ``pca_frame``
   :header-rows: 1
   :widths: 14 14 72

   * - state
     - ``busy``
     - leaves when
   * - closed
     - 0
     - a fresh fetch has completed (to open)
   * - open
     - 0
     - a beat with ``pix_tuser`` = 1 is accepted (to frame)
   * - frame
     - 1
     - the frame's last beat is accepted (to tail)
   * - tail
     - 1
     - ``frame_done`` from the matrix unit, one cycle after the edge that
       accepted the ``res_tlast`` beat (to closed; this is the frame end)

Core reset enters the closed state. In the open state ``pix_tready`` is high
while the enable in force is 1, and a beat without ``pix_tuser`` is accepted,
discarded and raises ``lost``. The frame end increments ``frames`` and asks
for a fresh fetch, so no beat of the next frame is accepted before a fetch
that began after the frame end has completed.

``pix_tready`` is a register. Its next value is computed from the state that
the same edge produces, so it is low in the cycle after the edge that accepts
a frame's last beat, and in the cycle after an edge at which a fetched enable
of 0 is applied. An enable of 0 applied inside a frame closes ingest only after
that frame. The frame size is the ``size`` in force before the edge that
accepts the ``pix_tuser`` beat, and ingest keeps it for the whole frame and
for the mean load after it.

Ingest
------

A beat accepted at edge ``E`` is handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - event
   * - ``E``
     - the beat register takes the four 14-bit samples, the band group
       ``g = beat mod 8``, the address ``pixel mod 256`` and the four means
       and four band sums of group ``g``
   * - ``E + 1``
     - the pin register of SRAM ``g`` takes the deviations, and the sum
       register of group ``g`` takes the new band sums
   * - ``E + 2``
     - SRAM ``g`` samples the write

A deviation is ``sample - mean`` as a 15-bit two's complement number,
sign-extended into its 16-bit lane. The 32 band sums and the 32 means stay
still in eight registers of four lanes each, one for each band group and each
behind its own clock gate, and the beat register takes the sums and the means of
its group beside the samples. The next beat of a group comes eight beats later
at the earliest, long after the group's sum register has taken the previous
beat's sums. The sums restart with the first pixel of each frame and are 28 bits
wide, which holds 2^14 samples of 14 bits.

``accum_done`` starts the mean load. In cycle ``k`` of the eight cycles that
follow, the mean register of group ``k`` takes the band sums of group ``k``
shifted right by the frame's size. A frame
that started with ``hold_means`` at 1 opens none of the mean gates and keeps
every mean. For example, band 5 at a constant 8,000 in a frame of 2^11 pixels
sums to 16,384,000, which gives a mean of 8,000 for the next frame whatever
that frame's size is. A core reset clears the means.

A ``pix_tuser`` beat inside a frame is an ordinary beat and raises ``early``.
A frame that a core reset cuts short is lost, and its remaining beats are
discarded in the open state as ``lost``.

Pixel buffer
------------

``pca_pixbuf`` holds eight ``pca_sram_1p`` macros (``g_sram[k].u_sram``). SRAM
``k`` holds band group ``k`` of pixel ``p`` at address ``p mod 256``, so block
``b`` of a frame lies in half ``b mod 2`` (addresses ``128 * (b mod 2)`` to
``128 * (b mod 2) + 127``).

.. list-table:: Registers beside each SRAM
   :header-rows: 1
   :widths: 26 8 16 50

   * - register
     - bits
     - reset
     - clock
   * - pin enable and write
     - 2
     - ``rst_n``
     - free
   * - pin address
     - 8
     - none
     - gated by a read or a write
   * - pin write data
     - 64
     - none
     - gated by a write
   * - read sampled
     - 1
     - ``rst_n``
     - free
   * - capture
     - 64
     - none
     - gated by read sampled

A read loaded into the pin register at edge ``R`` is sampled by the SRAM at
``R + 1`` and captured at ``R + 2``. The capture register then holds the word
until the next read of that SRAM, four edges later. Reads come only in the
first cycle of each pixel (phase 0), and ingest never loads a write into a pin
register at a read edge, because ``pix_tready`` is low in every cycle of
phase 3 once the frame's accumulation has begun. An RTL assertion checks that
no SRAM is asked to read and write in one cycle.

Accumulation
------------

A phase counter starts when block 0 of a frame is complete and runs until
``accum_done``. The edge that accepts block 0's last beat sets it to phase 3,
and it counts 0, 1, 2, 3 from then on. A block starts at the edge that ends a
phase-3 cycle if its last beat has reached its pin register by that edge.
The edge after, which ends the phase-0 cycle, is its first read pin load
``T``, and the block then runs without a stall:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - edge
     - event
   * - ``T + 512s + 4p``
     - read pin load for pixel ``p`` of slot ``s``, in every SRAM of the
       slot's column group and four row groups
   * - ``T + 512s + 4p + 1``
     - the SRAMs sample the read
   * - ``T + 512s + 4p + 2``
     - capture; the slot's column and row selects are registered beside
   * - ``T + 512s + 4p + 3 + r``
     - ``acc_col``, ``acc_row`` and ``acc_ctrl`` for row ``r``: the column
       group of pixel ``p`` on ``acc_col`` and row element ``r`` of each tile's
       row group on its ``acc_row``

``acc_ctrl`` carries ``row`` = ``r``, ``accumulate`` = 1, ``first`` = 1 for
``p`` = 0, and the set of the slot. The set flips with every slot, and the
first ``acc_ctrl`` after a slot's last accumulate carries ``drain`` = 1 with
the new set, so the tiles drain the set that has just been finished.
``drain_start``, ``drain_slot`` and ``drain_first`` (the frame's block 0) are
loaded at the same edge. Around the boundary between slots 0 and 1, with
slot 0 on set 0:

.. list-table::
   :header-rows: 1
   :widths: 20 14 10 10 10 10 26

   * - ``acc_ctrl`` loaded at
     - accumulate
     - row
     - first
     - set
     - drain
     - ``drain_slot``
   * - ``T + 511``
     - 1
     - 0
     - 0
     - 0
     - 0
     -
   * - ``T + 514``
     - 1
     - 3
     - 0
     - 0
     - 0
     -
   * - ``T + 515``
     - 1
     - 0
     - 1
     - 1
     - 1
     - 0
   * - ``T + 516``
     - 1
     - 1
     - 1
     - 1
     - 0
     -

After the last slot of the frame's last block there is no next slot, so the
drain goes out in a cycle of its own with ``accumulate`` = 0, and
``accum_done`` follows one edge later.

Blocks follow each other back to back, because ingest needs about 1,365
cycles for a block at three beats in four cycles and a block takes 4,608. The
next block therefore starts at ``T + 4608``. Ingest may begin block ``b + 2``
only after the last read of block ``b`` (pin load at ``T + 4604``), and its
first beat can then be accepted at ``T + 4605``, so at most two blocks are in
the buffer at any time.

Cycle count
-----------

With ``pix_tvalid`` held high, a frame of ``B = 2^size / 128`` blocks runs as
follows. The model takes these figures from the localparams of
``pca_front_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - event
     - edge
     - figure
   * - ``pix_tuser`` beat accepted
     - ``E0``
     -
   * - last beat of block 0 accepted
     - ``E0 + 1023``
     - ``BLOCK_BEATS`` - 1
   * - block 0 starts, phase 0 begins
     - ``E0 + 1024``
     -
   * - first read pin load ``T``
     - ``E0 + 1025``
     -
   * - first accumulate loaded into ``acc_ctrl``
     - ``E0 + 1028``
     - ``FIRST_ACCUMULATE_EDGES``
   * - last accumulate loaded
     - ``E0 + 1027 + 4608 B``
     - ``BLOCK_CYCLES`` = 4,608 per block
   * - last drain loaded
     - ``E0 + 1028 + 4608 B``
     -
   * - ``accum_done`` loaded
     - ``E0 + 1029 + 4608 B``
     - ``DONE_AFTER_LAST_ACCUMULATE`` = 2

The tiles' port registers take each ``acc_ctrl`` one edge after it is loaded.
A frame of 2^14 pixels has 128 blocks and reaches ``accum_done`` at
``E0 + 590,853``. With gaps in the stream only the start of block 0 and the
starts of later blocks move, always to phase-0 edges, and a block never stalls
once it has begun.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - unit
     - ``rst_n``
     - ``ring_rst_n``
   * - ``pca_ring``
     - nothing; an open handshake completes on the ring side
     - ring register, ``ring_sdo``, both acknowledges, the request
       synchronizers and the pending flag clear; an update still pending is
       dropped; the configuration holding register loads its defaults once no
       fetch is open; the status holding register keeps its value
   * - ``pca_config``
     - size 14, enable 0, ``hold_means`` 0, errors, frame count, latencies and exponent clear,
       both requests drop; ``fetched`` and ``snapshot`` keep their values, and
       from release 1.2 no push starts until a cycle after the release
     - nothing; an open fetch or push waits for the ring
   * - ``pca_frame``
     - closed
     -
   * - ``pca_ingest``
     - ``pix_tready`` low, beat counter and means clear, no beat in flight
     -
   * - ``pca_pixbuf``
     - pin enables low, so no SRAM access; contents kept
     -
   * - ``pca_accum``
     - ``acc_ctrl``, ``drain_start`` and ``accum_done`` low, sequencing clear
     -

Registers without a reset hold data that a flag with a reset qualifies (beat
register, pin addresses and data, capture registers, operand registers, the
read path delay), data that the first pixel of a frame restarts (band sums),
or values that must survive a reset (the status holding register and the
snapshot), or that a reset may change only outside a transfer (the
configuration holding register).

The minimum length of either reset, 160 ns (:doc:`interface`, section
Resets), comes from the ring side. A core reset drops both requests at once. The first ``ring_clk`` edge after that comes within one
period. Even if that edge catches the fall too late, the ring's synchronizer
shows the low request by the third edge, and the acknowledge drops at the
fourth, at most four periods or 160 ns after the assertion. Held that long, the core's
reset ends with both acknowledges low, so the handshakes start afresh on
both sides. A ring reset drops both acknowledges at once, and the core's
synchronizers see that within two ``clk`` edges, 15 ns. The 160 ns, just over
21 ``clk`` periods, also cover the core's own two-stage reset synchronizer with
a wide margin. After the release the core fetches first, so ``pix_tready``
rises only after a complete fetch, about 280 ns (37 ``clk`` cycles) after
``rst_n`` rises. The ring accepts a capture or a shift at the
first edge after its synchronizer has released it, which is the third edge
after ``ring_rst_n`` rises.

Departures from the interface chapter
-------------------------------------

This chapter settles these points, which :doc:`interface` leaves open or
states otherwise:

- The ring writes bit 0 first, not last: a right shift brings the first bit
  in down to bit 0.
- Capture, shift and update are exclusive in one edge, by the priority above.
- A push also follows a change of the configuration in force and of the frame
  count, because it follows any difference between the live status and the
  snapshot, the exponent aside.
- The latencies in the status are taken at the frame end.
- A ring reset drops an update that was waiting for a fetch to close.
- The frame end is one cycle after the edge that accepted the ``res_tlast``
  beat, when ``frame_done`` arrives.

Unit benches
------------

Two benches cover these units beside the top-level testbench. Each reads its
cases from ``tests/cases/front`` and prints ``N passed, N failed`` at the end.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bench
     - covers
   * - ``tb/unit/pca_front_ring_tb.sv``
     - ring writes and the range check (``ring_configs.txt``), an update in
       each ring cycle of a fetch, pushes with captures in each ring cycle
       around them, sticky errors and clear, a core reset in each ``clk``
       cycle of a fetch and of a push, a ring reset in each ring cycle of a
       fetch and of a push, a ring reset during a write and with an update
       pending, and both resets together at the minimum length
   * - ``tb/unit/pca_front_datapath_tb.sv``
     - frames from ``datapath_frames.txt`` against a model in the bench: every
       pixel-buffer write, every ``acc_col``, ``acc_row`` and ``acc_ctrl``,
       each drain and ``accum_done`` with their cycle counts, means across
       frames of different sizes, an early ``pix_tuser``, discarded beats,
       gaps in the stream, a low enable and a core reset in mid-frame

Both run in Verilator (``--binary --timing``) and in the simulator, from the
project root, with the source lists beside them:

.. code-block:: sh

   verilator --binary --timing --assert --top-module pca_front_ring_tb \
     -f tb/unit/pca_front_ring.f -Mdir build/front/ring
   build/front/ring/Vpca_front_ring_tb

The simulator runs were made in four states and from a random start state of
the units. No formal proof covers these units, and no gate-level run of them
has been made yet.
