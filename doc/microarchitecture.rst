Microarchitecture
=================

This chapter fixes how the units of ``pca_top`` and ``pca_tile`` are split into
modules and what passes between them. The plan's tables (architecture, latency
budgets, floorplan) still hold, and the sections below refine them down to the
signals. Numbers that verification needs are given once, here or in
:doc:`interface`.

Module hierarchy
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - instance
     - module
     - contents
   * - ``u_core_reset``
     - ``pca_reset_sync``
     - releases ``rst_n`` into the ``clk`` domain
   * - ``u_ring_reset``
     - ``pca_reset_sync``
     - releases ``ring_rst_n`` into the ``ring_clk`` domain
   * - ``u_ring``
     - ``pca_ring``
     - ring node in ``ring_clk``: shift register, configuration and status
       holding registers, ring side of both handshakes
   * - ``u_config``
     - ``pca_config``
     - core side of both handshakes, range check, sticky errors, status
       snapshot
   * - ``u_ingest``
     - ``pca_ingest``
     - AXI4-Stream slave, mean registers, band sums, deviations
   * - ``u_pixbuf``
     - ``pca_pixbuf``
     - eight ``pca_sram_1p`` with their pin and capture registers
   * - ``u_accum``
     - ``pca_accum``
     - slot table, operand reads, ``acc_*`` drive, drain requests
   * - ``u_frame``
     - ``pca_frame``
     - frame control: fetch gating, ``pix_tready`` gating, phase hand-over
   * - ``u_matrix``
     - ``pca_matrix``
     - eight ``pca_sram_2p`` with pin and capture registers and port
       multiplexers (``pca_banks``), drain adder (``pca_drain``), normalizer
       (``pca_normalizer``), Jacobi sequencer and crossbar (``pca_jacobi``),
       angle pipeline (``pca_angle``), output stream (``pca_output``)
   * - ``u_tile0`` to ``u_tile3``
     - ``pca_tile``
     - hardened tile

Every unit runs on ``clk`` except ``u_ring``, which runs on ``ring_clk``.

Cycle numbering
---------------

Latencies count clock edges. Edge 0 of a read is the edge at which the SRAM
samples the read address, so the address sits in the pin register beside the
macro from edge -1 on. The rotation path then runs as follows.

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
   * - -1
     - bank pin register (address, read enable)
   * - 0
     - SRAM samples the read
   * - 1
     - capture register beside the macro
   * - 2
     - tile input register
   * - 3, 4
     - multiplier stages
   * - 5
     - tile output register
   * - 6
     - bank pin register (address, write enable, data)
   * - 7
     - SRAM samples the write

The rotation latency is 7. The angle path starts the same way (a_pq sampled at
edge -1, the diagonals at edge 0, captured at edge 1), then loads the angle
pipeline input register at edge 2, its 17 stages at edges 3 to 19, the
broadcast register at edge 20 and the tile boundary register at edge 21. The
angle latency is 21, and the tile writes its table at edge 22.

Bank ports
----------

``pca_banks`` gives every bank port (16 ports, index ``2*bank + port`` with port A
= 0 and port B = 1) one pin register and one capture register. A client drives,
in the cycle before edge -1:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``read``
     - 16
     - read at ``addr``
   * - ``write``
     - 16
     - write ``wdata`` at ``addr``
   * - ``addr``
     - 16 x 8
     - word address
   * - ``wdata``
     - 16 x 32
     - write data
   * - ``rdata``
     - 16 x 32
     - from the capture register, valid after edge 1

``pca_banks`` selects one client a phase (drain, normalizer, Jacobi, output),
chosen by ``pca_matrix``. A port is never asked to read and write in one cycle,
and the two ports of a bank never touch one address in one cycle (the SRAM has
no conflict handling). RTL assertions check both.

Bank address map
----------------

Column ``j`` of A and of V transposed lives in bank ``j mod 8``. With
``k = j div 8``:

.. list-table::
   :header-rows: 1

   * - content
     - phase
     - bank
     - address
   * - A[i][j], 24-bit entry, sign-extended to 32
     - normalization to output
     - ``j mod 8``
     - ``32*k + i``
   * - V transposed [i][j], Q2.22
     - normalization to output
     - ``j mod 8``
     - ``128 + 32*k + i``
   * - frame sum of slot ``s``, tile ``t``, element ``e``, bits 31:0
     - accumulation
     - ``2*t``
     - ``112 + 16*s + e``
   * - the same sum, bits 47:32 sign-extended
     - accumulation
     - ``2*t + 1``
     - ``112 + 16*s + e``

The frame sums occupy addresses 112 to 255. The normalizer reads the sums of
slot 0 (addresses 112 to 127) before it writes any entry of A with ``k = 3``, so
nothing is overwritten before it is read.

Accumulation
------------

A 128-pixel block is accumulated in 9 slots of 512 cycles. In slot ``s`` every
tile multiplies the same column group ``C(s)`` with its own row group
``R(s, t)``:

.. list-table::
   :header-rows: 1

   * - slot
     - column group
     - row groups of tiles 0, 1, 2, 3
   * - ``g`` = 0 to 6
     - ``g``
     - ``g``, ``(g+1) mod 7``, ``(g+2) mod 7``, ``(g+3) mod 7``
   * - 7
     - 7
     - 7, 0, 1, 2
   * - 8
     - 7
     - 3, 4, 5, 6

Every unordered pair of groups appears once, with the diagonal blocks on tile
0. Group 7 serves two slots. Element ``e = 4*r + c`` of the block of slot ``s`` on
tile ``t`` is the frame sum S[4*R(s,t) + r][4*C(s) + c].

Within a slot, pixel ``p`` takes cycles ``4p`` to ``4p+3``. Cycle ``4p + r`` sends
row element ``r`` of the tile's row group on ``acc_row`` and the four column
elements on ``acc_col``. Every pixel-buffer SRAM that a slot uses is read once a
pixel, in the cycle of ``r = 0``, and ingest writes in the other three.

``acc_ctrl`` bits:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 1:0
     - row
     - accumulator row ``r``
   * - 2
     - accumulate
     - add the four products this cycle
   * - 3
     - set
     - accumulator set that accumulates
   * - 4
     - first
     - load row ``r`` of that set instead of adding (first pixel of a block)
   * - 5
     - drain
     - start draining the other set

After a drain the tile sends the 16 sums of the set in order ``e = 0..15`` on
``out_data`` with ``out_valid``. ``pca_drain`` adds each into its frame sum,
except in the frame's first block, whose drains write.

Decomposition and output
------------------------

Normalization reads the 32 diagonal sums, picks the smallest exponent ``x``
with ``trace >> x < 2^22``, writes ``A[i][j] = S[i][j] >>> x`` (arithmetic shift,
rounding towards minus infinity) and the identity ``0x400000`` into V
transposed. ``pca_jacobi`` then runs 8 sweeps of 31 steps. Its ordering, element
map and issue tables are in :doc:`jacobi`. ``pca_output`` finally sends the
result stream of :doc:`interface`.

Frame control
-------------

``pca_frame`` opens ingest only when the engine is idle, enabled, and a
configuration fetch that began after the last core reset or the last frame end
has completed. It holds ``pix_tready`` low from the frame's last accepted beat
until that frame's last result beat has been accepted and such a fetch has
completed again. Frames therefore never overlap, and the cycle budget of the
plan assumes exactly that.
