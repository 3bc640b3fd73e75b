Top global route: overflow around the matrix banks
==================================================

We routed the clock tree database of the top (see :doc:`top_clock_tree`)
globally with the planned layer adjustments (0.65 on Metal2, 0.5 on Metal3 and
0.15 above). The routing stage put 329 antenna diodes at the top's inputs and
at the gates that the tiles drive, and then stopped at global routing, as it
must with overflow left::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          233741        120841           51.70%             0 / 17 / 5159
   Metal3          439974        365246           83.02%            10 /  0 / 70155
   Metal4          671833        247477           36.84%             0 /  5 / 2012
   Metal5          996858        630760           63.27%             5 /  0 / 17775
   TopMetal1       100558         60455           60.12%             0 /  2 / 8109
   Total          2442964       1424779           58.32%            15 / 24 / 103210
   [WARNING GRT-9012] 27% of the die asks for more than detailed routing can fill,
   up to 226% near (1857.6, 1137.6) um.

To see whether the adjustments alone cause it, we routed the same database with
lighter ones. The overflow falls but a quarter of the die stays over capacity,
so the adjustments are not the cause.

.. list-table::
   :header-rows: 1

   * - adjustment on Metal2, Metal3, above
     - total overflow
     - die over capacity
     - worst gcell
   * - 0.65, 0.5, 0.15
     - 103,210
     - 27%
     - 226%
   * - 0.3, 0.2, 0.1
     - 33,003
     - 25%
     - 209%
   * - 0.1, 0.05, 0.05
     - 9,829
     - 24%
     - 211%

The congestion markers of the first route, summed in bands of 160 um from the
south edge, put two thirds of the overflow between y = 0 and 480 um. That is the
row of matrix bank pairs and the south spine, where the crossbar's wires and the
registers beside the banks meet. Most of the rest lies over the pixel SRAM row.

.. list-table::
   :header-rows: 1

   * - band (um from the south edge)
     - congestion
   * - 0 to 160
     - 10,008
   * - 160 to 320
     - 16,818
   * - 320 to 480
     - 34,758
   * - 480 to 800
     - 3,889
   * - 800 to 960
     - 11,519
   * - 960 to 1,280
     - 9,256

A newer placement of the top (setup slack +0.13 ns at placement, +0.45 ns after
the tree) halved the overflow but did not remove it. Its congestion now sits
around the centre column, between x = 1,500 and 3,500 um, in the bank row and
south spine (y = 160 to 480 um, 30,769 of 55,559) and over the pixel SRAM row
(y = 800 to 1,280 um, 22,263)::

   Total          2442964        980046           40.12%            16 / 14 / 55559
   [WARNING GRT-9012] 11% of the die asks for more than detailed routing can fill,
   up to 183% near (2304.0, 302.4) um.

With the lighter adjustments (0.3, 0.2, 0.1) the same database still left
18,753 of overflow and 12% of the die over capacity.

The fix lies in placement or the floorplan: room for routes in global placement,
a lower density in the bank row, or a wider south spine. The routing stage was
not changed. Global routing took about 30 s on eight threads each time before it stopped.
Detailed routing, fill and finishing of the top were not reached.
