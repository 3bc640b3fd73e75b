Angle pipeline
==============

The angle pipeline (``pca_angle``) turns the 2x2 diagonal block of one pair
into the cosine and sine of its Jacobi rotation. It takes one pair a cycle and
never stalls. A pair captured by the input register at edge 2 of the angle
latency (see :doc:`microarchitecture`) is on the outputs after edge 20, so an
input present before edge ``k`` appears after edge ``k + 18``. The function
below is defined bit for bit, and ``angle()`` in ``model/cordic.py`` computes
exactly the same numbers.

Function
--------

The rotation angle ``t`` satisfies ``tan 2t = 2 a_pq / (a_qq - a_pp)`` with
``|t|`` at most 45 degrees, as :doc:`specification` (section Jacobi
decomposition) defines it. The pipeline delivers the cosine and the magnitude
of the sine in unsigned Q1.15 (``0x8000`` is 1.0), and the sine's sign apart.
Three cases are distinguished.

* ``a_pq = 0`` gives exactly ``cos = 0x8000``, ``sin = 0`` and ``neg = 0``, so
  the pair passes unchanged.
* ``a_qq = a_pp`` with ``a_pq`` not zero gives 45 degrees with the sign of
  ``a_pq``. The result is ``0x5A82`` for both cosine and sine, which the
  vector generator checks for every magnitude of ``a_pq``.
* Every other input follows the CORDIC below.

The outputs always satisfy ``0 <= sin <= cos <= 0x8000``, and ``neg`` is never
set with a zero sine. The inputs are 24-bit signed, and the whole range is
handled without overflow, although only ``0 <= a_pp, a_qq < 2^22`` and
``|a_pq| < 2^22`` occur in use.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - meaning
   * - ``in_valid``, ``in_pair``
     - in
     - 1, 4
     - a pair is present, and its index within the step
   * - ``in_app``, ``in_aqq``, ``in_apq``
     - in
     - 24 each
     - ``a_pp``, ``a_qq`` and ``a_pq``, two's complement
   * - ``cs_valid``, ``cs_pair``
     - out
     - 1, 4
     - the result is present, for this pair index
   * - ``cs_cos``, ``cs_sin``
     - out
     - 16 each
     - cosine and sine magnitude, unsigned Q1.15
   * - ``cs_neg``
     - out
     - 1
     - the sine is negative

All outputs come straight from the broadcast register, which layout clones
next to every tile, except bit 15 of ``cs_sin``, which is tied to 0 (see the
widths below). ``cs_valid`` is cleared by ``rst_n``, and the other
registers have no reset. The input register loads only with ``in_valid``, and
the broadcast register's data only with a pair, so ``cs_cos``, ``cs_sin``,
``cs_neg`` and ``cs_pair`` hold between pairs. The stages share one clock gate,
which runs from the first pair of a step until the last has left, and stops
through the whole accumulation (see :doc:`clocking`).

Algorithm
---------

We fold the sign out first. With ``d = a_qq - a_pp``, the result is negative
when exactly one of ``a_pq`` and ``d`` is negative (``d = 0`` counts as
positive). The rest of the pipeline works on ``X = |d|`` and ``A = |a_pq|``,
for which ``2|t| = atan2(2A, X)`` lies in 0 to 90 degrees. A vectoring CORDIC
turns the vector ``(X, 2A)`` onto the x axis and sums its turns, which gives
``2|t|``. A rotation CORDIC then turns a vector of length 1 from 0 to ``|t|``.

Angles are integers in units of 90/2^20 degrees. The table holds
``ATAN[i] = round(atan(2^-i) * 2^21 / pi)``:

.. code-block:: text

   i        0       1       2      3      4      5      6     7     8
   ATAN  524288  309505  163534  83012  41667  20854  10430  5215  2608
   i        9      10      11     12     13     14     15    16    17
   ATAN   1304     652     326    163     81     41     20    10     5

In the steps below every ``>>`` is an arithmetic shift (rounding towards minus
infinity), and each iteration updates ``x``, ``y`` and ``z`` from their values
before it.

1. Iteration 0 turns by -45 degrees, always in that sense, since ``2A >= 0``:
   ``x = X + 2A``, ``y = 2A - X``, ``z = ATAN[0]``.
2. Normalization shifts ``x`` and ``y`` left by ``s = 25 - bitlength(x)`` and
   then right by 5, so that ``2^19 <= x < 2^20``. For example ``X = 40``,
   ``A = 3`` gives ``x = 46``, ``s = 19`` and ``x = 753,664``.
3. Vectoring iterations ``i = 1`` to ``16``: where ``y >= 0``, ``y -= x >> i``
   and ``z += ATAN[i]``, and otherwise ``y += x >> i`` and ``z -= ATAN[i]``.
   Up to ``i = 10`` the same decision also does ``x += y >> i`` or
   ``x -= y >> i``. From ``i = 11`` on ``x`` is held, because the change would
   stay within a few LSB of a 21-bit word that is only read shifted right by
   11 or more.
4. The doubled angle is limited to ``0 <= z <= 2^20``, and the rest angle
   ``r = z - 2^20`` is formed. This is the doubled angle still to turn after
   rotation iteration 0, which turns by 45 degrees.
5. Rotation starts from ``x = y = START = 2,547,003``, which is
   ``round(2^22 / K)`` with ``K`` the gain of rotation iterations 0 to 17
   (1.6467603). Iterations ``i = 1`` to ``17``: where ``r >= 0``,
   ``x -= y >> i``, ``y += x >> i`` and ``r -= 2 ATAN[i]``, and otherwise
   ``x += y >> i``, ``y -= x >> i`` and ``r += 2 ATAN[i]``.
6. Rounding half up gives ``cos = (x + 64) >> 7`` and ``sin = (y + 64) >> 7``.
   ``sin`` is then limited to 0 to ``cos``, ``neg`` is cleared where ``sin``
   is 0, and ``a_pq = 0`` replaces the result by ``(0x8000, 0, 0)``.

The limits in steps 4 and 6 act only within about one LSB of 0 and of 45
degrees. Without the one in step 6, ``a_qq = a_pp`` would give a sine of
``0x5A83`` against a cosine of ``0x5A82``.

Stages and word widths
----------------------

Iterations 1 and 2 of the rotation act on the constant start vector, so
stage 9 keeps only their two decisions and stage 10 selects one of four
constant vectors from them. The last vectoring iteration and the last
rotation iteration read only the sign of ``y`` and ``r``.

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 30

   * - stage
     - edge
     - work
     - register
   * - input
     - 2
     - capture when ``in_valid``
     - ``a_pp``, ``a_qq``, ``a_pq``
   * - 1
     - 3
     - ``X``, ``A``, sign, ``a_pq = 0``
     - ``X`` 24, ``A`` 24
   * - 2
     - 4
     - step 1, step 2
     - ``x`` 20, ``y`` 21
   * - 3 to 7
     - 5 to 9
     - vectoring iterations 1 to 10, two a stage
     - ``x`` 21 (10 after stage 7), ``y`` 20, 18, 16, 14, 12, ``z`` 19
       after stage 3, then 21 (bit 0 known)
   * - 8
     - 10
     - vectoring iterations 11 to 15
     - ``z`` 21, sign of ``y``
   * - 9
     - 11
     - vectoring iteration 16, step 4, ``r`` of rotation iterations 1 and 2
     - ``r`` 19, two decisions
   * - 10 to 16
     - 12 to 18
     - rotation iterations 3 to 16, two a stage
     - ``x`` 23, ``y`` 23, ``r`` 17, 15, 13, 11, 9, 7, sign
   * - 17
     - 19
     - rotation iteration 17, step 6
     - ``cos`` 16, ``sin`` 15, ``neg``
   * - broadcast
     - 20
     - none
     - all outputs

``x`` is unsigned and ``y``, ``z`` and ``r`` are two's complement. A register
narrower than the word before it keeps the low bits, which is exact because
the value is bounded:

* In vectoring ``x`` stays a few LSB within ``1.647 * 2^20``, because the
  vector starts below ``sqrt(2) * 2^20`` and iterations 1 to 10 add a gain of
  1.1644.
* After vectoring iteration ``i`` the rest of the angle is below
  ``atan(2^-i)``, so ``|y|`` stays within a few LSB of ``x * 2^-i`` and below
  ``1.65 * 2^(20-i)``. The ``y`` widths leave at least 18% of room over that.
* After rotation iteration ``i`` ``|r|`` is at most ``2 ATAN[i] + 2``.
* The rotation keeps the vector length within ``2^22 + 40``, because each
  iteration's truncation adds at most ``sqrt(2)`` and ``START * K`` is below
  ``2^22``. So ``x + 64`` stays below ``2^22 + 128`` and ``cos`` never
  exceeds ``0x8000``.
* Each vectoring iteration adds or subtracts a fixed step, so bit 0 of ``z``
  after a stage does not depend on the data. ``angle_parity`` in the package
  gives it from the steps, and no ``z`` register keeps bit 0. In the rotation
  ``z`` holds twice the rest angle and the steps are doubled, so bit 0 is
  always 0 there and is not kept either.
* Stage 3's ``z`` starts at ``ATAN[0]`` and is turned by ``ATAN[1]`` and
  ``ATAN[2]`` only, so it is one of four values (997,327, 670,259, 378,317 or
  51,249), all positive and below ``2^20``. Its register keeps bits 19 to 1.
* A positive ``y + 64`` before the last shift stays below ``2^22``, so the
  sine is below ``0x8000`` and its register keeps 15 bits. ``cs_sin[15]`` is
  a constant 0.

Synthesis had found four of these bits constant and tied their register inputs,
which left them without a timing path. The rest are constant for the same reasons
but hidden behind a register, so the RTL leaves out all of them.

Accuracy
--------

``model/gen_angle_vectors.py`` measures the function against the exact angle
over the committed vectors and 200,000 further random inputs, and fails above
the limits in the table. ``cos = 0x8000`` with ``a_pq`` not zero occurs only
where ``cos t`` itself rounds to 1.0, below 0.0055 rad.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - limit
     - measured
   * - largest error of ``cos`` or signed ``sin``
     - 2 LSB
     - 1.07 LSB
   * - largest ``|c^2 + s^2 - 1|``
     - 1e-4
     - 4.3e-5
   * - ``sin > cos``, ``cos > 0x8000``, ``a_pq = 0`` not exact
     - none
     - none

Verification
------------

``tests/cases/angle/vectors.hex`` holds 4,789 vectors: every combination of
seven edge values (-2^23, -2^23 + 1, -1, 0, 1, 2^22 - 1 and 2^23 - 1), zero
``a_pq``, equal diagonals, diagonals one apart, tiny and negative ``a_pq``,
cosines on either side of the rounding to 1.0, every normalization shift, and
4,000 random inputs. Each line is one hexadecimal word of ``a_pp``, ``a_qq``,
``a_pq`` (6 digits each), ``cos``, ``sin`` (4 digits each) and ``neg`` (one
digit), and a word of all ones ends the list. The generator rewrites the file
from the model, and ``--check`` only compares.

``tb/unit/pca_angle_unit_tb.sv`` drives every vector back to back, then again
in reverse order with gaps of one to three cycles, and then resets the
pipeline with ten pairs in flight and sends one pair in the first cycle after
the reset. It checks every output and its edge, that no pair in flight at the
reset comes out, and that ``cs_valid`` stays low during reset. RTL assertions
check ``cs_sin <= cs_cos`` and ``cs_cos <= 0x8000`` whenever ``cs_valid`` is
set.
