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

The outline was derived once, at RTL freeze, from the measured tile and the macros'
LEF, and it is frozen since. The tile's die, the top's die and the west edges of the
four tile columns are constants in the layout settings, and the floorplan scripts place
everything else from them and from the macros' LEF.

Tile outline
------------

The tile was sized at RTL freeze from its measured cell area, with every flip-flop
counted at the size of its scan twin, at 58% utilization. Its aspect follows from the
top's 4:1 die. The column around a tile adds 936.5 um of height:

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
``W = H + 696.5``, and the utilization needs ``W H = A / 0.58``. We solved for ``H``,
rounded it to whole rows of 3.78 um and took ``W`` in whole sites of 0.48 um.

At RTL freeze ``A`` was 305,211 um2 (15,915 cells, of which 2,777 are
flip-flops), so the core needed 526,226 um2. That gave 121 rows (457.38 um) and a
core width of 2,397 sites (1,150.56 um). The die adds two sites on each side and one
row at the top and bottom, which keeps the rails inside the die, for a tile of
1,152.48 by 464.94 um.

The tile floorplan no longer solves for the outline. It measures ``A`` and stops with
an error when the frozen core of 526,243 um2 would be used outside 58% +/- 0.5
points, that is, outside 302,590 to 307,852 um2 of cells. The derivation was far
more sensitive than that: 10 um2 more cells gave 2,398 sites and a tile of
1,152.96 um, which moved every tile and SRAM of the top in x, and 0.87% less gave
120 rows and a die of 5,594.40 by 1,398.60 um. ``scripts/check_floorplan.py`` holds
the DIEAREA of both levels, the size in the tile's LEF and the x of every tile to the
frozen constants, and the tile to 58% within half a point.

Centre column
-------------

The centre column holds the top's logic other than the registers in front of the
SRAMs. The routed top has 878,161 um2 of standard cells (fill, decap and antenna cells
aside). Of these, 198,327 um2 stand in the register strips (see Keep-outs), hold cells
included, which leaves 679,834 um2 of logic. The column's rows between the edge halos
are 840 by 1,348.8 um, 1,133,008 um2, so at the placement density of 0.6 the column
holds 679,805 um2, just the logic outside the strips.

Not all of that logic belongs in the column, and the placer does not put it there:

.. list-table::
   :header-rows: 1

   * - where, in the routed top
     - cell area (um2)
   * - centre column
     - 515,262
   * - within 100 um of the column's edges, in the bands (mostly the sequencer's
       logic next to the SRAMs of columns 1 and 2)
     - 53,951
   * - further out (broadcast copies beside their tiles, repair and slew buffers along
       the spines, hold cells and clock buffers beside their loads)
     - 110,621
   * - register strips
     - 198,327

The column itself stands at a density of 0.455. With the logic within 100 um of its
edges, 569,213 um2, it would stand at 0.502, and at 0.6 that logic needs a column of
703 um. The 840 um column therefore has a margin of about 110,000 um2 (19%) over the
logic that gathers around it, and all 679,834 um2 outside the strips would fill it to
0.600. We keep 840 um. The plan's first estimate (819,500 um2 placed, of which
179,100 um2 in the strips, plus 5% for the clock tree and hold repair) was short by
about 6,000 um2 of logic and 19,000 um2 of strips, mostly hold cells (see
:doc:`clocking`).

The first floorplans kept the 400 um of the plan, which holds less than half of
that. The logic then spread into the spines of columns 1 and 2, right where the
buses of the outer columns squeeze past the centre, and the trial routes of
the run record "Top: routability at global route" overflowed there first. The figures
above are in the run record "Top: centre column and spine margins".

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

At that height the estimate leaves no margin (768 tracks for about 800 nets in the
south band, 595 for about 600 in the north band), so we measured the routed top. The
tightest cuts are those through the SRAMs of columns 1 and 2, just short of the open
part next to the centre column. There every wire of the outer column and of the
SRAMs to the west or east must pass. We counted the nets and the routed east-west
wires that cross each cut, and the tracks that the band offers there (0.42 um pitch
on Metal3 and Metal5, the SRAM straps taken off, the router's adjustments of 0.5 on
Metal3 and 0.15 on Metal5):

.. list-table::
   :header-rows: 1

   * - cut
     - nets crossing
     - wires in the open rows (Metal3 + Metal5)
     - open-row tracks, after adjustment
     - Metal5 wires over the SRAMs
     - whole band, wires of adjusted tracks
   * - south, x = 1,900 um
     - 761
     - 344 + 253
     - 771 (77%)
     - 152 of 482
     - 749 of 1,253 (60%)
   * - south, x = 3,710 um
     - 763
     - 338 + 260
     - 771 (78%)
     - 159 of 482
     - 757 of 1,253 (60%)
   * - north, x = 2,000 um
     - 583
     - 247 + 260
     - 597 (85%)
     - 100 of 416
     - 607 of 1,012 (60%)
   * - north, x = 3,600 um
     - 550
     - 227 + 236
     - 597 (78%)
     - 121 of 448
     - 584 of 1,045 (56%)

The margin of the spines is therefore 22% of the open-row tracks in the south band
and 15% in the north band, and 40% of each band with Metal5 over the SRAMs, which the
router uses for a fifth to a third. Metal3 is the fullest layer. In the open rows it
carries 344 wires on 571 tracks, 60% of them but 120% of the share that the global
route allows it. Of the 1,551 tracks of overflow that the global route of the routed
top still reports, 1,118 are on Metal3, and the tightest spot is 109% at
(1,728, 1,094) um over the pin edge of pixel SRAM 2. The detailed route resolves them
with no violation. A change that
adds wires to a spine should be judged against these figures. The measurement is in
the run record "Top: centre column and spine margins".

Top outline and columns
-----------------------

The rows of a column, south to north, with the frozen tile:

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
and east strips. The top floorplan rebuilds this stack from the macros' LEF and the
spine settings and stops unless it gives the frozen die height, and it checks that the
frozen column edges below leave the channels and the centre column.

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

In the routed top the 16 strips cover 356,954 um2 and hold 198,327 um2 of cells, a
density of 0.56:

.. list-table::
   :header-rows: 1

   * - cells in the strips
     - count
     - area (um2)
   * - pin and capture registers
     - 2,188
     - 139,346
   * - tie cells of the constant SRAM inputs
     - 3,678
     - 26,693
   * - hold cells, 1,481 of them on SRAM inputs (16,047 um2)
     - 1,951
     - 19,795
   * - other buffers and inverters
     - 987
     - 10,068
   * - clock gates and other logic
     - 92
     - 2,424

Hold repair puts 1,786 cells (18,454 um2) on the SRAM inputs in all, so 305 of them
(2,407 um2) stand outside the strips, next to them. The reason is in :doc:`clocking`.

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
outside the tile. Inside, a port path is a pin, a buffer (and on an input, often a
hold cell) and the boundary register near the pin. Outside, the ports differ a great
deal. The operands, the cosine and sine bus and the accumulation controls come from
registers that are copied beside each tile (see :doc:`clocking`). The pair data
``rot_x`` and ``rot_y``, on the other hand, come from the capture register beside
whichever of the eight banks holds the element, through the 8-way multiplexer in the
centre column, so the wire from bank 7 (x = 4,857 to 5,560 um) to the south pins of
tile 0 (x = 50 to 1,202 um) is 3.7 to 5.5 mm long. ``out_data`` runs back over the
same distance to the write registers of the banks, and the core reset comes from the
top's synchronizer through a tree that spans the die.

Both sides are measured at the slow corner with sign-off's maximum-RC parasitics,
the corner at which both levels are signed off. The back end's nominal extraction
reads the 5 mm wires up to 0.46 ns faster. The outside delay of an input is its
arrival at the tile pin after the tile's register clock, which is the clock at the
tile's ``clk`` pin plus the mean of the view's clock tree path (0.94 ns). For an
output it is the period less the slack and less the time from that clock to the pin.
``make check-tile-port-budget`` measures it at every pin of every tile and fails
where a group exceeds its budget. The inside is what the tile's own sign-off uses:
the period less the budget and less the tile's slack on that group, setup time and
uncertainty included.

.. list-table::
   :header-rows: 1

   * - ports
     - outside, worst of three top layouts (ns)
     - budget outside / inside (ns)
     - inside used by the tile (ns)
   * - ``acc_*``, ``rot_cs_*``
     - 3.66
     - 5.0 / 2.5
     - 1.15
   * - ``rot_x``, ``rot_y``, ``rot_valid``, ``rot_pair``, ``rot_dir``
     - 5.92
     - 6.2 / 1.3
     - 1.11
   * - ``out_data``, ``out_valid``
     - 6.01
     - 6.3 / 1.2
     - 0.94
   * - ``rst_n``
     - 4.76
     - 5.0 / 2.5
     - 1.80
   * - ``scan_*``, ``test_mode``
     -
     - a quarter of the period / three quarters
     -

The three layouts are the release 1.0 top and the first two tops laid out for this
split (the pairs and results first at 6.0 ns, then as above). The worst path of a
group moved between them by up to 0.6 ns as the top's placement changed, from
``rot_y`` to ``rot_x`` and from tile 0 to tile 3. The inside was measured on two
tiles, at 6.0 / 1.5 ns and at this split. The split leaves the outside at least
0.24 ns over the worst seen (0.28 ns on the pairs, 0.29 ns on the results) and the
inside at least 0.19 ns over what the tile used.

The pair inputs need their 1.1 ns for a buffer on a 40 fF wire, a hold cell (the
minimum input delay is 0), the scan flip-flop's 0.32 ns setup time and the 0.225 ns
uncertainty, and the result outputs for the clock to output of the boundary register
and its port buffer. The operands and the reset keep two thirds of the period
outside. The reset tree inside the tile reaches every register, so it keeps 2.5 ns.

The inside is repaired to these budgets by the tile's own flow, and the tile's ECO
stage repairs setup on the extracted wires to 0.2 ns, which covers the 0.18 ns by
which sign-off read inner paths slower than the finishing stage. The outside is
repaired by no tool against a budget, since the top is timed with the tile's view,
which passes whatever split the two levels use. The budget check therefore holds
every build of the top to the tile's budgets, and a top that exceeds one fails
``make checks``. The figures of the release build are in its run record.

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

The RTL was frozen at commit d239698, and the outline with it: a tile of 1,152.48
by 464.94 um, measured at 305,211 um2 of cells with scan flip-flops (15,915 cells,
2,777 flip-flops) at 58% utilization, and a top die of 5,609.76 by 1,402.38 um at
4:1 with its tile columns at x = 49.92, 1,232.40, 3,224.88 and 4,407.36 um. The
specification's limits hold the same die areas and the aspect. A later change of the
RTL needs a reason from a report, a review or a failing test, and it must fit the
frozen outline. A tile that leaves the utilization band stops at its floorplan, and
the top's floorplan stops when the tile's LEF, the column stack or the columns no
longer fit the constants. The outline itself changes only as a change of the
architecture, with its own review. The RTL changed once since, at commit 2e13912,
when four register bits of the angle pipeline that synthesis had found constant were
removed (finding B1 of :doc:`design_review`). Only the top was synthesized again, and
its floorplan held.
