Specification
=============

Karibibite-PCA computes, for every hyperspectral frame, the covariance of the
32 bands about the previous frame's band means and diagonalizes it with a
parallel Jacobi method. The result is 32 eigenvalues, one frame exponent and 32
eigenvectors, which the spectral compressor uses as its basis for the next
frame. Every number that leaves the engine is defined here bit for bit, and
the reference model (``model/pca_model.py``) computes exactly these numbers.
Ports and beat formats are in :doc:`interface`, the split into units and the
cycle numbering in :doc:`microarchitecture`.

A frame passes through five phases, one after the other. Frames never overlap.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - phase
     - what happens
   * - ingest
     - samples arrive, the previous frame's means are subtracted and the
       15-bit deviations go to the pixel buffer
   * - accumulation
     - the tiles sum the products of deviations into 48-bit frame sums
   * - normalization
     - one exponent is chosen for the frame and the sums become 24-bit entries
       of A, while V transposed is set to the identity
   * - decomposition
     - 8 sweeps of 31 Jacobi steps rotate A towards a diagonal and V
       transposed along with it
   * - output
     - the diagonal of A, the exponent and the rows of V transposed are sent

Ingest overlaps accumulation (block b+1 is written while block b is
accumulated), and everything else runs in sequence.

Ingest and means
----------------

Samples are unsigned 14-bit numbers. For band ``b`` of every pixel, ingest
forms the deviation

.. math::

   d_b = x_b - m_b

where ``m_b`` is the band's mean from the previous frame. Both operands lie in
0 to 16,383, so the deviation always fits 15 bits signed. The means are zero
after a core reset.

Ingest also adds every raw sample into a band sum of 28 bits (at most
2^14 samples of 14 bits). When the frame's accumulation ends, each mean
register is loaded with its band sum shifted right by that frame's own
``size``:

.. math::

   m_b = \Big(\sum_{n} x_{n,b}\Big) \gg \mathrm{size}

The shift must use the size latched at that frame's ``pix_tuser``, never the
size of the frame that follows. As an example, take a band held at 8,000 in a
frame of 2^14 pixels followed by one of 2^10. The sum is 131,072,000 and its
own shift gives a mean of 8,000, so the second frame sees deviations of 0.
Shifting by the new size instead would give 128,000, which does not even fit
the 14-bit mean register.

Held means (release 1.3). When the configuration field ``hold_means`` in force
at a frame's ``pix_tuser`` beat is 1, the frame's mean load leaves every mean
register as it was: the load still steps through all eight stages, but each
stage takes its own mean back in place of its shifted sum. The frame is centred
on the means in force, and so is the next one. The value used is the one taken
at the ``pix_tuser`` beat, never one that a fetch brings later in the frame. As
an example, with the band held at 8,000 as above, a host that sets
``hold_means`` after the 2^14 frame and then sends frames of a band held at
9,000 sees deviations of 1,000 in each of them, until it clears the field. The
frame that starts after the clear still sees 1,000, and loads a mean of 9,000
at its end. With ``hold_means`` 0 every result equals that of release 1.2.

Accumulation
------------

The frame sums are

.. math::

   S_{ij} = \sum_{n} d_{n,i}\, d_{n,j}

exact integers with no correction for the mean. A product of two deviations
is below 2^28 in magnitude, so a 2^14-pixel frame stays below 2^42, well inside
the 48-bit tile accumulators and frame sums. The work is split into 128-pixel
blocks and 9 slots a block as the slot table in :doc:`microarchitecture`
(section Accumulation) describes. Only the 36 blocks of the upper triangle are
accumulated, and each sum is exact, so the order of blocks and slots does not
change any result. The slot table is generated from ``model/slots.py`` into the
SystemVerilog package ``pca_slot_table`` (``rtl/pca_slot_table.sv``) by
``model/gen_slot_table.py``, and its ``--check`` option tells whether the
committed package is current.

Normalization
-------------

The trace ``T`` is the sum of the 32 diagonal sums. The frame exponent ``x`` is
the smallest ``x >= 0`` with ``T >> x < 2^22``, and every entry of A is

.. math::

   A_{ij} = S_{ij} \gg x

an arithmetic shift, so negative values round towards minus infinity. S is
positive semidefinite, so no entry and no eigenvalue exceeds the trace. Every
entry therefore fits 24 bits signed with one bit to spare, and that bit takes
the rounding errors of the rotations. V transposed starts as the identity with
``0x400000`` (1.0 in Q2.22) on its diagonal.

As an example, 32 bands with a variance of 10^6 over 2^14 pixels give diagonal
sums of 16,384,000,000 and a trace of 524,288,000,000. Shifting by 16 leaves
8,000,000, which is too large, and shifting by 17 leaves 4,000,000, so
``x = 17``. An off-diagonal sum of 3,276,800,001 becomes 25,000, while
-3,276,800,001 becomes -25,001. A frame whose deviations are all zero has
``T = 0`` and ``x = 0``.

Jacobi decomposition
--------------------

Each of the 248 steps (8 sweeps of 31) takes 16 disjoint pairs ``(p, q)`` with
``p < q``. At step ``k`` of a sweep the pairs are ``{a, b}`` with
``a + b = k mod 31`` among the indices 1 to 31, and index 0 pairs with the one
index left over. The pair order within a step, the element and address maps
and the issue order are in :doc:`jacobi`. They do not change any value,
because the pairs are disjoint.

Angles. At the start of a step, every pair gets its cosine and sine from the A
of that moment:

.. code-block:: text

   (c, s_mag, s_neg) = angle(A[p][p], A[q][q], A[p][q])

Here ``A[p][q]`` is the entry in row ``p`` of column ``q``. After rounding it can
differ from ``A[q][p]`` by a few units, and the engine always uses the former.
``c`` and ``s_mag`` are unsigned Q1.15 magnitudes (``0x8000`` is exactly 1.0),
and the signed sine is ``s = -s_mag`` when ``s_neg`` is set. The angle ``t``
zeroes ``A[p][q]`` under the rotation below, so
``tan 2t = 2 A[p][q] / (A[q][q] - A[p][p])`` with ``|t|`` at most 45 degrees.
``A[p][q] = 0`` gives exactly ``c = 0x8000`` and ``s = 0``. The CORDIC that
computes the angle, with its word widths and rounding, is in
:doc:`angle_pipeline`.

Rotation. One rotation takes an entry ``x`` of index ``p`` and an entry ``y``
of index ``q`` and gives

.. math::

   x' = R(c\,x - s\,y), \qquad y' = R(s\,x + c\,y)

where ``R(v)`` divides the exact integer ``v`` by 2^15, rounds to nearest with
ties to even, and saturates to -2^23 to 2^23 - 1. A step makes three passes,
and every pass reads only values from before that pass:

1. Rows of A. For every pair and every column ``j``, ``x = A[p][j]`` and
   ``y = A[q][j]`` are replaced by ``x'`` and ``y'``.
2. Columns of A. For every pair and every row ``i``, ``x = A[i][p]`` and
   ``y = A[i][q]`` are replaced by ``x'`` and ``y'``.
3. Rows of V transposed, as pass 1.

The model counts every result that saturated. The trace bound keeps every
entry below 2^22, and the excess of c^2 + s^2 over 1 (at most 4.3e-5 a
rotation) can raise that by about 1% over the 248 steps, so no result
saturates on a real frame. The full-scale frame of the model's checks (every
band swinging from 0 to 16,383) reaches an eigenvalue of 4,193,410 with no
saturation. The tile keeps the saturation so that no input, however formed,
can wrap.

Example. Take ``A[p][p] = 1,500,000``, ``A[q][q] = 1,000,000`` and
``A[p][q] = A[q][p] = 400,000``. The angle is -29.0 degrees, and the angle
pipeline returns ``c = 0x6FF4`` (28,660) and ``s_mag = 0x3E0D`` (15,885) with
``s_neg = 1``. In pass 1, column ``p`` gives

.. code-block:: text

   c*x - s*y = 28,660 * 1,500,000 + 15,885 * 400,000 = 49,344,000,000
   49,344,000,000 / 2^15 = 1,505,859.375   ->  1,505,859
   s*x + c*y = -15,885 * 1,500,000 + 28,660 * 400,000 = -12,363,500,000
   -12,363,500,000 / 2^15 = -377,304.077   ->  -377,304

and the 2x2 block after both passes is

.. list-table::
   :header-rows: 1

   * -
     - column ``p``
     - column ``q``
   * - row ``p``
     - 1,721,678
     - -7
   * - row ``q``
     - -7
     - 778,291

The exact eigenvalues are 1,721,699 and 778,301. Both results are lower by
the factor c^2 + s^2 = 0.999988 of this cosine and sine pair, which is the
usual size of the error that the Q1.15 coefficients leave. Ties round to the
even neighbour, so 1.5 gives 2, 2.5 gives 2 and -1.5 gives -2.

Result and accuracy
-------------------

The eigenvalue of band ``k`` is the final ``A[k][k]``, and its eigenvector is
row ``k`` of the final V transposed in Q2.22. The eigenvalues are those of
``S / 2^x`` and are not sorted. :doc:`interface` (section Result stream) gives
the beat layout.

The model's checks compare its output with a floating-point decomposition of
``S / 2^x`` on four frames in a row, each driven by four correlated factors
plus noise. The eigenvalue error is relative to the largest eigenvalue, and
the orthogonality error is the largest entry of ``V V^T - I`` in magnitude.

.. list-table::
   :header-rows: 1

   * - frame
     - exponent
     - largest eigenvalue
     - eigenvalue error
     - orthogonality error
   * - 2^10 pixels, after a core reset
     - 20
     - 1,879,582
     - 3.6e-5
     - 4.9e-4
   * - 2^10 pixels
     - 18
     - 1,596,345
     - 4.4e-5
     - 3.3e-4
   * - 2^14 pixels, after a 2^10 frame
     - 22
     - 1,967,620
     - 1.0e-4
     - 6.1e-4
   * - 2^14 pixels
     - 22
     - 2,186,500
     - 1.0e-4
     - 4.3e-4

Both errors come mostly from c^2 + s^2 differing from 1 by up to 4.3e-5 a
rotation, which changes the length of a V row by a random walk over the 248
steps. The checks accept up to 2e-3 for either figure. A diagonal covariance
passes unchanged (every angle is exactly zero, the eigenvalues equal the
normalized diagonal and V stays the identity), and a frame with no deviation
gives eigenvalues of 0 and the identity.

Frame cycle budget
------------------

``frame_cycles`` counts the clock edges after the one that accepts the
``pix_tuser`` beat, up to and including the one that accepts the ``res_tlast``
beat, with
``pix_tvalid`` and ``res_tready`` held high. It is the sum of the constants in
``model/timing.py``, each taken from the unit that fixes it, and the model's
checks compare them with the localparams of that unit's RTL.

.. list-table::
   :header-rows: 1
   :widths: 44 22 14 20

   * - phase (2^14 pixels)
     - unit
     - cycles
     - source
   * - first 128-pixel block, one beat a cycle
     - ``pca_ingest``
     - 1,024
     - RTL
   * - read path to the first accumulate in ``acc_ctrl``
     - ``pca_pixbuf``, ``pca_accum``
     - 4
     - RTL
   * - 128 blocks of 9 slots of 512 cycles
     - ``pca_accum``
     - 589,824
     - RTL
   * - last drain, until the normalizer starts
     - ``pca_accum``, ``pca_matrix``
     - 29
     - RTL
   * - normalization and identity
     - ``pca_normalizer``
     - 309
     - RTL
   * - 248 steps of 433 cycles, with start and end
     - ``pca_jacobi``
     - 107,387
     - sequencer schedule
   * - Jacobi done to the first ``res_tvalid``
     - ``pca_matrix``
     - 6
     - RTL
   * - result, 529 beats
     - ``pca_output``
     - 529
     - RTL
   * - total, against a limit of 720,000
     -
     - 699,112
     -

The last drain is the 2 edges from the last accumulate to ``accum_done``, less
the one that the blocks already count, and the 28 cycles that ``pca_matrix``
waits for the last drain to land. The Jacobi figure is
``2 + 248 * 433 - 1 + 2`` from the sequencer's schedule (:doc:`jacobi`), which
its RTL must match. For another size only the accumulation line changes, to
``36 * 2^size``, so a 2^10-pixel frame takes 146,152 cycles. The accumulation
takes 36 cycles a pixel (``pixel_cycles``), the angle latency is 21 cycles and
the rotation latency 7.

The margin is 2.9%. Against the plan's 702,041 cycles, normalization takes
338 cycles with the drain instead of 800, a step takes 433 instead of 443, and
the two read paths add 10 cycles that the plan did not count.

The top-level bench measures the same 699,112 cycles in its workload run,
with the real sequencer (:doc:`verification`).

Reference model
---------------

``model/pca_model.py`` holds the model, ``model/timing.py`` the cycle count and
``model/slots.py`` the slot table. The model takes its angles from
``model/cordic.py`` and its pair order from ``model/schedule.py``, the bit-exact
models of the angle pipeline and the sequencer. Its checks run by

.. code-block:: text

   python3 -m model.test_model

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - call
     - result
   * - ``PcaModel()``, ``core_reset()``
     - state after a core reset: means 0, size 14, enable 0, ``hold_means`` 0,
       frame count 0, no sticky error, both latencies 0
   * - ``configure(size, enable, clear, hold_means)``
     - the fields of a completed fetch. ``clear`` first clears the sticky
       errors, then a size outside 10 to 14 is ignored and sets ``bad_size``,
       so a bad size in a clearing fetch is still reported; ``enable`` and
       ``hold_means`` are applied in every fetch, one with a bad size included
   * - ``frame(pixels)``
     - one whole frame, given as 2^size pixels of 32 samples or as its
       8 * 2^size ``pix_tdata`` beats. Returns the result beats, exponent,
       eigenvalues, vectors, ``frame_cycles``, ``pixel_cycles``, both
       latencies, the saturation count, and for checking the means used, S
       and the normalized A
   * - ``stream(beats)``
     - ``(tdata, tuser)`` beats as ingest takes them, with the ``lost`` and
       ``early`` rules of :doc:`interface`. Returns the frames completed
   * - ``beats(pixels)``
     - the ``pix_tdata`` beats of a frame
   * - ``status()``, ``status_word()``
     - the ring status fields and the 64-bit status word after the last frame

Departures from the plan
------------------------

Band sums in ingest registers. The plan kept the band sums in the matrix
banks. Ingest adds four samples into four band sums with every beat, up to one
beat a cycle, which no bank port can take, and in the banks the updates would
also compete with the drains for the same ports. The 32 band sums are
therefore 28-bit registers in ingest, and a drain never meets a band-sum
update.

Planned size. The requirements estimate about 74,000 placed cells (four tiles
of about 15,000 and a top of 14,000), and the plan raised the top to 25,000.
The first synthesis counts 15,915 cells and 2,777 flip-flops in the tile and
35,394 cells and 6,875 flip-flops in the top (``runs/synthesis_cells.rst``), so
the planned size is now about 99,000 synthesized cells: four tiles of 16,000
and a top of 35,000. The top's count comes mostly from the angle pipeline
(10,400 cells), the bank ports (8,100) and the registers beside the pixel
SRAMs and in ingest (4,500). Nothing was added or removed to reach either
figure. Placement adds repair buffers on top of that (``runs/table.rst``).
