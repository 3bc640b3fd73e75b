Jacobi decomposition
====================

``pca_jacobi`` diagonalizes A in the matrix banks and turns V transposed with
it. It runs 8 sweeps of 31 steps. In each step it reads the diagonal 2x2 block
of 16 disjoint pairs, feeds them to the angle pipeline, and then makes three
passes through the banks: the rows of A, the columns of A and the rows of V
transposed. The four tiles do the rotations and the sequencer steers every
entry from its bank port to a tile and back. Every step takes exactly 433
cycles, and a whole decomposition takes 107,387 cycles from ``start`` to
``done``.

This chapter gives the order in which the sequencer issues its work. The
values do not depend on it, because the pairs of a step are disjoint and each
pass reads only values from before that pass (see the Jacobi decomposition
section of :doc:`specification`). ``model/schedule.py`` holds the same rules as code and checks
them over a whole sweep.

Cycle numbering follows :doc:`microarchitecture`. Here a request is counted
by its *issue cycle*, the cycle in which ``pca_jacobi`` drives it to
``pca_banks``. The bank pins register it at the end of that cycle and the SRAM
samples it one edge later, so a read issued in cycle ``c`` is sampled at edge
0 = ``c + 2`` and its data sit in the capture register during cycle ``c + 3``.

Interface
---------

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - clock, asynchronous reset, scan enable of the clock gates
   * - ``start``
     - in
     - 1
     - pulse: A and V transposed are in the banks; ignored while running
   * - ``done``
     - out
     - 1
     - pulse in the cycle after the SRAM has sampled the last write-back
   * - ``bank_read``, ``bank_write``, ``bank_addr``, ``bank_wdata``
     - out
     - 16, 16, 16 x 8, 16 x 32
     - bank client requests, port index ``2*bank + port`` (A = 0, B = 1),
       from registers except ``bank_wdata``
   * - ``bank_rdata``
     - in
     - 16 x 32
     - capture registers of the bank ports
   * - ``tile_rot_x``, ``tile_rot_y``
     - out
     - 4 x 24
     - element pair of each tile, straight from the crossbar
   * - ``tile_rot_valid``, ``tile_rot_pair``, ``tile_rot_dir``
     - out
     - 4, 4 x 4, 4
     - from registers; ``tile_rot_pair`` is the slot, ``tile_rot_dir`` = 1 when
       the q entry is on x
   * - ``tile_out_data``, ``tile_out_valid``
     - in
     - 4 x 48, 4
     - ``{y', x'}`` from each tile's output register
   * - ``cs_valid``, ``cs_pair``, ``cs_cos``, ``cs_sin``, ``cs_neg``
     - out
     - 1, 4, 16, 16, 1
     - the angle pipeline's broadcast register, wired to every tile's
       ``rot_cs_*``
   * - ``angle_latency``, ``rotate_latency``
     - out
     - 8, 8
     - largest measured latency of each kind since the last ``start``

Ordering
--------

At step ``k`` of a sweep the centre ``c = 16 k mod 31`` is the index that pairs
with itself under ``a + b = k mod 31``, so it goes with index 0. The other
pairs lie symmetrically around it, and we name each pair by its offset ``d``:

* ``d = 0`` gives ``(0, c)``,
* ``d = 1`` to ``15`` give ``{c + d, c - d} mod 31``,

with residue 0 standing for index 31. Since 16 is the inverse of 2 mod 31,
``c`` is the 5-bit rotation of ``k`` by one place to the right. For example,
step 1 has ``c = 16`` and the pairs ``(0, 16)``, ``(15, 17)``, ``(14, 18)`` and
so on to ``(1, 31)``.

Each pair of a step is given a *slot* 0 to 15, which is its pair index on
``cs_pair`` and ``tile_rot_pair``. The slot order comes from the generated
issue table (``rtl/pca_issue_table.sv``), which holds the offset ``d`` and a
swap bit for every step pattern and slot. ``schedule.pairs(step)`` lists the
pairs of a step in slot order, always with ``p < q``.

Address map use
---------------

A and V transposed are stored by column as :doc:`microarchitecture` gives:
entry ``(i, j)`` lies in bank ``j mod 8`` at address ``32*(j div 8) + i``, plus
128 for V transposed. A row pair ``p, q`` of one column therefore lies in one
bank at addresses that differ only in the low 5 bits, and a column pair of one
row lies in banks ``p mod 8`` and ``q mod 8`` at the same low 5 bits.

Every element pair goes to a tile as ``x`` and ``y``. The x entry is always
read through port A of its bank and the y entry through port B, and each
result goes back through the port that read it, seven issue cycles later. The
crossbar thus has an 8-way multiplexer for each x and y lane, and a 4-way
multiplexer for the write data of each port.

Step timeline
-------------

.. list-table::
   :header-rows: 1

   * - issue cycles
     - work
   * - 0 to 15
     - a_pq of slot ``n`` in cycle ``n``
   * - 1 to 16
     - a_pp and a_qq of slot ``n`` in cycle ``n + 1``
   * - 21 to 148
     - pass 1, rows of A (write-backs 28 to 155)
   * - 156 to 219
     - pass 2, first half (write-backs 163 to 226)
   * - 227 to 290
     - pass 2, second half (write-backs 234 to 297)
   * - 298 to 425
     - pass 3, rows of V transposed (write-backs 305 to 432)
   * - 433
     - cycle 0 of the next step

Each pass, and the next step's first angle read, starts in the cycle after
the last write-back of the pass before it, so no entry is read before its
write-back and no port is shared between two passes. Pass 1 starts at cycle 21
because of the cosine table (below).

Angle reads
-----------

Slot ``n`` reads ``a_pq = A[p][q]`` through port A of bank ``q mod 8`` in cycle
``n``, and ``a_qq`` through port B of the same bank and ``a_pp`` in bank
``p mod 8`` in cycle ``n + 1``. ``a_pp`` uses port A, unless that cycle's a_pq
of slot ``n + 1`` holds port A of the same bank, and then it uses port B. The
one case that would need three ports, a slot whose ``p`` and ``q`` share a bank
followed by a slot whose ``q`` lies in that bank too, is kept out of the
issue table.

The data return on the tile lanes, which carry nothing else during the
angle reads: a_pq on tile 1's x lane, a_qq on tile 0's y lane, and a_pp on tile
0's x lane or tile 1's y lane. a_pq waits one cycle in a holding register, so
all three reach the angle pipeline's input register together at edge 2.

Rotation passes 1 and 3
-----------------------

All four tiles work on the same slot, eight cycles a slot in slot order, so
slot ``n`` takes issue cycles ``21 + 8n`` to ``28 + 8n`` in pass 1. In
offset ``o`` of the pass, ``n = o div 8``, the bank parity is bit 0 of ``o`` and
the column group ``g`` is bits 2:1. Tile ``t`` reads column
``j = 8 g + 2 t + parity`` from bank ``2t + parity``, rows ``p`` and ``q``
through ports A and B. Bank ``2t`` is thus read on even offsets and written on
odd ones, and bank ``2t + 1`` the other way round, because the read-to-write
distance of 7 is odd. Every tile stays with the two banks below it.

Rotation pass 2
---------------

The column pass mixes columns ``p`` and ``q`` of every row, and the two
entries of a pair usually lie in different banks. Every bank holds four
columns of A, so it has 128 reads and 128 write-backs in this pass. If the
reads are to take no more than 128 cycles, the reads issued plus the
write-backs arriving must be exactly two in every bank and in every cycle in
which reads and write-backs overlap.

We get there with two rules. First, the 16 pairs are split into two halves
of 8 pairs, each of which meets every bank exactly twice (a pair within one
bank counts twice). In the graph whose vertices are the banks and whose edges
are the pairs, such a half falls into closed paths. The issue table orders
slots 0 to 7 as the first half and 8 to 15 as the second. Second, each
half runs as two lanes of four slots (quads 0 and 1, then 2 and 3) that
alternate in blocks of 7 cycles. Tile ``t`` takes slot ``4 * quad + t`` of the
active lane, one row a cycle. A lane's write-backs then arrive exactly in the
other lane's read cycles, and since both lanes together meet every bank
twice, every bank sees two accesses in every cycle.

The first block of a half is 4 cycles long, so that each lane gets exactly 32
rows in 64 cycles:

.. list-table::
   :header-rows: 1

   * - offset in the half
     - lane
     - rows
   * - 0 to 3
     - first
     - 0 to 3
   * - 4 to 10
     - second
     - 0 to 6
   * - 11 to 17
     - first
     - 4 to 10
   * - 18 to 24
     - second
     - 7 to 13
   * - 25 to 31
     - first
     - 11 to 17
   * - 32 to 38
     - second
     - 14 to 20
   * - 39 to 45
     - first
     - 18 to 24
   * - 46 to 52
     - second
     - 21 to 27
   * - 53 to 59
     - first
     - 25 to 31
   * - 60 to 63
     - second
     - 28 to 31

Port A and port B are assigned by walking along every closed path of a half.
Each pair runs from its x end to its y end, so every bank is the x end of one
pair and the y end of another. A bank whose two pairs are in different lanes then
reads through one port in one lane and through the other in the other, and a
bank whose two pairs are in the same lane reads through both ports in that
lane's blocks and takes both write-backs in the other's. The swap bit of a slot
puts its ``q`` entry on ``x``, and the tile then rotates with ``rot_dir = 1``.

The two halves use different columns, so they could overlap in data, but
their lanes generally load the banks differently, and the second half waits
until the first one's last write-back. That gap of 7 cycles is the only loss
of the issue table, against a budget of 18. We found an order
of this kind without the gap for only 15 of the 31 step patterns, so every
step keeps the same timeline.

Example, step 10: the first half is ``(0, 5)``, ``(4, 6)``, ``(3, 7)``,
``(2, 8)`` in quad 0 and ``(1, 9)``, ``(10, 31)``, ``(11, 30)``, ``(12, 29)`` in
quad 1. Quad 0 meets bank 0 twice (x of ``(0, 5)`` through port A, y of
``(2, 8)`` through port B), bank 1 never, and the other banks once. Quad 1
holds the pair ``(1, 9)`` within bank 1, which takes both ports of bank 1 and
none of bank 0. The last three slots of quad 1 have their swap bits set, so
that bank 7, for example, is read through port B in quad 0 (y of ``(3, 7)``)
and through port A in quad 1 (x of ``(10, 31)``).

Cosine table
------------

A tile writes slot ``n``'s cosine and sine into its table at edge 22, which
is 24 edges after the issue of the slot's diagonal reads in cycle ``n + 1``.
Its first multiplier stage samples the table 5 edges after a rotation's read
is issued in cycle ``c``, and it sees the new entry from the edge after the
write on. A rotation of slot ``n`` therefore needs ``c + 5 > n + 25``, that is
``c >= n + 21``. Pass 1 starts with slot 0 at cycle 21 and gives each slot 8
cycles, which keeps this for every slot. The next step writes slot ``n`` at
``433 + n + 25``, long after pass 3's last rotation of that slot samples it at
``310 + 8n``.

The pair file in ``pca_jacobi`` holds ``p``, ``q`` and the swap bit of the 16
slots. Slot ``n`` is reloaded from the issue table at the end of cycle
``n - 1``, and slots 0 and 1 at the end of the last cycle of the step before
and of cycle 0, after every write-back that uses them.

Cycle count
-----------

A step is 433 cycles: 21 from the first angle read to pass 1, three passes of
128 rotation cycles, the 7-cycle gap inside pass 2, and three waits of 7 for
the write-backs of pass 1, pass 2 and pass 3, against a budget of 443. ``start``
is followed by the first issue two cycles later, and ``done`` comes two
cycles after the issue of the last write-back, so

.. math::

   2 + 248 \cdot 433 - 1 + 2 = 107{,}387

cycles pass from the cycle of ``start`` to the cycle of ``done``. With the
other phases of :doc:`specification` a frame of 2^14 pixels takes 699,112
cycles, 2.9% below the limit of 720,000.

Latency measurement
-------------------

Two token counters measure the fixed latencies of every step. The angle token
leaves with the issue of slot 0's diagonal reads and is caught when the
broadcast register shows slot 0. It counts from the issue, two edges before
edge 0, and the tile boundary register is one edge after the broadcast
register, so the angle latency is the count minus one, 21 in this design. The
rotation token leaves with the first read of tile 0 in each pass and is caught
by that tile's first ``out_valid``. The write-back issued in that cycle reaches
the SRAM two edges later, just as the read did, so the count is the rotation
latency itself, 7. ``angle_latency`` and ``rotate_latency`` hold the largest of
each since the last ``start``, and RTL assertions check them against the
limits of 22 and 9 at every measurement.

Checks
------

``python3 model/schedule.py --self-test`` runs the issue table that the RTL
uses through one sweep and the first step of the next. It checks every bank
port for one request a cycle, the two ports of a bank for different
addresses, each entry for reads in the right order (through the number of
write-backs it has seen), every tile for one pair a cycle, and the cosine
table timing of every rotation. It then runs every step pattern once on
random data, item by item through the tiles' rotation rule with ``rot_dir``
equal to the swap bit, and compares A and V transposed with the three passes
computed directly. It prints the lost cycles of every step pattern, and it
shows four altered tables failing.
``python3 model/gen_issue_table.py --check`` confirms that the RTL's table is
the generator's.

The RTL asserts that no port reads and writes in one cycle, that the two ports
of a bank never meet at one address, that no tile and no angle read shares a
port, that every write-back finds its tile's result, and, through a
scoreboard of all 2,048 bank words that only the assertions use, that no word
is read between a rotation's read and its write-back. Synthesis removes the
scoreboard.

The unit testbench ``tb/unit/pca_jacobi_unit_tb.sv`` runs whole
decompositions with behavioural banks, the real tiles and the real angle
pipeline, and compares the banks with the model (cases in
``tests/cases/jacobi/``, written by ``tb/unit/pca_jacobi_vectors.py``). It
also checks ``jacobi_cycles``, every step's length and both measured
latencies.
