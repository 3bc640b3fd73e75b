Tile port budgets that the top keeps
====================================

The release 1.0 tile was signed off with 5.0 ns outside on every data port and
3.75 ns on the reset. The new check ``make check-tile-port-budget`` measures the
outside delay at every pin of every tile on the routed top, at the slow corner with
sign-off's maximum-RC parasitics. On the release 1.0 layout (commit b392987)
against that release's budgets it failed on four groups::

   rot_x     u_tile0  rot_x[15]     u_matrix.u_jacobi.x_bank_q[2]$_DFF_P_/Q              5.506  5.00  -0.506
   rot_y     u_tile3  rot_y[18]     u_matrix.u_banks.g_port[1].capture_q[18]$_DFF_P_/Q   5.924  5.00  -0.924
   out_data  u_tile3  out_data[34]  u_matrix.u_banks.g_port[5].wdata_q[10]$_DFF_P_/D     5.810  5.00  -0.810
   rst_n     u_tile1  rst_n         u_core_reset.stage2$_DFF_PN0_/Q                      4.755  3.75  -1.005
   TILE PORT BUDGET FAIL: out_data 5.81 > 5.00 ns, rot_x 5.51 > 5.00 ns, rot_y 5.92 > 5.00 ns, rst_n 4.76 > 3.75 ns

The figures are 0.3 to 0.5 ns above those of the earlier record "Top: SRAM input
hold and tile port paths", which used the back end's nominal extraction and a
reference that counted the stand-in port driver twice.

First split
-----------

We first gave the pairs and results 6.0 ns outside and 1.5 ns inside (the split of
the earlier attempt), added the tile ECO stage with a 0.2 ns setup margin, and left
the reset at 3.75 ns. The tile closed at sign-off (+0.238 ns, an inner path to the
``out_data`` registers), but the routed top took 6.01 ns on ``out_data`` and
4.13 ns on ``rst_n``. The flow's nominal parasitics read 5.55 and 3.76 ns, which is
why the back end saw no problem.

Second split
------------

From the three readings (release 1.0, the first split, and the tile at 6.0 / 1.5 ns,
whose inside used 1.11 ns on the pairs and 0.94 ns on the results) the pairs now
take 6.2 / 1.3 ns, the results 6.3 / 1.2 ns and the reset 5.0 / 2.5 ns (the floorplan
document's derivation). Both levels were laid out again at 4 threads.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, sign-off parasitics)
     - release 1.0
     - 6.0 / 1.5 ns
     - 6.2 and 6.3 ns
   * - ``rot_x`` / ``rot_y`` outside (ns)
     - 5.51 / 5.92
     - 5.72 / 5.85
     - 5.91 / 5.48
   * - ``out_data`` outside (ns)
     - 5.81
     - 6.01
     - 5.50
   * - ``rst_n`` outside (ns)
     - 4.76
     - 4.13
     - 4.18
   * - tile slack on pairs / results / reset (ns)
     - not read
     - 0.389 / 0.560 / 1.947
     - 0.207 / 0.271 / 0.708
   * - tile setup slack, sign-off
     - +0.971
     - +0.238
     - +0.207
   * - budget check
     - fail (four groups)
     - fail (``out_data``, ``rst_n``)
     - pass, least margin 0.286 ns (``rot_x``)

The tile's ECO found four endpoints under its 0.2 ns margin on the pair inputs and
repaired them to +0.193 ns with 71 buffers. Sign-off read +0.207 ns on the same path.

Clock slew at the top
---------------------

The top laid out with the new tile views failed sign-off's clock slew at the typical
corner on eight clock pins::

   fail slew/func/typ_1p20V_25C: 154.1 ps (at most 150), u_pixbuf.g_sram[5].wdata_q[40]$_DFF_P_/CLK; 8 of 7207 pins over

The leaf inverter (``sg13g2_inv_4``) of these eight registers stood 200 um from them,
across the pixel SRAM, with 0.103 pF of wire, and read 0.210 ns at the slow corner.
The ECO now sizes up the driver of any clock pin above 0.18 ns at the slow corner
(about 130 ps at typical). It sized up five leaf drivers, and the worst clock pin
then read 117 ps. Top setup +0.148 ns and hold +0.067 ns at sign-off.

Not covered: the budgets hold only what three top layouts and two tiles showed. The
check fails any later layout that exceeds them.
