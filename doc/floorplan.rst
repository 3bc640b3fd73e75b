Floorplan
=========

The die is one row of four tile columns around a centre column of top logic. Each
column stacks, from south to north, a pair of matrix banks, the south spine, the
tile, the north spine and a pair of pixel-buffer SRAMs. Column ``t`` holds tile ``t``,
pixel SRAMs ``2t`` and ``2t+1`` and banks ``2t`` and ``2t+1``, so the traffic of a
pixel group and of the first rotation pass stays inside one column. The long edges
face the front end (north) and the compressor (south), and the ring and scan ports
are on the west edge next to the ring node.

.. image:: images/pca_top_placed.png

The scripts in ``flow/`` compute every size below from the synthesized netlist and
the macros' LEF. The figures here are those of the present RTL.

Tile outline
------------

The tile is sized from its measured cell area, with every flip-flop counted at the
size of its scan twin, at 58% utilization. Its aspect follows from the top's 4:1
die. The column around a tile adds 811.5 um of height:

.. list-table::
   :header-rows: 1

   * - item
     - height (um)
   * - bank pair (2 x 136.97) and its pin channel (50)
     - 323.94
   * - south spine, which carries the pair data and the crossbar
     - 100
   * - north spine, which carries the operands and the cosine and sine bus
     - 60
   * - pixel SRAM pair (2 x 118.78) and its pin channel (50)
     - 287.56
   * - halos at the north and south die edges
     - 40

Across the die the four tiles share the width with a 400 um centre column, two
30 um channels between tiles and two 30 um strips at the west and east ends,
520 um in all. A 4:1 die then needs ``4 W + 520 = 4 (H + 811.5)``, so
``W = H + 681.5``, and the utilization needs ``W H = A / 0.58``. We solve for
``H``, round it to whole rows of 3.78 um and take ``W`` in whole sites of 0.48 um.

For the present tile, ``A`` is 305,211 um2 (15,915 cells, of which 2,777 are
flip-flops), so the core needs 526,226 um2. That gives 122 rows (461.16 um) and a
core width of 1,141.44 um. The die adds two sites on each side and one row at the
top and bottom, which keeps the rails inside the die, for a tile of 1,143.36 by
468.72 um. The check in ``scripts/check_floorplan.py`` holds the floorplan to 58%
within half a point.

Top outline and columns
-----------------------

The rows of a column, south to north, with the present tile:

.. list-table::
   :header-rows: 1

   * - row
     - from y (um)
     - height (um)
     - orientation
   * - halo
     - 0
     - 20
     -
   * - bank ``2t+1``
     - 20
     - 136.97
     - MX, pins on its top edge
   * - bank pin channel
     - 156.97
     - 50
     -
   * - bank ``2t``
     - 206.97
     - 136.97
     - R0, pins on its bottom edge
   * - south spine
     - 343.94
     - 98.32
     -
   * - tile ``t``
     - 442.26
     - 468.72
     - R0
   * - north spine
     - 910.98
     - 60
     -
   * - pixel SRAM ``2t``
     - 970.98
     - 118.78
     - MX, pins on its top edge
   * - pixel pin channel
     - 1089.76
     - 50
     -
   * - pixel SRAM ``2t+1``
     - 1139.76
     - 118.78
     - R0, pins on its bottom edge
   * - halo
     - 1258.54
     - 19.1
     -

The tile stands on a whole row, which takes 1.62 um off the south spine, and the die
height is rounded to whole rows, 1,277.64 um. The die width is four times that,
5,110.56 um, and the 77 um that the row of columns leaves over goes to the west and
east strips.

.. list-table::
   :header-rows: 1

   * - column
     - from x (um)
     - width (um)
   * - west strip (ring node)
     - 0
     - 38.4
   * - tile 0
     - 38.4
     - 1,143.36
   * - channel
     - 1,181.76
     - 30
   * - tile 1
     - 1,211.76
     - 1,143.36
   * - centre column
     - 2,355.12
     - 400
   * - tile 2
     - 2,755.12
     - 1,143.36
   * - channel
     - 3,898.48
     - 30
   * - tile 3
     - 3,928.48
     - 1,143.36
   * - east strip
     - 5,071.84
     - 38.72

The SRAMs are narrower than a tile (784.48 um for a pixel SRAM, 702.83 um for a
bank). Each pair stands on the side of its column towards the centre column,
where ingest, the angle pipeline and the sequencer are placed, and the other side
is left for the wires that leave the pin channel for the spine. SRAMs stay in R0
or MX, never rotated.

Keep-outs
---------

Rows are cut 10 um around every macro, so no standard cell stands within 10 um of
an SRAM or a tile. The channels between tiles 0 and 1 and between tiles 2 and 3
have no rows and a hard placement blockage, so they carry wires only. The pin
channels of the SRAM pairs keep 30 um of rows between the halos, where the
registers beside the macros can stand.

Pins
----

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - edge
   * - tile
     - ``acc_*``, ``rot_cs_*``
     - north, from the north spine
   * - tile
     - ``rot_x``, ``rot_y``, ``rot_valid``, ``rot_pair``, ``rot_dir``, ``out_*``
     - south, to and from the south spine
   * - tile
     - ``clk``, ``rst_n``, ``scan_*``, ``test_mode``
     - north, within 60 um of the centre, where the top's tree and chains arrive
   * - top
     - ``clk``, ``rst_n``, ``pix_*``
     - north, over the centre column
   * - top
     - ``res_*``
     - south, under the centre column
   * - top
     - ``ring_*``, ``scan_*``, ``test_mode``
     - west

Tile pins are on Metal4 and the top's on Metal4 (north and south) and Metal3
(west).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - use
     - width (um)
     - pitch (um)
   * - tile
     - Metal1
     - rails along the rows
     - 0.44
     - 3.78
   * - tile
     - Metal4
     - vertical straps
     - 1.84
     - 38.4
   * - tile
     - Metal5
     - horizontal straps, the tile's supply pins
     - 1.84
     - 37.8
   * - top
     - Metal1
     - rails along the rows
     - 0.44
     - 3.78
   * - top
     - TopMetal1
     - vertical straps over the whole die, joined to the rails, to the SRAM
       straps and to the tiles' Metal5 pins
     - 2.2
     - 49.2
   * - top
     - Metal5
     - horizontal straps over each SRAM, across its Metal4 supply pins
     - 2.0
     - 15

TopMetal2 is left to the chip's grid. The tile's signals use Metal2 to Metal5 and
the top's Metal2 to TopMetal1.

Tile port budgets
-----------------

Every tile port is registered at the tile boundary, and the long spine wires lie
outside the tile. Inside, a port path is a pin, a buffer and the boundary register
next to the pin, about 0.5 ns at the slow corner. Outside, the broadcast and
operand clones near each tile and the crossbar registers reach the pins over up to
half a tile width of spine, and the result bus reaches the bank write registers
over the south spine. We therefore give the top two thirds of the period.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the tile (ns, of 7.5)
     - left inside the tile (ns, before 0.225 uncertainty)
   * - ``acc_*``, ``rot_cs_*``, ``rot_x``, ``rot_y``, ``rot_valid``, ``rot_pair``, ``rot_dir``
     - 5.0
     - 2.5
   * - ``out_data``, ``out_valid``
     - 5.0
     - 2.5
   * - ``rst_n``
     - 3.75
     - 3.75, for the reset tree to every register
   * - ``scan_*``, ``test_mode``
     - a quarter of the period
     - three quarters

In scan shift every port has a quarter of the 40 ns period outside. The minimum
delays are 0, which leaves hold at the ports to the tile.

Scan chains
-----------

Every flip-flop is swapped for its scan twin after the floorplan, and the chains
are stitched by location after the first global placement. The tile has two
chains, chain 0 through the western half and chain 1 through the eastern half,
each a serpentine through 40 um bands from the centre outwards, with both of its
ports at the north centre.
At the top, the core flip-flops are split into eight groups by x, from west to
east. Chain ``k`` runs through group ``k`` and then through chain ``k mod 2`` of tile
``k div 2``, so chains 0 to 7 are within 10% of each other. Chain 8 holds the ring
node's flip-flops in ``ring_clk`` alone. Every chain stays in one clock, so no
lockup latch is needed, and no chain ends on the first stage of a synchronizer.
