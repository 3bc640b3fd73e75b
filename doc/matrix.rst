Matrix banks, drain, normalizer and output
==========================================

``pca_matrix`` owns the eight two-port matrix banks and everything that reads
or writes them. During accumulation the drain adds the tiles' block sums into
the 48-bit frame sums. After the last drain the normalizer picks the frame
exponent, writes the normalized covariance A and the identity into V
transposed, and starts the Jacobi sequencer (:doc:`jacobi`). When the sequencer
is done the output unit streams the result of :doc:`interface`. The bank
address map and the cycle numbering are those of :doc:`microarchitecture`.

Phases and bank ownership
-------------------------

The banks serve one client at a time. A one-hot select register picks the
client of each port multiplexer, and it changes only on the edge after the
old client's last request.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - phase
     - bank client
     - ends when
   * - accumulate
     - drain
     - ``accum_done`` is high
   * - settle
     - drain
     - ``DRAIN_WAIT`` cycles after ``accum_done`` and the drain is idle
   * - normalize
     - normalizer
     - the normalizer makes its last request, and the Jacobi start pulse follows
   * - decompose
     - Jacobi sequencer
     - the sequencer's ``done`` pulse
   * - stream
     - output
     - ``frame_done``, one cycle after the edge that accepted the ``res_tlast`` beat

A core reset returns the unit to the accumulate phase with every bank enable
low. The SRAM contents survive a reset, which is harmless because the first
drain of every frame writes its sums instead of adding to them.

Bank ports
----------

``pca_banks`` gives each of the 16 ports (index ``2*bank + port``, port A = 0)
a pin register and a capture register. The client drives ``read``, ``write``,
``addr`` and ``wdata`` in the cycle before edge -1. The SRAM samples at edge 0,
and the capture register takes the read data at edge 1, beside the macro. The
read leaves only about 1.3 ns of the capture cycle at the slow corner, so that
cycle holds no logic after the SRAM output. The enables in the pin register
have a reset, so a reset never leaves a write at the macro.

.. list-table:: Registers of one port
   :header-rows: 1
   :widths: 22 10 14 54

   * - register
     - bits
     - reset
     - clock
   * - pin ``read``, ``write``
     - 2
     - ``rst_n``
     - free
   * - pin address
     - 8
     - none
     - gated by read or write
   * - pin write data
     - 32
     - none
     - gated by write
   * - read sampled
     - 1
     - ``rst_n``
     - free
   * - capture
     - 32
     - none
     - gated by read sampled

Two RTL assertions in ``pca_banks`` check every cycle that no port reads and
writes at once and that the two ports of a bank never meet on one address.

Drain
-----

``drain_start`` arms all four tiles with the slot and the first-block flag.
Tile ``t`` then sends its 16 sums in element order on ``out_valid``, and the
drain counts them. Sum ``e`` of slot ``s`` lives in banks ``2t`` (bits 31:0)
and ``2t+1`` (bits 47:32, sign-extended) at address ``112 + 16*s + e``. Each
tile uses only its own bank pair, port A for reads and port B for writes, so
the four tiles drain at once without meeting.

Cycle ``E`` is the cycle in which a sum is on ``tile_out_data``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - cycle
     - action
   * - ``E``
     - read request on port A of both banks (not in the first block), the sum enters a three-stage delay line
   * - ``E+1``
     - the SRAM samples the read at the end of the cycle (edge 0)
   * - ``E+2``
     - capture (edge 1)
   * - ``E+3``
     - 48-bit add of the old frame sum and the delayed block sum, or the block sum alone in the first block, and the write request on port B
   * - ``E+4``
     - the SRAM samples the write at the end of the cycle

The read-to-write distance is three edges. While element ``e`` is written,
element ``e+3`` is read on the other port, so no address is read and written
in one cycle. Every address is touched once per drain, and the same slot is
drained again only a block (4,608 cycles) later, so no sum is read before its
previous write has landed. The first-block flag makes the first update of each
frame sum a write, because the banks still hold the last frame's A and V
transposed.

With the tile's drain latency of 5 cycles, a drain keeps the unit busy from
``drain_start`` to 23 cycles after it. A new ``drain_start`` must come after
that, and an assertion checks it. Slots are 512 cycles apart, so accumulation
never comes close. ``tile_out_valid`` outside an armed drain belongs to the
Jacobi sequencer and is ignored by the drain.

Normalizer
----------

The normalizer runs for 308 steps. Step 0 is the cycle after its start pulse,
and a request made in step ``k`` is in the capture registers in step ``k+3``.

Trace and exponent
~~~~~~~~~~~~~~~~~~

The 32 diagonal sums are the elements 0, 5, 10 and 15 of tile 0 in slots 0 to
7, so all of them are in banks 0 and 1. Steps 0 to 15 read two of them a step
through both ports. Each pair is added into a 49-bit register and then into a
53-bit trace, which is exact for any contents of the banks. The trace is
complete in step 20, and the exponent register loads at its end with the
smallest ``x`` for which ``trace >> x`` is below 2^22, or 0 for a negative
trace. ``x`` is at most 30 and is kept for the output's exponent beat.

For example, a trace of 0x2F_1234_5678 has its top bit at position 37, so
``x`` = 16 and ``trace >> 16`` = 0x2F_1234, which is below 2^22.

Frame sums to A
~~~~~~~~~~~~~~~

Read ``n`` (0 to 143) is requested in step ``18 + 2n`` and covers slot
``n div 16`` with index ``m = n mod 16``. Tile ``t`` reads element
``e = 4*r + c`` with

* ``r = (m div 4 + t) mod 4`` and
* ``c = (m + t) mod 4``,

so in every read the four tiles have four different block rows and four
different block columns. The sum of block (``R``, ``C``) and element (``r``,
``c``), shifted right arithmetically by ``x``, gives ``A[4R+r][4C+c]`` in bank
``4*(C mod 2) + c`` and, for ``R`` unequal to ``C``, the mirrored entry
``A[4C+c][4R+r]`` in bank ``4*(R mod 2) + r``. All four tiles share ``C``, so
the direct entries of one read go to four different banks, and so do the
mirrored ones. The direct entry is written through port A, the mirrored one
through port B. A diagonal block writes its 16 entries once.

Take slot 4 (column group 4, row groups 4, 5, 6, 0) and ``m = 0``. Tile 0
reads element 0 of the diagonal block (4, 4) and writes ``A[16][16]`` into bank
0. Tile 1 reads element 5 of block (5, 4) and writes ``A[21][17]`` into bank 1
and ``A[17][21]`` into bank 5. Tile 2 reads element 10 of block (6, 4) and
writes ``A[26][18]`` (address 90) and ``A[18][26]`` (address 114), both into
bank 2, one through each port. Tile 3 does the same in bank 3 with
``A[3][19]`` and ``A[19][3]``.

The A writes of read ``n`` are requested in step ``21 + 2n``, three edges
after the read, straight from the capture registers through the shifter and
the port multiplexers.

Identity
~~~~~~~~

V transposed occupies addresses 128 to 255, which are the frame sums of slots 1
to 8. In step ``20 + 2n`` the normalizer writes V transposed through port B
into exactly the address that read ``n`` took in each bank, for every read of
slots 1 to 8. The word is ``0x400000`` where the row equals the column and 0
elsewhere. Every one of the 1,024 words is written once.

Bank use by step parity
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - requests in steps
     - port A
     - port B
     - SRAM sample
   * - ``18 + 2n``
     - read of the frame sums
     -
     - end of step ``19 + 2n``
   * - ``20 + 2n``
     - read ``n+1``
     - identity into read ``n``'s address
     - end of step ``21 + 2n``
   * - ``21 + 2n``
     - direct A entry of read ``n``
     - mirrored A entry of read ``n``
     - end of step ``22 + 2n``

Reads and identity writes reach the SRAM on one parity of edges and A writes
on the other, so no port is asked twice. On the read edges the two ports of a
bank hold two different frame-sum addresses. On the write edges they hold two
different entries of A.

Slot 0's sums sit at addresses 112 to 127, which are also the A entries of
columns 24 to 31, rows 16 to 31. Slot 0 is read in steps 18 to 48, and the
first A write to those addresses comes from slot 4 (step 149 at the earliest).
An assertion in the normalizer checks that no A write lands on addresses 112
to 127 before the last read of slot 0.

Schedule
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - steps
     - work
   * - 0 to 15
     - diagonal reads, banks 0 and 1, both ports
   * - 3 to 19
     - pair and trace additions at the end of each step, exponent loaded at the end of step 20
   * - 18 to 304, even
     - 144 frame-sum reads, and from step 52 the identity writes of the read before
   * - 21 to 307, odd
     - A writes
   * - 307
     - last request, ``done``

The Jacobi start pulse is high in step 308, so the normalizer takes 309 cycles
from its start pulse to the Jacobi start. That is the cycle after its last
request, since the Jacobi sequencer may request in the cycle of its start
pulse. The last A write reaches the SRAM at the end of step 308, before any
read of the sequencer.

Output
------

After the sequencer's ``done`` the output unit requests one beat a cycle while
it has credit. Each beat reads port A of banks ``2q`` and ``2q+1`` with ``q =
m mod 4``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - beat
     - bits 31:0
     - bits 63:32
   * - ``m`` = 0 to 15
     - ``A[2m][2m]``, address ``32*(m div 4) + 2m``
     - ``A[2m+1][2m+1]``, address ``32*(m div 4) + 2m + 1``
   * - 16
     - exponent ``x`` in bits 5:0
     - 0
   * - ``17 + 16k + m``
     - ``V transposed [k][2m]``, address ``128 + 32*(m div 4) + k``
     - ``V transposed [k][2m+1]``, the same address

Each entry is sign-extended from bit 23. The exponent beat reads nothing but
keeps its place in the pipeline. A beat requested in cycle ``c`` reaches a
five-entry queue at the end of ``c+3``, and the output register, which drives
``res_tdata``, ``res_tvalid`` and ``res_tlast``, loads from the queue when it
is empty or its beat is accepted. The register holds 48 bits, and the sign
bits of the two lanes are its bits 23 and 47 repeated.

A beat costs one credit from its request until it is accepted, and six credits
(five queue entries and the output register) cover the six-cycle round trip,
so the stream runs at one beat a cycle while ``res_tready`` stays high. When
``res_tready`` is low the beat holds and requests stop once the credit is
used, so no read is ever stalled. ``res_tready`` reaches only the output
register's load, the queue pointers and the credit count, which keeps its
path short after the 3.4 ns input delay. ``frame_done`` is high for one cycle
after the edge that accepted the ``res_tlast`` beat.

Frame count
-----------

The frame count of the specification takes these figures from this unit.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - localparam of ``pca_matrix``
     - cycles
     - from, to
   * - ``DRAIN_WAIT``
     - 28
     - cycle of ``accum_done`` to the cycle of the normalizer start pulse
   * - ``NORMALIZE_CYCLES``
     - 309
     - normalizer start pulse to the Jacobi start pulse
   * - ``START_LATENCY``
     - 337
     - cycle of ``accum_done`` to the cycle of the Jacobi start pulse
   * - ``OUTPUT_LATENCY``
     - 6
     - cycle of the sequencer's ``done`` to the first cycle with ``res_tvalid`` high

``accum_done`` follows the last ``drain_start`` by one cycle, and the tile's
first sum comes five cycles after the pulse, so the last drain is idle 23
cycles after ``accum_done``. ``DRAIN_WAIT`` leaves four cycles to spare. If a
drain were still busy the normalizer would wait for it, so the result stays
right, but the count would grow, and an assertion reports it. A second
assertion checks ``START_LATENCY`` and a third ``OUTPUT_LATENCY`` on every
frame.

Against the plan's 800 cycles for the last drain, normalization and identity,
this unit takes 337 from ``accum_done`` to the Jacobi start.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - two tiles draining at once
     - never share a bank, each has its own pair
   * - drain read and write in one bank
     - different ports and addresses, three elements apart
   * - drain read of a sum and its own earlier write
     - a block apart, never in flight together
   * - ``drain_start`` while a drain is busy
     - not allowed, an assertion fails
   * - ``tile_out_valid`` outside a drain
     - ignored by the drain
   * - ``accum_done`` outside accumulation
     - ignored, an assertion fails
   * - normalizer read and identity write in one bank
     - same edge, different ports and addresses
   * - two A entries for one bank in one read
     - one direct on port A and one mirrored on port B, different addresses
   * - A write over slot 0's sums
     - only after slot 0 is read, checked by an assertion
   * - client change at a phase boundary
     - the select register changes on the edge after the old client's last request
   * - ``res_tready`` low
     - the beat holds, requests stop when the credit is used

Verification
------------

The unit testbench drives ``pca_matrix`` with four behavioural tiles, which
drain with the tile's five-cycle latency and rotate with its rounding and
saturation. It runs the real Jacobi sequencer and angle pipeline. Four frames
run back to back.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 58

   * - frame
     - blocks
     - ``res_tready``
     - checks
   * - large deviations
     - 3
     - always high
     - frame sums, exponent, A, V transposed, stream format, 529 beats in 529 cycles
   * - small deviations (``x`` = 0)
     - 2
     - random, one in two
     - the same, with backpressure
   * - medium deviations
     - 3
     - random bursts
     - the same
   * - reference model frame
     - 3
     - random, one in two
     - every result beat against the reference model

The bench computes the expected frame sums from its own random deviations,
reads the bank contents from the SRAM models when the normalizer starts and
when the sequencer starts, and rebuilds the expected stream from the banks as
the sequencer leaves them. It also measures ``START_LATENCY`` and
``OUTPUT_LATENCY`` and checks that ``frame_done`` follows the last beat. The
drained sums and the result beats of the fourth frame are written by
``tb/unit/pca_matrix_vectors.py`` from the reference model into
``tests/cases/matrix``. Starting from random register and SRAM contents makes
the first frame's drains meet stale bank words, which the first-block write
must ignore.

The bench passes in Verilator (``--binary --timing --x-initial unique``, run
with ``+verilator+rand+reset+2``) and in the four-state simulator, with the
sources of ``tb/unit/pca_matrix_unit.f``. Single faults put into the RTL by
hand were each seen to fail it: a wrong mirrored address, swapped output
lanes, the first-block flag ignored, an exponent one too small, a wrong
identity word, ``res_tlast`` one beat early, one credit too many and one too
few, a beat that does not hold under backpressure, ``NORMALIZE_CYCLES`` and
``OUTPUT_LATENCY`` one too large, and a ``DRAIN_WAIT`` of 20.

Trial synthesis at the slow corner (1.08 V, 125 C) with the SRAM's slow model
and the Jacobi sequencer as a black box gives about 9,300 cells, of which 2,365
are flip-flops and 61 clock gates, beside the 8 SRAM macros. The flip-flops
split into 1,200 at the bank ports, 661 in the drain (576 of them the delay
lines), 334 in the output, 156 in the normalizer and 14 in the phase control.
These are estimates before layout. The latest path by the synthesis estimate
runs from the drain's first-block flag through the 48-bit add into a write
data pin register and meets 7.5 ns with 0.02 ns to spare after area recovery,
and a build for speed leaves about 1.8 ns. Not yet checked is the normalizer's
A write path, which runs from a capture register through the shifter and the
port multiplexers to a pin register that may be at the far end of the die.
Its wire is known only after placement.
