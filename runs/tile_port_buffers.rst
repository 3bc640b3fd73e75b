Tile back end: port buffers
===========================

The first run of the tile's clock tree, routing and finishing stages went through
to a clean route and hand-off views. The tree has 2,777 sinks, a latency of 0.93
to 1.04 ns at the slow corner and clusters of at most 8 sinks. Global routing
closed with the planned layer adjustments, and detailed routing ended with no
marker after four passes. Sign-off's timing checks (``--only slack,electrical``)
passed setup and hold in both modes at all three corners, but the electrical
check failed::

   FAIL  electrical   18 of 19 items passed, 60 s
         fail port_buffers: 55 ports meet logic with no buffer or pad between:
         out_data[0], out_data[10], out_data[11], out_data[12], out_data[13] and 50 more
   PASS  slack        42 of 42 items passed, 61 s

The 55 ports were the 49 result outputs and both scan outputs, which come
straight from their boundary flip-flops, and four bits of ``rot_x`` that ran
straight into their input flip-flops. Placement's repair had buffered the other
inputs for load, and hold repair had put delay cells on most of them.

We now buffer every port at the start of the clock tree stage, before the tree
and the repairs, so that each port meets the logic through a cell of its own
next to the pin. The tile gained 180 input and 51 output buffers. Hold repair
still puts delay cells behind some input buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup slack after the tree (ns, estimated wires)
     - 0.88
     - 1.01
   * - setup slack, routed and extracted (ns)
     - 0.90
     - 1.03
   * - sign-off setup slack, ``func``, slow (ns)
     - 0.855
     - 0.850
   * - sign-off hold slack, ``func``, fast (ns)
     - 0.062
     - 0.074
   * - ports without a buffer
     - 55
     - 0
   * - cell area after routing (um2)
     - 331,845
     - 331,914
   * - router markers, antenna violations
     - 0, 0
     - 0, 0

Each stage takes well under a minute on four threads (tree 13 s, routing 18 s,
finishing with three corner sessions and the GDS 27 s). The sign-off run of
slack and electrical took about a minute.

The same stages later ran on a newer placement of the tile. Sign-off then gave
1.004 ns of setup slack and 0.072 ns of hold slack, and its placement, grid,
antenna, clock and routing checks passed as well (2.7 minutes on the whole).

.. list-table::
   :header-rows: 1

   * - clock figure from sign-off
     - value
   * - mean register latency, slow corner
     - 1.034 ns
   * - skew between registers
     - 0.098 ns
   * - port registers, farthest from the mean
     - 0.045 ns (limit 0.3)
   * - clock pin slew at the typical corner
     - 68 ps (limit 150)
   * - router markers, wire length
     - 0, 989,199 um

The design rule and layout-versus-schematic decks, power and drop were not run
on the tile's GDS.
