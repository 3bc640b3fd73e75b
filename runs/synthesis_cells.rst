Synthesis cell counts
=====================

This is the synthesis of the full RTL that the last placement runs of this round
used, at the slow corner against the 7.5 ns clock of the function mode. Registers
keep their RTL names and polarity, and the top is built with the tile as a black box
timed by the placed tile's slow view. Flip-flops are still plain ones here. The
layout swaps each for its scan twin, which adds 14.5 um2 a flip-flop.

The figures were made by::

   make synth-tile synth-top
   python3 flow/cell_counts.py build/flow/tile/synth/pca_tile.v \
       $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
   python3 flow/cell_counts.py build/flow/top/synth/pca_top.v \
       $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
       --expand u_matrix --expand u_matrix.u_jacobi

Cells are counted from the flat netlist by instance path, and area is the cells'
LEF area. "(own)" is logic that synthesis moved to the level itself across the unit
borders.

Tile
----

=================== ======== ============ ============
unit                cells    flip-flops   area (um2)  
=================== ======== ============ ============
(own)                   4006          243       46,880
``g_multiplier[0]``     1823          116       22,856
``g_multiplier[1]``     1823          116       22,894
``g_multiplier[2]``     1814          116       22,818
``g_multiplier[3]``     1812          116       22,800
``u_accumulator``       3998         1542       99,569
``u_cs_table``           638          528       27,055
``u_output_gate``          1            0           31
total                  15915         2777      264,902
=================== ======== ============ ============

Synthesis estimated the tile's clock met with 0.11 ns to spare. The latest path runs
from the row index pipeline register into an accumulator sum.

Top
---

====================================== ======== ============ ============
unit                                   cells    flip-flops   area (um2)  
====================================== ======== ============ ============
(own)                                      1654            0       15,691
``u_accum``                                2625          220       35,319
``u_config``                                377           99        7,532
``u_core_reset``                              2            2           98
``u_frame``                                   2            2           98
``u_ingest``                               2652         1443       82,301
``u_matrix``                                512           14        3,716
``u_matrix.u_banks``                       8190         1112      121,088
``u_matrix.u_drain``                        739          661       33,180
``u_matrix.u_jacobi``                      3250          295       41,370
``u_matrix.u_jacobi.u_angle``             10627         1076      147,188
``u_matrix.u_jacobi.u_angle_latency``       111           17        1,657
``u_matrix.u_jacobi.u_hold_gate``             1            0           31
``u_matrix.u_jacobi.u_issue_gate``            1            0           31
``u_matrix.u_jacobi.u_pairs``               499          186       12,178
``u_matrix.u_jacobi.u_rotate_latency``       90           17        1,464
``u_matrix.u_normalizer``                   942          156       14,865
``u_matrix.u_output``                       859          334       21,446
``u_pixbuf``                               1857         1112       61,476
``u_ring``                                  454          125        8,903
``u_ring_reset``                              2            2           98
total                                     35446         6873      609,729
====================================== ======== ============ ============

The top's own logic is 35,446 cells with 6,873 flip-flops, against the plan's
25,000 cells and 5,000 flip-flops. The angle pipeline alone takes 10,627 cells. The
locked limit of 28,000 cells allows 42,000 in the synthesized netlist, so the count
fits, but the centre column has to hold more than the plan assumed.

Against the plan
----------------

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - cells
     - planned flip-flops
     - flip-flops
   * - tile
     - 15,000
     - 15,915
     - 2,800
     - 2,777
   * - top
     - 25,000
     - 35,446
     - 5,000
     - 6,873
   * - all levels (four tiles and top)
     - 85,000
     - 99,106
     -
     - 17,981
