Top: placement repair
=====================

The first placement of the full top missed the clock by 3.92 ns, with 916 ns of
total negative slack. Three kinds of paths were late, all of them single-cycle
paths across a good part of the 5.1 mm die. The worst lines of the report, from the
same placement on the kit's own LEF (4.12 ns, before the flow took the flow
platform's LEF as sign-off does)::

   -4.12 u_matrix.u_jacobi.u_angle.cs_pair[1]        -> u_tile3 (rot_cs_pair[1])
   -3.68 u_ingest.means[0][1]                        -> u_pixbuf.g_sram[6].wdata_q[9]
   -3.34 u_matrix.u_drain.first                      -> u_matrix.u_banks.g_port[15].wdata_q[25]
   -3.00 u_core_reset.stage2                         -> u_matrix.u_jacobi.angle_launch (recovery)

The path into tile 3 showed the cause. From the angle pipeline in the centre column
to the tile's pin, 11 ns were spent in 46 buffers, most of them the smallest kind,
which the placer's own repair had strung along the wire for length and slew. Over
the whole top, the placer's repairs had added 69% to the cell area.

Fix
---

Two changes, tried one after the other on the same floorplan:

1. Setup repair on the legal placement (``repair_timing -setup`` with a 0.1 ns
   margin, after ``repair_design`` and ``detailed_placement``). This rebuilt the long
   paths with strong buffers and closed them, but kept the placer's buffers.
2. Timing-driven global placement without the placer's own buffering
   (``-keep_resize_below_overflow 0``), so that only the repairs on the legal
   placement add buffers.

A third try, global placement without timing weights and with setup repair, missed
by 5.42 ns and was dropped.

.. list-table::
   :header-rows: 1

   * - run, RTL of 35,310 cells
     - WNS (ns)
     - TNS (ns)
     - hold, ideal clocks (ns)
     - standard cells
     - cell area (um2)
   * - first placement
     - -3.92
     - -916.25
     - -0.69
     -
     -
   * - with setup repair
     - -0.05
     - -0.05
     - -0.67
     - 86,399
     - 1,338,822
   * - placement without timing weights, with setup repair
     - -5.42
     - -696.75
     - -0.70
     - 57,162
     - 882,042
   * - with setup repair, no buffering in global placement
     - +0.20
     - 0
     - -0.69
     - 70,459
     - 1,130,843

The flow kept the last one, with 0.20 ns to spare. The next synthesis of the
growing RTL (35,466 cells) missed again by 3.81 ns on the same flow, inside the angle
pipeline: the sign of a CORDIC stage selects the add or subtract of 24 bits in the
next stage, and on that net repair had put the smallest buffer in strings of four,
for slew, capacitance and length::

   0.45  0.45 ^ u_rotate10.z_out[17]/Q (sg13g2_sdfrbpq_2)
   0.31  0.83 v load_slew208618/X (sg13g2_buf_2)
   ...
   0.32  4.98 ^ max_cap211145/X (sg13g2_buf_2)
   0.65  5.63 ^ max_cap211146/X (sg13g2_buf_1)
  10.72          data arrival time, -3.81 slack

Setup repair stopped with RSZ-0062 and could not win the time back. A second pass
of setup repair closed it (+0.31 ns, 70,461 cells), and so did barring
``sg13g2_buf_1`` from the layout's repairs (+0.26 ns, 63,544 cells) in one pass. The
flow bars it, since that removes the cause and leaves fewer buffers.

.. list-table::
   :header-rows: 1

   * - run, RTL of 35,466 cells
     - WNS (ns)
     - TNS (ns)
     - hold, ideal clocks (ns)
     - standard cells
     - cell area (um2)
   * - no buffering in global placement, setup repair
     - -3.81
     - -340.09
     - -0.70
     - 57,275
     - 881,555
   * - the same, with a second pass of setup repair
     - +0.31
     - 0
     - -0.70
     - 70,461
     - 1,112,336
   * - the same, with ``sg13g2_buf_1`` barred from repair
     - +0.36
     - 0
     - -0.70
     - 62,913
     - 1,105,561

The last row is the flow as it stands (53 s for the placement stage on 4 threads).
Its worst paths are the SRAM reads and a CORDIC stage::

   0.36 u_matrix.u_banks.g_bank[7].u_sram.u_macro -> u_matrix.u_banks.g_port[14].capture_q[15]
   0.36 u_matrix.u_jacobi.u_angle.u_rotate14.z_out[9] -> u_matrix.u_jacobi.u_angle.u_rotate15.x_out[22]
   0.36 u_pixbuf.g_sram[1].u_sram.u_macro -> u_pixbuf.g_sram[1].capture_q[10]

Open
----

Clocks are ideal here. The SRAM read paths rely on the early SRAM clock branch,
which the clock tree stage builds, and the hold misses of 0.7 ns are the SRAM input
hold that the same branch is to meet. The reset tree from ``u_core_reset`` reaches
every register in one cycle only with strong buffering. Its recovery paths are met
after repair, but they need watching after the tree. The broadcast registers are not
cloned yet, and repair still adds about 27,000 buffers, 43% of the placed cells.
The top is timed with the placed tile's views, so its slack leaves out the tile's
inside.
