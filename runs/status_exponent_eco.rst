Release 1.2: the status exponent as a functional ECO
====================================================

Release 1.2 puts the last frame's exponent into the status word (bits 52:48) and
holds the status push during a core reset. Release 1.1 stays frozen, so the change
is made on the routed top that the release 1.1 flow builds, ``build/flow/top/final.odb``.
The RTL and bench changes are patches in ``eco/``, which ``make eco-src`` applies to a
copy. ``make eco-synth`` runs that copy through the unchanged synthesis script, and
``make eco-layout`` runs ``eco/status_exponent.tcl`` on the routed database.

What the script does
--------------------

It reads the start database, takes the fillers out and opens an incremental global
route. Then it finds each signal that the change joins by query and adds cells only:

- The push start. From the snapshot's bit 0 it walks back through the ``a22oi``
  multiplexer, the pin paired with the ``size[0]`` register and the buffers and
  inverters in front of it to the root of the push start (``u_config._085_``). A new
  ``and2`` takes all five loads of that root and gates it with the new
  ``out_of_reset`` flip-flop, whose input is tied high.
- The exponent. Five ``buf_4`` relays beside the normalizer's ``shift`` registers,
  700 um south, drive the new ``frame_exponent`` registers, which load through
  multiplexers on the frame end found the same way from ``frame_rotate_latency[0]``.
- The snapshot and the ring's holding register each gain five bits through
  multiplexers on the qualified push start and on the ring's status load.
- Ring register bits 48 to 52 captured 0 before. An ``a21o`` in front of each adds
  ``ring_capture`` and the holding register's bit.
- A signal whose net is full is tapped by a new buffer, or an inverter where the
  net in front of it carries the complement (three scan enables, the push start, the
  frame end).
- Clocks. One flip-flop of each clock found an ungated register leaf with a sink to
  spare within 120 um (``clknet_leaf_103_clk``, ``clknet_leaf_14_ring_clk``). The
  other ten ``clk`` flip-flops hang on two new ``buf_4`` leaves and the other four
  ``ring_clk`` ones on a new ``buf_8`` leaf, each placed among its flip-flops under
  the parent of the nearest register leaf with a load to spare.
- Scan. Each group of new flip-flops follows, in a row, the nearest start
  flip-flop of its clock whose output feeds the next one's scan input.

All start cells are then locked, and the detailed placer puts the new cells in the
nearest free sites. Twelve of them landed more than one row away, the farthest
(``snapshot[41]``) 95 um, since the status logic is dense. The wires of the 78
touched nets are removed, and the incremental global route, antenna repair,
detailed route and fill follow. The script took 17 to 23 s at 4 threads, the
finishing stage about a minute.

.. list-table:: Cells added
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``sg13g2_sdfrbpq_1``
     - 16
     - 5 exponent, 5 snapshot, 5 holding register bits, ``out_of_reset``
   * - ``sg13g2_mux2_1``
     - 15
     - their load multiplexers
   * - ``sg13g2_a21o_1``
     - 5
     - capture of ring register bits 48 to 52
   * - ``sg13g2_and2_1``
     - 1
     - push start qualifier
   * - ``sg13g2_buf_4``
     - 7
     - 5 exponent relays, 2 ``clk`` leaves
   * - ``sg13g2_buf_8``
     - 1
     - ``ring_clk`` leaf
   * - ``sg13g2_buf_2``, ``sg13g2_inv_2``
     - 2, 3
     - taps of full nets
   * - ``sg13g2_tiehi``
     - 2
     - the missing resets of the snapshot and holding register bits, the input of
       ``out_of_reset``
   * - total
     - 52
     - target at most 150

Sign-off's [frozen] check against the release 1.1 DEF (clean run of 07da7de) found
52 cells added and
none moved, resized or removed, and 118 nets rerouted (the script's own count of
nets whose pins it changed is 78). The chains changed as follows (traced from the
final netlists with ``scripts/scan_chains.py``).

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - release 1.1
     - release 1.2
   * - 2
     - ``clk``
     - 2,272
     - 2,283
   * - 8
     - ``ring_clk``
     - 130
     - 135
   * - 0, 1, 3 to 7
     - ``clk``
     - 2,272 to 2,274
     - unchanged

What failed on the way
----------------------

- The first run stopped at the first new connection: the session had read
  parasitics for a report before the edits, and the layout tool refuses to change a
  net whose parasitics it holds. The report before the edit was dropped, and the
  figures of the start are those of the release 1.1 sign-off.
- Taps first assumed that the net in front of a full net had a load to spare. A
  scan enable net with eight loads stopped the run. The tap now walks back through
  buffers and inverters to the first net with room.
- The first new leaf buffers stood beside their sibling leaf, 240 um from their
  flip-flops. They now stand among the flip-flops they drive.
- Sign-off's parasitics check failed on 43 nets with partial parasitics. The new
  registers were named ``snapshot[41]`` where the database names its bits
  ``snapshot\[40\]``, so the extracted names did not meet the netlist's. With the
  brackets escaped the check passes.
- In a trial sign-off of the ECO before the tile had been signed off in the same
  build, LVS stopped on the tile (``nothing shows that this macro is clean``). In
  ``make signoff`` the tile is signed off first.

Equivalence and timing
----------------------

Sign-off's ``equiv`` proves the ECO's netlist equal to the synthesis of the patched
RTL, register by register, and ``rtl`` proves it equal to the patched RTL (both
with ``scan_en`` at 0). The synthesis of the patched copy has the same 16 new
registers under the same names, but its gates moved far beyond the change: the
counts of 42 of its 45 cell kinds differ from release 1.1's, by 716 cells in all.
That is why the ECO adds its own gates instead of copying the new netlist's.

Setup and hold of the whole top, from sign-off (release 1.1: the release record's
clean run at 635645b; release 1.2: the ECO's sign-off in the clean ``make signoff``
of commit 07da7de, which a trial sign-off on the same layout read alike):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 1.1
     - setup 1.2
     - hold 1.1
     - hold 1.2
   * - func, slow
     - +0.148
     - +0.147
     - +0.234
     - +0.234
   * - func, typical
     - +2.147
     - +2.147
     - +0.163
     - +0.163
   * - func, fast
     - +2.796
     - +2.796
     - +0.067
     - +0.067
   * - shift, slow
     - +2.585
     - +2.585
     - +0.234
     - +0.234
   * - shift, typical
     - +5.651
     - +5.651
     - +0.163
     - +0.163
   * - shift, fast
     - +7.085
     - +7.039
     - +0.067
     - +0.067

The worst paths stay where they were. Into the endpoints that the ECO made or
changed, ``make eco-paths`` (back end parasitics) reads at least +2.58 ns of setup
at the slow corner (the snapshot, the push start now one gate longer) and at least
+0.129 ns of hold at the fast corner (the scan link into ``frame_exponent[0]``);
the push request keeps +0.214 ns of hold. No repair was needed after the edit.
