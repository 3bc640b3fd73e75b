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
   obj_dir/Vpca_tb +test=frames +seed=3 +verilator+rand+reset+2 +verilator+seed+1 +period_ns=7.5

A run ends with ``BENCH PASS`` or ``BENCH FAIL`` on its last line. Every error
is printed as it is found, with the cycle, and a result mismatch prints the
first five differing beats with their meaning, the expected and the actual
value. The bench waits on events rather than looking at every cycle, and a
watchdog ends any run that overruns its frames' cycle budget by half, naming
what the bench was waiting for.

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
never unknown once a reset has been applied. It can stop taking beats at a
given beat, so that a run can cut a frame while its last beat waits.

The ring host reads the status by one capture and 64 shifts and writes the
configuration by 64 shifts and an update, as :doc:`interface` (section
Configuration ring) describes. It changes the ring inputs and samples
``ring_sdo`` on the falling edge of ``ring_clk``, half a period away from the
edge that the ring node acts on. Where a read is followed by a write, the host
captures the status and shifts the new configuration in during the same 64
shifts. In release 1.1 a read after a core reset may stop after bit 31,
because the latencies are free until a frame completes and bits 63:48 are
always zero. The bench of release 1.2 reads all 64 bits there and masks only
the latencies, so the exponent and the zero bits 63:54 are checked too.

The bench holds each reset low for the minimum of :doc:`interface` (section
Resets), 160 ns. Only ``rst_n`` is held longer where a ring access is timed
against its release: at the start of a run, in the update sweep of
``reset_sweep`` and in the mean-load reset of ``hold_means``. A reset of 160
ns spans four rising edges of ``ring_clk`` and, by its phase, 21 or 22 of
``clk`` at 7.5 ns; one that starts 1 ns after a rising edge of ``clk``, as
those of the fetch and push sweeps do, spans 21. While ``rst_n`` is low,
``pix_tready`` and ``res_tvalid`` must be low, and while ``ring_rst_n`` is
low, ``ring_sdo`` must be low. These checks start at the second edge of the
reset, because from a random start a register whose reset input is already low
sees no reset edge and clears only at the first clock edge. Once a reset has
been released, its next assertion must clear these outputs at once, because
both resets assert asynchronously. The bench looks 1 ns after the falling
edge, long before the next clock edge, at ``pix_tready`` and ``res_tvalid``
after ``rst_n`` and at ``ring_sdo`` after ``ring_rst_n``.

Status checks
-------------

The bench keeps the status it expects: size, enable, frame count, sticky
errors and the two latencies. A configuration fetch that changes only the size
or the enable may not push a snapshot, so after a core reset, a ring reset or
a configuration write the bench accepts either the old or the new pair of size
and enable until the next change of ``busy``. The latencies are free after a
core reset until a frame completes, and from then on must equal the model's.

Every frame that runs to its end is checked the same way:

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

The full-scale frame of ``frames`` ends in a ring reset, so its finished state
is read after the reset instead (step 5 below). The stream frame is cut before
its last beat is taken, so that beat is checked as it waits at the port.

Runs
----

The bench has four runs. Only ``workload`` and ``frames`` decompose a frame,
because the decomposition takes 107,387 cycles whatever the frame size, and
each check that needs a result rides on one of the frames of ``frames``.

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
   * - ``frames``
     - A power-on from a random state, a core reset in ingest and one in
       decomposition, then four frames in a row, with ring resets in the
       middle of them. The steps are listed below.
     - both resets from a random start and each reset alone in mid-traffic
       (R1, R5, S3), a diagonal input (R3), means of the previous frame with
       the size rising and falling (R1, R2), full scale (R12), zero 2x2 blocks
       (R13), no overlap of frames (S1), updates during a frame (S2), lost,
       early and repeated starts, backpressure, ``clear``, frames at the size
       kept after a bad size code (S4), a frame's last beat in four of the five
       output queue entries
   * - ``reset_sweep``
     - Five sweeps over the ``clk`` cycles of a transfer: ``rst_n`` in each of
       40 cycles after a core reset's release, which hold its first fetch and
       push, ``ring_rst_n`` in each of cycles 2 to 37 of that fetch with a
       status capture on the first ring edge after it, ``ring_update`` in each
       of cycles 3 to 29 of it, and ``rst_n`` and ``ring_rst_n`` in each of 36
       cycles of the status push that a frame start makes. After each reset in
       the push, the first capture allowed must return one whole snapshot, the
       one from before the frame start, the frame's busy one or the one after
       the reset. After each ring reset the host writes the configuration
       again, in the access that makes the capture.
     - resets in each cycle of a transfer between the clocks (R5, S5), an
       update during an open fetch (interface, Requests that meet)
   * - ``status``
     - Status captures at every ring cycle from 0 to 15 after a frame start
       and after a bad size code, before any frame has run since the core
       reset. The bad size then stays in the ring until a clear.
     - whole snapshots around a change (R14), ``bad_size`` read before any
       frame has run, with the old size kept (S4, R5)
   * - ``hold_means``
     - Release 1.3 only. Size-10 frames without gaps: the field set and cleared
       alone, a core reset in a held frame and one in the middle of the mean
       load, two frames whose fetch brings a new field about 10 cycles after
       the ``pix_tuser`` beat (1, then 0), a frame held between frames, and a
       ring reset after the field was written. Band 5 is held at 8,000, then
       9,000, so the held means are not zero.
     - each frame centred on the means that the model gives, the field taken
       at the frame's beat (M1), its push and status bit 6, both resets
       clearing it, an update during an open fetch; 484,078 cycles

Steps of ``frames``:

.. list-table::
   :header-rows: 1
   :widths: 5 53 42

   * - step
     - what happens
     - what it checks
   * - 1
     - Every variable of the design and its SRAMs starts at random, and both
       resets are applied together at their minimum length before the first
       clock edge. The ring is written with ``clear``, and the access that
       removes it reads the status.
     - both resets together from a random start (R5)
   * - 2
     - A 2^11 frame is cut by a core reset after 192 pixels, while block 0
       accumulates, and the ring writes size 10 during the reset. The front end
       goes on with the cut frame's beats and ``pix_tready`` must stay low for
       8 cycles after the release. A ``clear`` then removes ``lost``.
     - a reset in ingest, beats after a cut frame (S3), a fetch before ingest
       opens (R5, S2), ``clear``
   * - 3
     - A 2^10 frame is cut 1,000 cycles into its decomposition, after its
       means were loaded, with a status read across the reset.
     - a reset in decomposition
   * - 4
     - The diagonal frame: each pixel lights one band, and bands 3, 11, 19 and
       27 stay at zero. Besides the model's beats, the bench checks that V
       comes out exactly as the identity. The ring is reset in a status read
       during its ingest, while the ``enable`` bit is on ``ring_sdo``, and in a
       configuration write during its decomposition, before the update. The
       full-scale frame's size is written during its beats with ``enable``
       cleared.
     - zero means after a reset that cut a frame whose means were loaded (R1),
       a diagonal input unchanged bit for bit (R3), zero 2x2 blocks (R13),
       frame sums and matrices written over random SRAM contents (R1), ring
       reset alone in mid-traffic (R5)
   * - 5
     - The full-scale frame of 2^11 pixels, samples of 0 or 16,383 on four
       random bit patterns with bands 5 and 20 constant at 8,000 and 3,000,
       and an early ``pix_tuser`` in the first of its file's two copies. Its
       first beat is valid from the diagonal frame's last beat on and must not
       be taken until 500 cycles after the diagonal frame's end, when the host
       sets ``enable`` again. The ring is reset right after its last result
       beat, while the status push and the next fetch are open. Ingest must
       then close once the default configuration has been fetched.
     - the mean taken with the previous frame's own size as the size rises
       (R2), full scale (R12), no overlap of frames (S1), a size and an
       ``enable`` written during a frame that govern the next frame only (S2),
       a ring reset at a frame's end (R5)
   * - 6
     - The host writes size 10 with ``clear``, which removes ``early``, and
       then the bad size 15, which the core ignores.
     - ``clear``, ``bad_size`` (S4)
   * - 7
     - A plain frame of 2^10 pixels at the size kept, with bands 5 and 20
       constant as before, sent without gaps and read without backpressure.
     - the mean taken with the previous frame's own size as the size falls
       (R2), zero 2x2 blocks (R13), ``frame_cycles`` and block intervals of a
       frame at the size kept
   * - 8
     - The stream frame of 2^10 pixels at the size kept, with bands 5 and 20
       as before and every other sample within about 10 of the plain frame's
       mean, so that its exponent is 0 and every bit of the tiles' 48-bit sums
       reaches the result: 40 beats with no frame start, its ``pix_tuser`` on the fourth
       beat, a repeated start on frame beat 1 and an early one in pixel 500,
       random gaps on ``pix_tvalid`` (40%) and random ``res_tready`` (55% high).
       The sink stops at the last beat, which must be presented with
       ``res_tlast`` and the model's data, and a core reset cuts the frame
       there, with the next frame's first beat valid through the reset.
     - zero 2x2 blocks (R13), exponent 0 (the accumulators' low bits, which
       the louder frames show only when a carry crosses the exponent),
       ``lost`` and ``early`` (interface, Pixel stream), backpressure on both
       streams, a fourth frame in a row after a
       core reset, whose last beat comes from output queue entry 0, a reset in
       the output with ``res_tvalid`` high
   * - 9
     - The ring is reset six cycles after that core reset's release, in its
       fetch and push. The first capture allowed may still return the busy
       snapshot. The host writes the configuration and the next frame starts.
     - a ring reset in the fetch after a core reset (R5)

The fetch repeats every 32 ``clk`` cycles while the core waits. In this RTL,
counted from the release of a core reset, the first fetch is open in the core
from cycle 3 to 35 and in the ring from cycle 11 to 31, and counted from the
edge that takes a frame's first beat, its push is open from cycle 1 to 34, so
each sweep covers its transfer with two cycles or more to spare on each side.
A ring reset that comes after the core has opened a fetch but before the ring
has seen it loads the defaults, which that fetch then returns, so after a ring
reset in the push the busy status may show size 14 with ``enable`` clear. The
two settings of the update sweep are size 11 with ``enable`` set and size 12
with ``enable`` clear. A fetch that took bits of both would see a size code
of 8, 9 or 15 in three of its mixtures and set ``bad_size``, or leave an enable
that ``pix_tready`` contradicts.

Case files
----------

``model/gen_cases.py`` drives the model through the same sequence as the run
(configuration, frames, core resets, and ``stream()`` for the frames with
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
2^14-pixel file (2.3 MB), and the others hold 1,024 pixels or fewer. The runs
that only start frames, ``reset_sweep`` and ``status``, have one file of 16
pixels each.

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

The sign-off command runs every run of the bench in every gate-level start and
for every mutant, so all runs together should stay under 40 seconds. A profile
of a run with one 2^10 frame and ring traffic, built as the sign-off command
builds the bench but with Verilator's ``--prof-cfuncs`` and gprof, shows where
the time goes:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - part
     - share
   * - the design's own logic
     - 40%
   * - the simulator's triggers and scheduling, mostly for about 240 gated clocks
     - 27%
   * - the kit's clock gate cell, whose latch is evaluated in every pass of
       the active region at every clock edge
     - 24%
   * - the SRAM models
     - 2%
   * - the bench's processes, its waits and its clock generators
     - 3%
   * - RTL assertions and the rest
     - 4%

An instruction count of the workload run (callgrind) puts a quarter of the
instructions in the triggers of the active region, which are evaluated in four
passes at every clock edge, and another quarter in the tile logic. It also
shows a bench cost that the profile above counted as the simulator's
scheduling. Every wait on an expression and every distinct event control gives
the simulator a list of waiting processes, which it polls in every pass whether
anything waits on it or not. The bench had 23 such lists, which took 8% of the
instructions. Its waits on expressions now test their condition again on one
event, ``cycle_updated``, which the sink fires in every cycle, and the waiting
processes resume after all clk processes of that edge, in the same time step
as before. That took 3% off the workload run and left the trace of every port
unchanged in all four runs.

Otherwise a cycle costs about the same whatever the bench does, so only fewer
cycles make the runs shorter. The cycles went down in three ways:

* A frame's decomposition takes 107,387 cycles whatever its size, so a
  complete frame costs at least 146,152 cycles. The previous eight runs
  decomposed twelve frames in full, most of them for checks that a frame of
  another run could carry as well. The runs now decompose five: the workload
  and the four frames in a row of ``frames``, which carry every check that
  needs a result.
* The sweeps read the status and write the configuration in one ring access,
  read only bits 31:0 after a core reset, read the idle status once rather than
  in every step, and cover each transfer's window with two cycles or more to
  spare on each side.
* The frame cut in ingest is cut after 192 pixels instead of 500, the frame cut
  in decomposition 1,000 cycles in instead of 5,000, and the wait with
  ``enable`` cleared is 500 cycles instead of 2,000.

.. list-table::
   :header-rows: 1

   * - runs before
     - cycles
     - runs now
     - cycles
   * - ``workload``
     - 700,078
     - ``workload``
     - 700,078
   * - ``means``, ``stream``, ``core_reset``, ``ring_reset``, ``power_on``
     - 1,423,723
     - ``frames``
     - 674,585
   * - ``reset_sweep``
     - 308,073
     - ``reset_sweep``
     - 77,657
   * - ``status``
     - 189,918
     - ``status``
     - 24,057
   * - total
     - 2,621,792
     - total
     - 1,476,377

The eight runs took 55.5 to 72 seconds together. The sign-off command
measured the four runs below, four at a time in Verilator 5.046 on one
machine: with three frames in a row in ``frames`` and with four, while the
machine ran other jobs, and with four once more on the idle machine. The
unchanged workload shows that the machine was busier in the second
measurement than in the first. The two long runs simulate at 28,000 to
38,000 cycles a second there, depending on the load.

.. list-table::
   :header-rows: 1

   * - run
     - three frames, cycles
     - three frames, seconds busy
     - four frames, cycles
     - four frames, seconds busy
     - four frames, seconds idle
   * - ``workload``
     - 700,078
     - 22.5
     - 700,078
     - 24.9
     - 18.3
   * - ``frames``
     - 527,913
     - 16.3
     - 674,585
     - 23.6
     - 18.0
   * - ``reset_sweep``
     - 77,657
     - 2.2
     - 77,657
     - 1.6
     - 1.5
   * - ``status``
     - 24,057
     - 0.6
     - 24,057
     - 0.9
     - 0.8
   * - total
     - 1,329,705
     - 41.7
     - 1,476,377
     - 51.1
     - 38.6

The fourth frame in a row costs 146,672 cycles, about 4 seconds on the idle
machine, so the runs together stay just under 40 seconds there and pass it
on a busy machine. We keep it because no other run puts a frame's last beat
in entry 0 of the output queue (see Mutants). The workload and ``frames`` are
each about half of the total.

With the waits on one event, the sign-off command measured 35 to 47 seconds for
the four runs together at the top and 38 seconds at the tile, on a machine with
other work (run record "Bench run time: profile of the four runs"). The runs
therefore stay close to 40 seconds, and no change inside the bench can bring
them well under it, because the cycles and the design's gated clocks set about
95% of the time.

Mutants
-------

The sign-off command's mutant check runs every bench run against single faults
of the RTL. Three kinds of fault in its draws are caught only by checks made
for them:

* A phase constant in ``pca_accum`` with bit 0 inverted starts every frame's
  accumulation one cycle late and changes nothing but ``frame_cycles``, which
  is why every frame without gaps must match the model's count.
* A ring reset synchronizer whose second stage has no reset asserts the ring
  reset only at the next ``ring_clk`` edge. ``frames`` therefore resets the
  ring once while ``ring_sdo`` is high, and the check 1 ns after the falling
  edge sees the delay.
* An output queue entry that never passes ``res_tlast`` on loses the last beat
  only when a frame's last beat lands in that entry. The queue has five
  entries and a frame gives 529 beats, so the entry moves by four with every
  frame after a core reset. The four frames in a row of ``frames`` put their
  last beats in entries 3, 2, 1 and 0, and the workload in entry 3. The fourth
  is the stream frame, whose held last beat is checked at the port.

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

The tile's own draw, run through this bench as the four tile instances, is
caught 26 of 30 and 15 of 20, with the nine survivors below. One whole run on a
heavily loaded machine reported all 30 and 20. The check gives every mutant run
a CPU time limit of about five times the unmutated run, and counts a run that
reaches it as a hang, so that run most likely counted the survivors as caught
(run record "Tile mutants: why one run caught all fifty"). Load can only add
such catches, so the count does not fall under 26, but over all modules it has
no margin. The check proves a survivor on the tile alone, with its inputs free,
so it finds a difference wherever the argument needs a rule of the top's drive,
and two proofs stopped at the solver's conflict limit. No bench run can catch
the survivors below, because none of them changes a tile output under the drive
of ``pca_accum`` and ``pca_matrix``. Each of the eight argued ones, applied by
hand to a copy of the RTL, leaves ``out_data`` and ``out_valid`` of all four
tiles unchanged in every cycle of the four runs, while a caught mutant
(``row_index_q[1]`` inverted) changes them. That shows the arguments hold for
this bench's drive, not for every drive. Only the Booth digit is proved, once.
The other rows are argued from the RTL and have no formal check of their own
yet, so they stay open until one is made.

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
  never passes 3, so the wrap from 0x0FF to 0x100 of R14 is not reached.
* Entry 4 of the output queue never holds a frame's last beat, because that
  takes five frames in a row after a core reset, and ``frames`` has four. A
  fifth frame would add another 146,152 cycles.
* No frame reaches its output after the core reset that cuts the stream frame
  in its output, so the output's restart after such a reset is not seen. The
  output leaving its reset is seen in the first frame after the power-on, which
  starts from a random state.
* The release of the core reset through its synchronizer is not timed. No
  port rule fixes the cycle in which the core leaves reset, so a release
  that bypassed the synchronizer would only move every later event two
  cycles earlier.
* No case saturates (the model counts none), so the tile's saturation is
  tested only by the tile's own bench.
* The gate-level runs use the same plusargs and are run by the sign-off
  command, not by the project's scripts.
