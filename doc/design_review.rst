Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who were given only the requirements and the plan. Each finding below
comes with the case that fails, and the plan was changed before the RTL was
written. A second reading of the plan against the requirements gave the cases
S1 to S5. The last column names the test or run that covers each finding.
Bench runs are those of :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Frame 2 needs frame 1's band means, but normalization fills every bank
       word with A and V transposed, so the band sums are gone. The first
       drain of a frame would also add into the last frame's matrices.
     - 32 mean registers of 14 bits in ingest, cleared by core reset and
       loaded at the end of accumulation. Band sums kept in ingest registers.
       The first drain of each sum in a frame writes.
     - ``frames`` (four frames in a row with changing means, zero means
       after a reset that cut a frame whose means were loaded, a power-on
       from random memory contents); the sign-off command's gate-level runs
       from random memory contents
   * - R2
     - serious
     - A 2^14-pixel frame, then a 2^10 one, one band constant at 8,000.
       Shifting the old sum by the new size gives a mean of 128,000 and a
       deviation that wraps in 15 bits.
     - The mean uses the size latched at its own frame's ``pix_tuser``.
     - ``frames`` (2^10, 2^11, 2^10, 2^10 in a row, bands 5 and 20 constant
       in the last three)
   * - R3
     - serious
     - A Q1.15 cosine cannot hold 1.0, so a diagonal input loses 1.5% of every
       eigenvalue over 248 steps, and the model repeats it bit for bit.
     - Cosine and sine as unsigned Q1.15 magnitudes with 0x8000 = 1.0 and the
       sine's sign apart. a_pq = 0 gives exactly c = 1, s = 0. V transposed in
       Q2.22.
     - ``frames`` (the diagonal frame, V checked as the identity); the
       model's test of a diagonal frame
   * - R4
     - serious
     - At step 1 the columns of bank 0 pair only among themselves, so a rule of
       four pairs in eight distinct banks issues nothing in pass 2.
     - Issue rule by port count, same-bank pairs through both ports of one
       tile, generated issue tables with at most 18 lost cycles a step.
     - the model's whole-sweep port check; RTL assertions on bank ports;
       ``frame_cycles`` equal to the model's in every frame run without gaps
   * - R5
     - serious
     - ``rst_n`` alone after the ring set enable and size returns the core to
       its defaults and nothing asks again. ``ring_rst_n`` during an open
       transfer can change the data being sampled.
     - The core fetches the configuration after its reset and between
       frames. The ring's holding register has no reset and changes only
       while no fetch is open. The size code is range-checked.
     - ``frames`` (each reset alone in mid-traffic, an access right after
       it, both together from a random start); ``reset_sweep`` (each cycle
       of a fetch and a push); ``status`` (a bad size code)
   * - R6
     - serious
     - A 4.1 by 1.05 mm outline cannot hold the column floorplan.
     - Outline derived from the column stack, fixed at RTL freeze from the
       measured tile area. The first routes showed the plan's 400 um centre
       column and 60 and 100 um spines too small for the measured logic and
       buses, so the stack now gives 5.61 by 1.40 mm (``runs/top_routability.rst``).
     - trial floorplans and placements of both levels in runs/; the floorplan
       check
   * - R7
     - serious
     - The angle pipeline and the registers beside the SRAMs put the top
       near 25,000 cells and 5,000 flip-flops, not 14,000 and 4,000.
     - Plan the top at about 25,000 cells until synthesis counts it.
     - first synthesis cell count per unit in runs/
   * - R8
     - serious
     - A register beside an SRAM meets 0.8 to 1.0 ns of SRAM input hold at the
       slow corner with 0.33 ns of clock to output, so every SRAM input would
       need a delay cell. The read stage leaves 1.3 ns.
     - SRAM clock pins on an early branch of the tree, about 0.7 ns ahead.
     - routed setup and hold of the SRAM paths at both corners; the clock tree
       report of SRAM pin latency
   * - R9
     - minor
     - A pair whose three entries share a bank needs three reads of a
       two-port SRAM. After rounding a_pq and a_qp differ.
     - a_pq is the entry in row p of column q, read one cycle before the
       diagonals. The count ends at the tile boundary register, at 21.
     - ``angle_latency`` read after every frame of every run and compared
       with the model's
   * - R10
     - minor
     - Pass 2's write-backs hold a port of every bank for 7 cycles after its
       last read, so a step costs more than 429 cycles.
     - Budget 443 cycles a step. The Jacobi chapter gives the exact count.
     - ``frame_cycles`` in ``workload``, equal to the model's in every frame
       run without gaps
   * - R11
     - minor
     - The output sent the exponent first, against the requirements' order.
     - Eigenvalues, exponent, eigenvector rows.
     - the result check of every run against the model
   * - R12
     - minor
     - Rounded c^2 + s^2 reaches 1 + 4.3e-5, so an entry near 2^23 can exceed
       24 bits.
     - Trace normalized below 2^22. Saturation stays in the tile.
     - the model's saturation count; the full-scale frame of ``frames``
   * - R13
     - minor
     - A zero 2x2 block drives every CORDIC decision one way, so the angle is
       49.9 degrees and V turns every step.
     - a_pq = 0 forces the angle to zero.
     - ``frames`` (bands 5 and 20 constant, and the diagonal frame's four
       zero bands); an RTL assertion that the angle is within 45 degrees
   * - R14
     - minor
     - Status crosses to ``ring_clk`` with no handshake, so a frame count going
       from 0x0FF to 0x100 can read as 0x1FF.
     - A status snapshot pushed through its own handshake; ``ring_capture``
       loads the holding register.
     - ``status`` (captures in each of 16 ring cycles after a frame start);
       the status reads across the end of every frame that completes
   * - S1
     - serious
     - Frame N+1 could enter while frame N still accumulates. It would use
       frame N-1's means, and its first band-sum write would destroy frame N's
       sums.
     - ``pix_tready`` stays low from a frame's last beat until its last result
       beat is accepted.
     - ``frames`` (the full-scale frame's first beat valid from the
       diagonal frame's last beat on)
   * - S2
     - serious
     - A back-to-back frame starts on the old size while the fetch of a new
       one is still crossing the synchronizers.
     - After each frame and each core reset, ``pix_tready`` stays low until a
       fetch begun after that event has completed.
     - ``frames`` (size written during a frame's beats, ``enable`` cleared
       during a frame, next frame's first beat waiting; size written during
       a core reset)
   * - S3
     - serious
     - After a core reset in mid-frame the front end goes on with pixel 501
       and no frame start, and ingest has no rule for it.
     - While waiting for a frame, ingest accepts and discards beats until one
       has ``pix_tuser``, and sets the sticky error ``lost``.
     - ``frames`` (reset after 192 pixels, the rest of the frame sent on
       with ``pix_tuser`` low)
   * - S4
     - serious
     - Status pushed only after a frame cannot show ``busy``, nor a rejected
       size before a frame has run on the old one.
     - Push also after a core reset and whenever ``busy`` or a sticky error
       changes, the latest state after an open push closes.
     - the busy read of every frame in every run; ``status`` (``bad_size``
       read before any frame)
   * - S5
     - serious
     - A core reset clears the snapshot register while the ring samples it.
     - The snapshot register has no reset and loads only while no push is
       open on either side.
     - ``reset_sweep`` (a core reset in each of 36 cycles of a push, then a
       capture)
