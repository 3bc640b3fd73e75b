Verification
============

The top-level testbench ``pca_tb`` (``tb/pca_tb.sv``) drives ``pca_top`` at its
ports only and checks every result beat and every status snapshot against
the reference model. It was written from :doc:`interface`,
:doc:`specification` and :doc:`microarchitecture`, not from the RTL. It makes
no hierarchical reference into the design, uses no DPI, overrides no parameter
and writes no file. Each run reads its stimulus and expected results from
``tests/cases/<run>/``, which ``model/gen_cases.py`` writes from the model.

The unit benches of the tile, the angle pipeline, the Jacobi sequencer, the
matrix unit and the front end have their own cases and are described with
their units.

Running the bench
-----------------

The bench runs in Verilator (``--binary --timing``) and in the four-state
simulator (``tools/README.rst`` gives its command), with the RTL, the kit's
behavioural SRAM models compiled with ``FUNCTIONAL`` defined, and the kit's
cell models (``sg13g2_udp.v`` and ``sg13g2_stdcell.v``) for the clock gate
cell. One simulation is one run, chosen by plusargs, and the sign-off command
adds ``+period_ns=7.5`` at the end:

.. code-block:: text

   obj_dir/Vpca_tb +test=workload +period_ns=7.5
   obj_dir/Vpca_tb +test=power_on +seed=1 +verilator+rand+reset+2 +verilator+seed+1 +period_ns=7.5

A run ends with ``BENCH PASS`` or ``BENCH FAIL`` on its last line. Every error
is printed as it is found, with the cycle, and a result mismatch prints the
first five differing beats with their meaning, the expected and the actual
value. A watchdog ends any run that overruns its frames' cycle budget by half.

After a change of the model the cases are written again, and the check form
fails when a committed file differs from what the model gives:

.. code-block:: text

   python3 -m model.gen_cases
   python3 -m model.gen_cases --check

How the bench works
-------------------

``clk`` runs at ``+period_ns`` and ``ring_clk`` at 40 ns, starting 5.1 ns in,
so the edges of the two clocks never meet. A cycle counter on ``clk`` times
every event.

The stream source sends a frame's beats from its file. It holds a beat until
``pix_tready`` takes it, as AXI4-Stream requires, and may insert random gaps
between beats. It records the cycle of the ``pix_tuser`` beat and of the first
beat of every 128-pixel block. Bit 64 of each file word is ``pix_tuser``, so
beats before a frame start and extra frame starts are part of the stimulus.
The source has room for two files, so a run can queue the next frame while the
current one is sent. The next frame's first beat then follows the current
frame's last beat in the next cycle, and ``pix_tvalid`` never drops between
the frames.

The result sink compares every accepted beat with the model's 529 beats,
including ``res_tlast``, and drives ``res_tready`` high or at random. It also
checks that a stalled beat holds its data, that no beat arrives outside an
expected result, and that ``pix_tready``, ``res_tvalid`` and ``res_tlast`` are
never unknown once a reset has been applied.

The ring host reads the status by one capture and 64 shifts and writes the
configuration by 64 shifts and an update, as :doc:`interface` (section
Configuration ring) describes. It changes the ring inputs and samples
``ring_sdo`` on the falling edge of ``ring_clk``, half a period away from the
edge that the ring node acts on.

Both resets are held for their minimum length, 22 ``clk`` periods or 160 ns,
whichever is longer (165 ns at 7.5 ns). While ``rst_n`` is low, ``pix_tready``
and ``res_tvalid`` must be low, and while ``ring_rst_n`` is low, ``ring_sdo``
must be low. These checks start at the second edge of the reset, because from
a random start a register whose reset input is already low sees no reset
edge and clears only at the first clock edge. Once a reset has been released,
its next assertion must clear these outputs at once, because both resets
assert asynchronously. The bench looks 1 ns after the falling edge, long
before the next clock edge, at ``pix_tready`` and ``res_tvalid`` after ``rst_n``
and at ``ring_sdo`` after ``ring_rst_n``.

Status checks
-------------

The bench keeps the status it expects: size, enable, frame count, sticky
errors and the two latencies. A configuration fetch that changes only the size
or the enable may not push a snapshot, so after a core reset, a ring reset or
a configuration write the bench accepts either the old or the new pair of size
and enable until the next change of ``busy``. The latencies are free after a
core reset until a frame completes, and from then on must equal the model's.

Every frame is checked the same way:

1. All beats sent. Except under gaps and backpressure, the block intervals
   are checked (see Figures).
2. One status read while the frame is still in progress. It must show ``busy``
   set, the frame's size and the expected frame count and errors. This is the
   busy snapshot.
3. Status reads back to back, starting 200 result beats before the end and
   offset by a different number of ring cycles in every frame. Each read must
   be exactly the busy snapshot, exactly the finished one (``busy`` clear, the
   count one higher, the model's latencies, and the old or the newly written
   pair of size and enable), or, when the next frame follows at once, that
   frame's busy snapshot, and the reads must never go back in that order. A
   read that matches none of them is a mixed snapshot.
4. The reads stop once the finished state is seen after the last result beat.
   The latencies of that read are the ones reported.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - run
     - what it does
     - what it covers
   * - ``workload``
     - One 2^14-pixel frame with ``pix_tvalid`` high from the first beat to the
       last and ``res_tready`` always high, checked beat for beat. Prints all
       four figures. Its activity is the one used for power.
     - throughput and ``frame_cycles`` (R4, R10), output order (R11), both
       latencies (R9)
   * - ``means``
     - Four frames of 2^10, 2^11, 2^10 and 2^10 pixels with ``pix_tvalid``
       high from the first beat of the first frame to the last beat of the
       fourth, so each next frame's first beat waits while the engine finishes
       the one before. The next frame's size is written while the beats of the
       current one are still coming. The write during the second frame also
       clears ``enable``, so the third frame's first beat must not be taken
       for 2,000 cycles after the second frame's end, until the host sets
       ``enable`` again. Band levels move between frames, and bands 5 and 20 are constant
       at 8,000 and 3,000, so their deviations are zero from the second frame
       on. A frame must start only after the last result beat of the one
       before.
     - means of the previous frame (R1), the mean taken with the frame's own
       size when the size falls and rises (R2), zero 2x2 blocks (R13), no
       overlap of frames (S1), a size or enable update during a frame that
       governs the next frame only (S2)
   * - ``stream``
     - 40 beats with no frame start, then a frame whose ``pix_tuser`` comes on
       its fourth beat, with a repeated start on frame beat 1 and an early one
       in the middle of pixel 500. Random gaps on ``pix_tvalid`` (40%) and random
       ``res_tready`` (55% high). After the frame, ``clear`` is set and removed.
     - ``lost`` and ``early`` and the frame that does start (interface, Pixel
       stream), backpressure on both streams, ``clear``
   * - ``core_reset``
     - A 2^11 frame is cut by a core reset after 500 pixels, and the ring
       changes the size to 2^10 during that reset. The front end goes on with
       the cut frame's beats, which must be discarded. The next frame is cut
       5,000 cycles into its decomposition and the one after it when 100
       result beats are out. A last frame runs whole. Through every reset the
       front end keeps a beat valid, and ``pix_tready`` must stay low for 8
       cycles after the release. A status read runs across one of the resets.
     - each phase's reset, zero means after a reset even when a frame's means
       were loaded (R1), a fetch before ingest opens (R5, S2), beats after a
       cut frame (S3), ``res_tvalid`` dropped and the output restarted
   * - ``ring_reset``
     - One full-scale frame (samples of 0 or 16,383 on four random bit
       patterns). The ring is reset in the middle of a status read during
       ingest while the ``enable`` bit is on ``ring_sdo``, in the middle of a
       configuration write (before its update) during decomposition, right
       after the last result beat while the status push and the next fetch
       are open, and in the fetch and push after a core reset. After each
       release the first ring edge allowed is a status capture, and the host
       then writes the configuration again. After the reset at the frame's end
       it waits first, and ingest must close once the default configuration
       has been fetched.
     - ring reset alone (interface, Resets): the frame undisturbed, the status
       kept, the configuration back to its defaults, an aborted write without
       effect (R5); a full-scale frame (R12)
   * - ``power_on``
     - Every variable of the design and its SRAMs starts at random, and both
       resets are applied together at their minimum length before the first
       clock edge. The ring is then written with ``clear`` and the first frame
       is the diagonal one: each pixel lights one band, bands 3, 11, 19 and 27
       stay at zero. Besides the model's beats, the bench checks that V comes
       out exactly as the identity.
     - both resets at minimum length from a random start, frame sums and
       matrices written over random SRAM contents (R1), a diagonal input
       unchanged bit for bit (R3), zero 2x2 blocks (R13)
   * - ``reset_sweep``
     - Five sweeps over every ``clk`` cycle of a transfer: ``rst_n`` in each
       of 40 cycles of the fetch after a core reset, ``ring_rst_n`` in each of
       those cycles with a status capture on the first ring edge after it,
       ``ring_update`` in each of 40 cycles around that fetch, and ``rst_n``
       and ``ring_rst_n`` in each of 36 cycles of the status push that a frame
       start makes. After each reset in the push, the first capture allowed
       must return one whole snapshot, the one from before the frame start,
       the frame's busy one or the one after the reset. After each ring reset
       the host writes the configuration again. Then one frame.
     - resets in each cycle of a transfer between the clocks (R5, S5), an
       update during an open fetch (interface, Requests that meet)
   * - ``status``
     - Status captures at every ring cycle from 0 to 15 after a frame start
       and after a bad size code. The bad size (15) stays in the ring while a
       frame runs, which must run at the size kept. Then ``clear``.
     - whole snapshots around a change (R14), ``bad_size`` read before any
       frame has run since the core reset, with the old size kept (S4, R5)

The fetch repeats every 32 ``clk`` cycles while the core waits, and a fetch or
a push is open for 30 to 34 cycles, so the sweeps of 40 and 36 cycles cover
one whole transfer with margin. The two settings of the update sweep are size
11 with ``enable`` set and size 12 with ``enable`` clear. A fetch that took
bits of both would see a size code of 8, 9 or 15 in three of its mixtures and
set ``bad_size``, or leave an enable that ``pix_tready`` contradicts.

Case files
----------

``model/gen_cases.py`` drives the model through the same sequence as the run
(configuration, frames, core resets, and ``stream()`` for the runs with
``pix_tuser`` errors) and writes three files for each frame ``k`` of a run.
The first line of each says that it is generated.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - content
   * - ``f<k>_pixels.hex``
     - the beats the bench sends, one 65-bit word a line, ``pix_tuser`` in bit
       64. A 2^11 frame sends the file's 1,024 pixels twice, without a second
       frame start.
   * - ``f<k>_result.hex``
     - the model's 529 result beats
   * - ``f<k>_info.hex``
     - beats to send, beats in the file, index of the first ``pix_tuser`` beat, size,
       exponent, angle latency, rotation latency, ``frame_cycles``,
       ``pixel_cycles``, saturations, extra checks (1: V is the identity) and
       the frame number

Frames that a run cuts before their result have a result file of zeros, which
the bench does not read. Pixel data come from a few correlated factors with
band loadings plus noise of each band's own width, around band levels between
3,000 and 12,000, so the Jacobi method has real work. Only the workload has a
2^14-pixel file (2.3 MB), and the others hold 1,024 pixels or fewer.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - figure
     - how it is measured
   * - ``frame_cycles``
     - workload run: the cycle of the edge that accepts the ``res_tlast`` beat
       less that of the edge that accepts the ``pix_tuser`` beat. Every frame
       run without gaps or backpressure must take exactly the model's count
       (:doc:`specification`, section Frame cycle budget), or the run fails.
   * - ``pixel_cycles``
     - workload run: the largest interval between the first beats of
       consecutive blocks from the third block on, divided by 128 and rounded
       up. From the third block on, a block's first beat waits for the
       accumulation of the block two before it, so the interval is one block's
       accumulation. Every interval of every frame without gaps must equal 128
       times the model's ``pixel_cycles`` (36), or the run fails.
   * - ``angle_latency``, ``rotate_latency``
     - every run that completes a frame: the largest value read from the
       status after its frames. Each read must equal the model's value (21 and
       7), or the run fails.

Random start
------------

In Verilator, ``+verilator+rand+reset+2`` gives every variable, the SRAM arrays
included, a random value at time zero, and ``+verilator+seed+N`` chooses the
values. In the four-state simulator, its option for a random two-state start
of the instances of ``pca_top`` does the same (``tools/README.rst``). The bench
initializes all of its own variables, so only the design starts at random.

Run time
--------

Measured in Verilator 5.046, one run at a time on one core of a machine that
ran other jobs, with the RTL of this version. The decomposition takes 107,387
cycles whatever the frame size, so a complete frame costs at least 146,151
cycles, and the design simulates at 28,000 to 44,000 cycles a second.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - seconds
   * - ``workload``
     - 700,078
     - 25
   * - ``means``
     - 625,907
     - 16
   * - ``stream``
     - 150,563
     - 4
   * - ``core_reset``
     - 349,022
     - 10
   * - ``ring_reset``
     - 149,913
     - 4
   * - ``power_on``
     - 148,318
     - 4
   * - ``reset_sweep``
     - 308,073
     - 8
   * - ``status``
     - 189,918
     - 4
   * - total
     - 2,621,792
     - 76

Four runs at a time, the same runs took between 80 and 95 seconds together,
well over the 40 seconds that the sign-off command allows for all runs. The
simulator spends most of its time evaluating the triggers of about 240 gated
clocks (64 in the cosine tables, 32 in the accumulator rows, 48 at the bank
ports, 24 at the pixel buffer), and the clock gate cell's model adds about a
third to the run time.

Mutants
-------

The sign-off command's mutant check runs every bench run against single faults
of the RTL. Three kinds of fault in its draws are caught only by checks made
for them:

* A phase constant in ``pca_accum`` with bit 0 inverted starts every frame's
  accumulation one cycle late and changes nothing but ``frame_cycles``, which
  is why every frame without gaps must match the model's count.
* A ring reset synchronizer whose second stage has no reset asserts the ring
  reset only at the next ``ring_clk`` edge. ``ring_reset`` therefore resets the
  ring once while ``ring_sdo`` is high, and the check 1 ns after the falling
  edge sees the delay.
* An output queue entry that never passes ``res_tlast`` on loses the last beat
  only when a frame's last beat lands in that entry. The queue has five
  entries and a frame gives 529 beats, so the entry moves by four with every
  frame after a core reset, and ``means`` runs four frames in a row to reach
  the first entry.

With the default draw, 28 of 30 mutants over all modules and 18 of 20 in
control logic are caught, and with ``--seed 2`` 28 of 30 and 17 of 20. The
survivors below change no output under any input sequence that
:doc:`interface` allows.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - mutant
     - why no output changes
   * - ``pca_angle_round``, ``apq_zero`` stuck at 0 for ``neg_out``
     - A zero a_pq still forces the sine magnitude to 0, so only the sign of a
       zero sine changes, and the tile adds or subtracts a product that is
       exactly 0.
   * - ``pca_angle_turn``, ``doubled < 0`` compared with -1
     - The two differ only at ``doubled = -1``, and the doubled angle is always
       even: it starts at 524,288 and moves by the 16 steps of iterations 1 to
       16, of which exactly six are odd.
   * - ``pca_banks``, ``read_q`` of port 5 without reset
     - The register keeps its value into a core reset only until the first
       ``clk`` edge, where it takes the idle clients' 0. The read that it may
       issue then is never captured, because ``read_sampled`` is held in
       reset, and a read does not change the SRAM.
   * - ``pca_drain``, tile 1's ``beat`` stuck at 1 for ``bank_read``
     - Tile 1's drain then reads port A of bank 3 in every cycle that the
       drain owns the banks, outside a frame's first block. Each real read
       still loads the capture register at the edge before its sum is formed,
       and port B never writes the address that port A reads in the same
       cycle, so the extra reads reach no result.
   * - ``pca_jacobi_pairs``, ``swap_q`` of slot 6 without reset
     - Every step loads all 16 slots before it uses them, so the value left
       by a core reset is never read.
   * - ``pca_jacobi_latency``, bit 1 of the rotation latency stuck at 1 where
       ``largest`` is loaded
     - The rotation path has a fixed length, so every measurement is 7, whose
       bit 1 is already set.
   * - ``pca_accum``, bit 0 of the next phase stuck at 0 in the cycle of
       ``accum_done``
     - The phase is read only while ``pacing`` is set, and the edge at which
       ``pacing`` rises again also sets the phase to 3.
   * - ``pca_banks``, the drain's ``select`` stuck at 1 for the writes of
       port 5
     - The drain asks for a write only while a drain is in flight, and the
       last drain of a frame has ended before another client takes the banks.

The draw with ``--seed 2`` also leaves the core reset synchronizer bypassed,
which changes only when the core leaves reset (see below).

The tile's own draw, run through this bench as the four tile instances, caught
all 30 and 20 in one whole run and 26 of 30 and 15 of 20 in a later one on the
same RTL and bench. The check proves a survivor on the tile alone, with its
inputs free, so it finds a difference wherever the argument needs a rule of
the top's drive, and two proofs stopped at the solver's conflict limit. No
bench run can catch the survivors below, because none of them changes a tile
output under the drive of ``pca_accum`` and ``pca_matrix``. Only the Booth
digit is proved, once. The other rows are argued from the RTL and have no formal
check of their own yet, so they stay open until one is made.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - mutant
     - why no output changes
   * - ``pca_tile_multiplier``, ``bits[1] & bits[0]`` stuck at 0 in
       ``digit_negative`` of multiplier 2 (proved)
     - Digit bits 111 select 0, and the mutant negates that 0 instead. The
       row then holds all ones below its sign bit and the correction row adds
       its +1 at the same weight, so the sum of the rows is the same modulo
       2^41. The original and the mutated multiplier were proved
       sequentially equivalent from a start of zeros, with the clock gates
       taken as enables (ABC ``dprove``, 82 seconds), in a one-off check
       that is not kept among the project's make targets. The same check
       finds a difference at cycle 2 when ``digit_negative`` of digit 2 is
       stuck at 0 instead.
   * - ``pca_tile``, ``accumulate_q`` and ``drain_q`` without reset (argued)
     - ``acc_ctrl`` bits 2 and 5 come from registers of ``pca_accum`` that the
       same core reset clears, and the reset synchronizer keeps the tile in
       reset for at least two ``clk`` edges, so both registers hold 0 from the
       first edge in reset on. Before that edge ``drain_q`` reaches only
       ``drain_stage1``, which is held in reset, and ``accumulate_q`` also
       reaches the first multiplier stage. That stage is loaded again in the
       cycle before every load of the second stage, so the extra load is
       never used.
   * - ``pca_tile``, ``drain_stage2`` without reset (argued)
     - ``drain_stage1`` is held at 0 in reset, so ``drain_stage2`` is 0 from
       the first edge in reset on, whatever the tile's inputs. Before that
       edge it can only load ``drain_set_q``, which every drain start loads
       again, because ``draining_q`` is held in reset.
   * - ``pca_tile``, ``accumulate_stage1`` or ``accumulate_q`` stuck at 1,
       and ``pca_tile_accumulator``, ``accumulate`` stuck at 1 in the clock
       gate enable of rows 0, 3 and 7 (argued)
     - Within a block ``pca_accum`` accumulates in every cycle, so extra row
       loads happen only between blocks, after a frame's last slot, in
       decomposition and in reset. They land in the set that the tile's set
       bit names, which after each slot end is the next set to accumulate and
       never the one being drained. Every slot begins with four cycles of
       ``first``, which load rows 0 to 3 of its set, so every extra load is
       overwritten before that set is drained. The extra multiplier loads
       change the products only in cycles whose products neither the
       accumulator nor the output register takes.

What is not covered
-------------------

* A mixture of old and new bits in a transfer between the clocks cannot
  occur in a zero-delay simulation, so the runs show whole snapshots and the
  order of events, not the protection against skew. The crossing check of the
  sign-off command covers the synchronizers.
* Scan: ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0. The scan shift
  simulation covers them.
* Frame sizes 2^12 and 2^13 run only in the unit benches, and the frame count
  never passes 4, so the wrap from 0x0FF to 0x100 of R14 is not reached.
* The release of the core reset through its synchronizer is not timed. No
  port rule fixes the cycle in which the core leaves reset, so a release
  that bypassed the synchronizer would only move every later event two
  cycles earlier.
* No case saturates (the model counts none), so the tile's saturation is
  tested only by the tile's own bench.
* The gate-level runs use the same plusargs and are run by the sign-off
  command, not by the project's scripts.
