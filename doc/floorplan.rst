Floorplan
=========

The die is one row of four tile columns around a centre column of top logic. Each
column stacks, from south to north, a pair of matrix banks, the south spine, the
tile, the north spine and a pair of pixel-buffer SRAMs. Column ``t`` holds tile ``t``,
pixel SRAMs ``2t`` and ``2t+1`` and banks ``2t`` and ``2t+1``, so the traffic of a
pixel group and of the first rotation pass stays inside one column. The long edges
face the front end (north) and the compressor (south), and the ring and scan ports
are on the west edge next to the ring node.

.. image:: images/pca_top_routed.png

Nearly every bus of the top runs between an SRAM or a tile and the centre column,
where ingest, the operand distribution, the crossbar, the angle pipeline and the
sequencer stand. The tiles block Metal1 to Metal5, so the only way east or west is
through the two bands above and below the tile row, and inside a band an SRAM leaves
only Metal5 across it, which a net reaches through TopMetal1 alone. The floorplan is
therefore built around the open height of those bands and around the edges of the
centre column, where the buses meet.

The scripts in ``flow/`` compute every size below from the synthesized netlist and
the macros' LEF. The figures here are those of the present RTL.

Tile outline
------------

The tile is sized from its measured cell area, with every flip-flop counted at the
size of its scan twin, at 58% utilization. Its aspect follows from the top's 4:1
die. The column around a tile adds 936.5 um of height:

.. list-table::
   :header-rows: 1

   * - item
     - height (um)
   * - bank pair (2 x 136.97) and its pin channel (50)
     - 323.94
   * - south spine, which carries the bank ports, the pair data and the results
     - 170
   * - north spine, which carries the pixel reads, the operands and the cosine and
       sine bus
     - 115
   * - pixel SRAM pair (2 x 118.78) and its pin channel (50)
     - 287.56
   * - halos at the north and south die edges
     - 40

Across the die the four tiles share the width with an 840 um centre column, two
30 um channels between tiles and two 30 um strips at the west and east ends,
960 um in all. A 4:1 die then needs ``4 W + 960 = 4 (H + 936.5)``, so
``W = H + 696.5``, and the utilization needs ``W H = A / 0.58``. We solve for ``H``,
round it to whole rows of 3.78 um and take ``W`` in whole sites of 0.48 um.

For the present tile, ``A`` is 305,211 um2 (15,915 cells, of which 2,777 are
flip-flops), so the core needs 526,226 um2. That gives 121 rows (457.38 um) and a
core width of 1,150.56 um. The die adds two sites on each side and one row at the
top and bottom, which keeps the rails inside the die, for a tile of 1,152.48 by
464.94 um. The check in ``scripts/check_floorplan.py`` holds the floorplan to 58%
within half a point.

Centre column
-------------

The centre column holds the top's logic other than the registers in front of the
SRAMs. The placed top has 819,500 um2 of cells, of which 179,100 um2 stand in the
register strips (see Keep-outs), and the clock tree and hold repair add about 5%
more, so about 674,000 um2 must find room in and next to the centre column. At the
placement density of 0.6 over the 1,362 um between the edge halos that asks for a
column of 824 um, and we take 840 um.

The first floorplans kept the 400 um of the plan, which holds less than half of
that. The logic then spread into the spines of columns 1 and 2, right where the
buses of the outer columns squeeze past the centre, and the trial routes of
the run record "Top: routability at global route" overflowed there first.

Spines
------

Past each edge of the centre column the south band carries the eight bank ports of
that side, about 75 wires each (8 address, 32 write data, 32 read data and the
enables), and the south pins of two tiles, 103 each, so about 800 nets, together
with the local wiring of the registers in front of the upper banks. The north band
carries the reads of four pixel SRAMs (4 x 64), the shared write bus and addresses
and the north pins of two tiles, about 600 nets.

The router keeps these nets to the open rows of a band (the spine, the pin channel
and the edge halo), where every micron of height gives 3.2 tracks east and west
after the layer adjustments (half of Metal3's 2.38 tracks, 0.85 of Metal5's). Over an
SRAM only Metal5 is left, and the trial routes used a third of it at most. The trial
routes overflowed until the south band had about 240 um of open height and the
north band about 185 um, so the south spine is 170 um and the north spine 115 um.
The trials and their overflow are in the run record "Top: routability at global route".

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
     - MX, pins on its top edge
   * - south spine
     - 343.94
     - 170.14
     -
   * - tile ``t``
     - 514.08
     - 464.94
     - R0
   * - north spine
     - 979.02
     - 115
     -
   * - pixel SRAM ``2t``
     - 1094.02
     - 118.78
     - R0, pins on its bottom edge
   * - pixel pin channel
     - 1212.80
     - 50
     -
   * - pixel SRAM ``2t+1``
     - 1262.80
     - 118.78
     - R0, pins on its bottom edge
   * - halo
     - 1381.58
     - 20.8
     -

The tile stands on a whole row, which adds 0.14 um to the south spine, and the die
height is rounded to whole rows, 1,402.38 um. The die width is four times that,
5,609.76 um, and the 99.84 um that the row of columns leaves over goes to the west
and east strips.

.. list-table::
   :header-rows: 1

   * - column
     - from x (um)
     - width (um)
   * - west strip (ring node)
     - 0
     - 49.92
   * - tile 0
     - 49.92
     - 1,152.48
   * - channel
     - 1,202.40
     - 30
   * - tile 1
     - 1,232.40
     - 1,152.48
   * - centre column
     - 2,384.88
     - 840
   * - tile 2
     - 3,224.88
     - 1,152.48
   * - channel
     - 4,377.36
     - 30
   * - tile 3
     - 4,407.36
     - 1,152.48
   * - east strip
     - 5,559.84
     - 49.92

SRAM placement
--------------

The SRAMs are narrower than a tile (784.48 um for a pixel SRAM, 702.83 um for a
bank). Each pair stands on the side of its column away from the centre column, so
the 368 to 450 um of the column next to the centre stay open on every layer. That is
where the buses of the column and of the one beyond it turn into the centre, and it
is the only place in a band where they can change rows.

All pins of the kit's SRAMs lie on one long edge, and both SRAMs of a pair face the
spine with it: the banks in MX with their pins on the top edge, the pixel SRAMs in
R0 with their pins on the bottom edge. The SRAM next to the spine then puts its
registers and its wires straight into the spine, and the pin channel between the two
carries the other SRAM's alone. With the pins of a pair facing each other, one
50 um channel held 300 registers and 440 tie cells of two banks and let their 300
wires out at its ends, and the router's probe found that channel at 378% of its
tracks. The orientation is found from the macro's LEF by the floorplan script, and
SRAMs stay in R0 or MX, never rotated.

Keep-outs
---------

Rows are cut 10 um around every macro, so no standard cell stands within 10 um of
an SRAM or a tile. The channels between tiles 0 and 1 and between tiles 2 and 3
have no rows and a hard placement blockage, so they carry wires only.

The pin and capture registers of every SRAM, with the clock gates that clock them,
stand in a strip 30 um deep in front of the SRAM's pin edge, 10 um off the macro: in
the pin channel for the SRAM away from the spine, at the bottom or the top of the
spine for the other one. Each strip is a placement region named after its SRAM. Left
free, the placer drew these registers up to 1.5 mm towards the logic in the centre,
so that the 5.3 ns read reached its capture register over a long wire, and each pin
and its register crossed the spine on two wires. Every cell that a later stage puts
on an SRAM pin (tie cells for the constant inputs, hold buffers, the read enable's
inverter) joins the same region before it is legalized, since cells outside a region
are kept out of it.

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
     - 30

The SRAM straps are 30 um apart for each supply (15 um between VDD and VSS), which
still crosses every SRAM with four to five straps of each. At half that pitch they
took a third of the Metal5 tracks over the SRAMs, the only tracks there that run
east and west.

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
are stitched by location after the first global placement, once the broadcast
registers have their copies (see :doc:`clocking`). The tile has two chains, chain 0
through the western half and chain 1 through the eastern half, each a serpentine
through 40 um bands from the centre outwards, with both of its ports at the north
centre. At the top, the core flip-flops are split into eight groups by x, from west
to east. Chain ``k`` runs through group ``k`` and then through chain ``k mod 2`` of tile
``k div 2``, so chains 0 to 7 are within 10% of each other. Chain 8 holds the ring
node's flip-flops in ``ring_clk`` alone. Every chain stays in one clock, so no
lockup latch is needed.

A chain that ends at a port ends on a flip-flop with a reset, so that the scan output
is known from reset on in function mode, where the four-state check reads it, and
never on a synchronizer's first stage. The stitching moves the nearest such
flip-flop to the end. Chains 0 to 7 end in the tiles, so the tile's two chains end
that way.

RTL freeze
----------

The RTL is frozen at commit d239698, the last change to ``rtl/``. From there on
the outline is fixed from the measured figures above: a tile cell area of
305,211 um2 with scan flip-flops (15,915 cells, 2,777 flip-flops), a tile of
1,152.48 by 464.94 um at 58% utilization, and a top die of 5,609.76 by
1,402.38 um at 4:1. Later changes to the RTL need a reason from a report, a
review or a failing test, and move the outline only through this derivation.
