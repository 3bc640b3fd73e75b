Interface
=========

``pca_top`` takes one hyperspectral frame on the pixel stream, computes the
covariance of its 32 bands about the previous frame's band means, diagonalizes
it, and sends the eigenvalues, the frame exponent and the eigenvectors on the
result stream. A serial configuration ring sets the frame size and the enable
and reads the status. This chapter gives everything that is visible at the
ports and in the ring registers. It describes release 2.0, whose ports behave
as those of release 1.3, and marks the points where releases 1.1 and 1.2 behave
differently where they occur.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 7.5 ns in function mode, 40 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``pix_tdata``
     - in
     - 64
     - four samples, lane ``i`` in bits ``16i+13 .. 16i``; bits ``16i+15 .. 16i+14`` are ignored
   * - ``pix_tvalid``
     - in
     - 1
     - AXI4-Stream valid
   * - ``pix_tuser``
     - in
     - 1
     - set on the first beat of a frame
   * - ``pix_tready``
     - out
     - 1
     - AXI4-Stream ready, driven from a register
   * - ``res_tdata``
     - out
     - 64
     - result beat, driven from a register
   * - ``res_tvalid``
     - out
     - 1
     - AXI4-Stream valid, driven from a register
   * - ``res_tlast``
     - out
     - 1
     - set on the last beat of a frame's result
   * - ``res_tready``
     - in
     - 1
     - AXI4-Stream ready
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 40 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous assertion
   * - ``ring_sdi``
     - in
     - 1
     - serial data from the previous node
   * - ``ring_shift``
     - in
     - 1
     - shift the ring register by one bit
   * - ``ring_capture``
     - in
     - 1
     - load the status into the ring register
   * - ``ring_update``
     - in
     - 1
     - apply the configuration field of the ring register
   * - ``ring_sdo``
     - out
     - 1
     - serial data to the next node, bit 0 of the ring register
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in function mode
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizers; 0 in function mode
   * - ``scan_in``
     - in
     - 9
     - chains 0 to 7 in ``clk``, chain 8 in ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     - chain outputs

The ring inputs are sampled on the rising edge of ``ring_clk``, the stream
ports on the rising edge of ``clk``.

Pixel stream
------------

A frame is ``2^size`` pixels of 32 bands, with ``size`` from 10 to 14. Each pixel
takes 8 beats, and beat ``g`` of a pixel carries bands ``4g`` to ``4g+3`` in lanes
0 to 3. Pixels arrive in order, so a frame is ``8 * 2^size`` beats.

Ingest state and ``pix_tready``:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - state
     - ``pix_tready``
     - beats
   * - closed (after reset, disabled, frame in progress downstream, fetch
       pending)
     - 0
     - none accepted
   * - waiting for a frame
     - 1
     - a beat with ``pix_tuser`` = 0 is accepted and discarded, and sets the
       sticky error ``lost``; a beat with ``pix_tuser`` = 1 starts a frame and is
       band group 0 of pixel 0
   * - in a frame, first block
     - 1
     - one beat a cycle
   * - in a frame, later blocks
     - 0 or 1
     - at most three beats in any four consecutive cycles, and none while the buffer half
       that the next block needs is still being accumulated
   * - after the last beat
     - 0
     - none until the frame's last result beat has been accepted and a
       configuration fetch begun after that has completed

Ingest opens (waiting for a frame) only while the fetched enable is 1. An
enable of 0 applied inside a frame closes ingest only after that frame. The
frame size is taken from the configuration in force when the ``pix_tuser`` beat
is accepted. A beat with ``pix_tuser`` = 1 inside a frame is taken as an ordinary
beat of that frame and sets the sticky error ``early``. So a repeated
``pix_tuser`` is an early one, and a missing one leaves ingest discarding beats
until the next frame start. A frame that is cut short by a core reset is lost,
and the front end's next beats are discarded until one has ``pix_tuser`` set.

Each sample is reduced by its band's mean from the previous frame. The
deviation ``sample - mean`` is a 15-bit signed number. The mean of band ``b`` is
the sum of that band's samples over the frame, shifted right by that frame's
own ``size``, and a core reset clears every mean to zero. Means change only
between frames.

From release 1.3, a frame taken while ``hold_means`` = 1 is in force leaves
every mean as it was, so it is centred on the same means as the frame before
it, and so is the next. Like ``size``, the field is the one in force when the
frame's ``pix_tuser`` beat is accepted. A fetch that completes later in the
frame changes the field in force (and the status) but not the frame. For
example, the host sets ``hold_means`` after frame N has started: frame N ends
with its own means loaded, frame N+1 is centred on them and leaves them, and so
does every frame after it until the host clears the field. The frame that
starts after the clear is still centred on frame N's means, and its own means
are loaded at its end. A core reset clears the means and ``hold_means`` in
force, so the first frame after it is centred on zero means.

Result stream
-------------

Each frame gives 529 beats, ``res_tlast`` on the last. Entries are 24-bit signed
numbers, sign-extended to 32 bits, entry ``2m`` in bits 31:0 and entry ``2m+1`` in
bits 63:32.

.. list-table::
   :header-rows: 1

   * - beats
     - content
   * - 0 to 15
     - eigenvalues ``lambda(2m)``, ``lambda(2m+1)`` in beat ``m``: the diagonal of
       the final A, in band order, not sorted
   * - 16
     - the frame exponent ``x`` in bits 5:0, zeros elsewhere
   * - 17 to 528
     - eigenvector rows: beat ``17 + 16k + m`` carries entries ``2m`` and ``2m+1`` of
       eigenvector ``k`` (row ``k`` of the final V transposed, Q2.22)

The eigenvalues are those of the covariance divided by ``2^x`` (see the
specification's normalization). ``res_tvalid`` may stay high while ``res_tready``
is low, and the beat then holds. Backpressure only delays the stream.

Configuration ring
------------------

The ring node holds a 64-bit ring register. On a rising edge of ``ring_clk``,
with priority in this order:

1. ``ring_capture`` = 1 loads the status holding register into the ring register.
2. ``ring_shift`` = 1 shifts right: bit 63 takes ``ring_sdi`` and bit 0 leaves on
   ``ring_sdo`` (``ring_sdo`` is bit 0 of the ring register).
3. ``ring_update`` = 1 copies bits 6:0 of the ring register into the
   configuration holding register (bits 5:0 in releases 1.1 and 1.2). If a
   configuration fetch is open, the copy waits until it closes.

A host reads the status by one capture and 64 shifts (bit 0 comes out first)
and writes the configuration by 64 shifts and one update. The first bit shifted
in ends in bit 0, so the configuration goes in bit 0 first.

Configuration fields (ring register bits 6:0 at ``ring_update``):

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 3:0
     - ``size``
     - log2 of the frame's pixel count, 10 to 14
   * - 4
     - ``enable``
     - 1 lets ingest accept frames
   * - 5
     - ``clear``
     - 1 clears the sticky errors at every fetch that returns it
   * - 6
     - ``hold_means``
     - 1 keeps every band mean through the frames that start with it (from
       release 1.3, see Pixel stream)

Status fields (loaded by ``ring_capture``):

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 3:0
     - ``size``
     - frame size in force in the core
   * - 4
     - ``enable``
     - enable in force in the core
   * - 5
     - ``busy``
     - a frame is in progress (from its first beat to its last result beat)
   * - 6
     - ``hold_means``
     - ``hold_means`` in force in the core (from release 1.3, zero before)
   * - 7
     -
     - zero
   * - 23:8
     - ``frames``
     - frames completed since the last core reset, modulo 2^16
   * - 24
     - ``bad_size``
     - sticky: a fetched size outside 10 to 14 was ignored
   * - 25
     - ``early``
     - sticky: a ``pix_tuser`` beat arrived inside a frame
   * - 26
     - ``lost``
     - sticky: beats were discarded while waiting for ``pix_tuser``
   * - 31:27
     -
     - zero
   * - 39:32
     - ``angle_latency``
     - largest angle latency of the last completed frame, in cycles
   * - 47:40
     - ``rotate_latency``
     - largest rotation latency of the last completed frame, in cycles
   * - 53:48
     - ``exponent``
     - frame exponent ``x`` of the last completed frame, equal to bits 5:0 of
       its result beat 16 (from release 1.2, zero in release 1.1)
   * - 63:54
     -
     - zero

A frame is completed when its last result beat is accepted. In the same
cycle ``frames`` counts it and the two latencies and ``exponent`` take its
values, so a read never shows the new count with the old exponent. Bit 53 is always 0,
because ``x`` is at most 30. A core reset clears ``exponent`` to 0, and it
stays 0 until the first frame after that reset completes, so a frame cut short
by the reset leaves it 0. A change of ``exponent`` never starts a status push
of its own. It changes only at a frame end, where ``frames`` changes too, or
at a core reset, which always pushes.

For example, when the first frame after a core reset completes with ``x`` =
21, the status shows ``frames`` 1 and ``exponent`` 21, and during the next
frame it shows the same with ``busy`` set. A core reset in the middle of that
frame leaves this word in the holding register until the push after the reset
lands. From then on the status shows ``frames`` 0 and ``exponent`` 0 until a
frame completes.

After a core reset the core uses ``size`` 14, ``enable`` 0 and ``hold_means`` 0
until its first fetch completes. A ring reset returns the configuration holding register to
``size`` 14, ``enable`` 0, ``clear`` 0 and ``hold_means`` 0, so the host writes
the configuration after power-up and after every ring reset.

Transfers between the clocks
----------------------------

Two four-phase request and acknowledge handshakes cross between ``clk`` and
``ring_clk``, each through two-stage synchronizers.

Configuration fetch. The core raises its request while its synchronized
acknowledge is low. The ring answers with the acknowledge while the
configuration holding register stays unchanged, the core takes the
configuration when it sees the acknowledge, drops the request, and the fetch
closes when the ring has dropped the acknowledge and the core has seen it
drop. The core fetches after every core reset, after every frame end, and
repeatedly while it is waiting for a frame, so that an update reaches it. A
fetched size outside 10 to 14 is ignored (the core keeps its size) and sets
``bad_size``. ``ring_update`` during an open fetch takes effect when the fetch
closes, so the fetch returns either all old or all new fields.

Status push. The core keeps a status snapshot register that has no reset. A
push loads the snapshot from the live status and raises the request in the
same ``clk`` cycle, and a push starts only while no push is open on either
side. The core pushes after a core reset, after every frame end, and whenever
``busy``, a sticky error or a field of the configuration in force changes
(``size``, ``enable``, and from release 1.3 ``hold_means``). When a change
comes while a push is open, the latest state is pushed once that push has
closed. The ring loads its
status holding register from the snapshot when it sees the request, and
``ring_capture`` reads that holding register, so a capture always returns one
whole snapshot.

This holds across a core reset as well. No push starts while the core reset is
asserted, nor in the first ``clk`` cycle after the core leaves reset, so the
snapshot keeps its value while the ring may still be loading it. Until the
first push after the reset lands, a capture returns the word from before the
reset, or the one that a push open at the reset was bringing. After that it
returns the status that follows the reset. After power-up the holding register
is undefined until the first push lands. In release 1.1 the snapshot loads the
live status at every ``clk`` edge of a core reset, and a capture after a core
reset can then return a mixed word (:doc:`integration`, section Release 1.2).

A capture and a push in the same ``ring_clk`` cycle: the capture reads the
holding register as it was before that edge.

``ring_clk`` may stop outside a reset. Fetches and pushes then wait, so after a
frame end or a core reset ingest stays closed until ``ring_clk`` runs again.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - reset
     - effect
   * - ``rst_n``
     - Clears the core domain: the frame in progress is lost, ``pix_tready`` and
       ``res_tvalid`` go low, the means, sticky errors, frame count,
       ``exponent`` and ``hold_means`` in force clear, and the tiles'
       accumulators and tables clear. The status snapshot keeps its value (see
       Status push). The ring node keeps
       its registers, and an open handshake completes on the ring side. After
       release the core pushes a status snapshot and fetches the configuration
       before it opens ingest. ``rst_n`` is the reset (ARESETn) of both
       streams. The front end and the compressor must reset their stream
       interfaces with it, asserted asynchronously, because ``pix_tready``,
       ``res_tvalid`` and ``res_tlast`` fall at its assertion without a clock
       edge, and a result that it cuts ends without ``res_tlast``.
   * - ``ring_rst_n``
     - Clears the ring register, ``ring_sdo``, a pending update and the ring
       side of both handshakes, and returns the configuration holding register
       to its defaults (``size`` 14, ``enable`` 0, ``hold_means`` 0). The
       holding register is loaded with the defaults only while the ring side
       sees no fetch request,
       so a fetch never samples a changing word. A fetch whose request is still
       in the ring side's synchronizer when the defaults load brings the
       defaults, whole. The status holding register keeps its value. The core
       is not disturbed. An open fetch or push waits and completes after the
       release, so a read after the release returns the status from before the
       reset, or the one that the open push brings, and the next fetch brings
       the defaults.

Each reset must be held low for at least 160 ns, four ``ring_clk`` periods,
which is just over 21 ``clk`` periods of 7.5 ns. The bound comes from the ring
side: a core reset drops both requests at once, and the ring's acknowledges
drop at most four ``ring_clk`` periods after the assertion (:doc:`frontend`,
section Resets), so a core reset of that length ends with both handshakes
closed, and the first push after it starts afresh. The same length covers the
two-stage reset synchronizer of either domain and lets the other domain's
synchronizers see a dropped request or acknowledge. Both clocks must run during
the reset. The first ring access may come on the first ``ring_clk`` edge after
the ``ring_rst_n`` release plus two edges of synchronizer, and the first
accepted pixel beat can only follow a completed fetch, so no port accepts a
transfer while the logic behind it is in reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ingest write and operand read on one pixel-buffer SRAM
     - never in one cycle: reads own the cycle ``r = 0`` of each pixel, writes the
       other three, and ingest stalls through ``pix_tready``
   * - read and write of one two-port SRAM address in one cycle
     - never: the issue tables and the drain schedule avoid it, and RTL
       assertions check it
   * - drain write and band-sum update
     - band sums live in ingest registers, so they never meet a drain
   * - configuration fetch and ``ring_update``
     - the update waits until the fetch closes
   * - ``ring_capture`` and a status push
     - the capture returns the snapshot before the push
   * - core reset and an open status push
     - the snapshot holds, and a capture returns a whole word (see Status
       push)
   * - beats while the engine decomposes or outputs
     - not accepted (``pix_tready`` = 0)
   * - ``pix_tuser`` early, repeated, late or missing
     - see Pixel stream
