Top: SRAM input hold and tile port paths
========================================

The clocking document said that the SRAMs' early clock meets their input hold without
a delay cell, from a 0.7 ns lead and 0.33 ns of clock to output against 1.0 ns of hold.
Those figures give 1.03 ns against 1.05 ns, and since the lead was asked down to
0.6 ns the fast corner has only 0.247 to 0.338 ns of it. The floorplan document gave
the tile's ports 5.0 ns outside the tile, on the grounds that their registers stand
half a tile away, while ``rot_x`` and ``rot_y`` come from any bank's capture register
through the 8-way multiplexer. We timed both kinds of path on the routed top of the
signed-off build, with its parasitics, at the slow and fast corners
(``scripts/boundary_paths.tcl`` in a timing session of 4 threads, about a minute per
corner, summed by ``scripts/boundary_paths.py``), and counted the hold cells on the
final DEF (``scripts/floorplan_figures.py hold``).

SRAM input hold
---------------

Every one of the 1,288 SRAM inputs that a register or logic drives was timed for hold.
The remaining inputs are tied or belong to the SRAMs' test interface.

.. code-block:: text

   fast: 1288 SRAM inputs timed for hold, least slack 0.100 ns
     clock lead of the SRAM over the launching register: 0.088 to 0.489 ns
     launching register clock to output: 0.113 to 0.332 ns
     library hold time at the SRAM pin: 0.058 to 0.398 ns
     inputs with hold cells on the path: 1002, 1786 cells, their delay 0.047 to 0.656 ns
     inputs whose slack without the hold cells' delay would be below zero: 457 (least -0.108 ns)
   slow: 1288 SRAM inputs timed for hold, least slack 0.210 ns
     clock lead of the SRAM over the launching register: 0.218 to 1.249 ns
     launching register clock to output: 0.272 to 0.834 ns
     library hold time at the SRAM pin: 0.104 to 1.030 ns
     inputs whose slack without the hold cells' delay would be below zero: 459 (least -0.299 ns)

.. code-block:: text

   hold cells on SRAM input nets: 1786, 18,454 um2
     sg13g2_buf_1: 1072, sg13g2_buf_2: 43, sg13g2_buf_4: 38
     sg13g2_dlygate4sd1_1: 72, sg13g2_dlygate4sd2_1: 261, sg13g2_dlygate4sd3_1: 300
   hold cells in the whole top: 3070, 28,227 um2
   hold cells on SRAM input nets inside the register strips: 1481, 16,047 um2

.. list-table::
   :header-rows: 1

   * - SRAM inputs
     - pins
     - with hold cells
   * - address
     - 192
     - 136
   * - write data
     - 1,024
     - 859
   * - memory, read and write enables
     - 72
     - 7

The lead is taken here per path, from the launching register's clock to the SRAM's
clock with the hold check's derates, so it spreads wider than the lead against the
mean register arrival. The address and data pins need 0.21 to 0.40 ns of hold at the
fast corner and 0.49 to 1.03 ns at the slow corner, and with the 50 ps of uncertainty
and the flow's hold margin of 0.1 ns many of them need more than the lead and the
clock to output give. The clocking document now gives these
figures, and the floorplan document counts the hold cells in the register strips'
area. Nothing in the design changed.

Tile port paths
---------------

The worst setup path through each port group of each tile at the slow corner, with
the outside delay taken from the tile's register clock (its ``clk`` pin at the top,
1.635 to 1.874 ns, plus its 0.996 ns insertion delay):

.. list-table::
   :header-rows: 1

   * - ports
     - worst tile
     - start or end of the path
     - outside (ns)
     - slack (ns)
   * - ``rot_x``
     - 0
     - ``u_matrix.u_jacobi.x_bank_q[2]``, the bank select of the multiplexer
     - 5.30
     - +1.065
   * - ``rot_x``, other tiles
     - 1 to 3
     -
     - 4.61 to 5.07
     - +1.213 or more
   * - ``rot_y``
     - 0
     - ``u_matrix.u_banks.g_port[3].capture_q[13]`` (bank 1)
     - 4.87
     - +1.450
   * - ``out_data``
     - 0
     - ``u_matrix.u_banks.g_port[1].wdata_q[26]`` (bank 0)
     - 5.53
     - +1.411
   * - ``out_data``, other tiles
     - 1 to 3
     -
     - 4.68 to 5.46
     - +1.431 or more
   * - ``acc_row``
     - 0
     - ``u_accum.acc_row[4]``
     - 2.43
     - +3.774
   * - ``out_valid``
     - 0
     - an address clock gate of the banks
     - 4.38
     - +2.005
   * - all other ports
     - all
     -
     - 2.13 or less
     - +4.118 or more

The pair and result ports exceed the 5.0 ns outside budget by up to 0.53 ns, and they
pass only because the tile needs 1.2 ns at most inside. The floorplan document now
derives a split of 6.0 ns outside and 1.5 ns inside for these ports. That split is not
applied: it changes the tile's function-mode constraints and needs a new sign-off of
both levels, so it stays open.
