Top: centre column and spine margins
====================================

The centre column and the two spines were sized before the top was routed: the column
from about 674,000 um2 of logic, the spines from trial global routes at a track
density that leaves no margin (768 tracks for about 800 nets in the south band, 595
for about 600 in the north band). Counted from the signed-off top, 879,919 um2 of
cells less the plan's 179,100 um2 of register strips would need an 858 um column at
0.6, and the routing stage's global route still ends with overflow. We measured both
on the routed top of the signed-off build, with ``scripts/floorplan_figures.py``
(``area`` and ``spines``) on its final DEF. Nothing was run again.

Centre column
-------------

.. code-block:: text

   standard cells: 50990 cells, 878,161 um2 (fill, decap and antenna cells left out)
     centre column: 515,262 um2
     register strips (regions in front of the SRAMs): 198,327 um2
     north band outside the column: 106,560 um2
     south band outside the column: 57,852 um2
   centre column x 2384.88 to 3224.88 um: rows 1,133,008 um2, cells 515,262 um2, density 0.455

The 323 antenna diodes make up the rest of the 879,919 um2. The strips hold
19,227 um2 more than the plan's figure, 16,047 um2 of it hold cells on SRAM inputs.
Of the 164,572 um2 of logic outside both the column and the strips, 53,951 um2 stand
within 100 um of the column's edges (mostly the sequencer's logic next to the SRAMs
of columns 1 and 2), and 110,621 um2 further out: 22,277 um2 of broadcast copies
beside their tiles, about 24,000 um2 of repair and slew buffers along the spines, and
hold cells and clock buffers beside their loads.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - routed top
   * - logic outside the strips
     - 674,000 um2
     - 679,834 um2
   * - logic in the column and within 100 um of it
     -
     - 569,213 um2
   * - column needed at 0.6 for that logic
     - 824 um
     - 703 um
   * - density of the 840 um column
     - 0.6 planned
     - 0.455 (0.502 with the logic next to it)

The column holds its logic with a margin of about 110,000 um2 (19%) at 0.6, and all
logic outside the strips would fill it to 0.600. The column stays at 840 um.

Spines
------

A cut at x through a band counts the nets and the routed east-west wires that cross
it, against the tracks at 0.42 um pitch on Metal3 and Metal5, less the SRAM straps,
and the same after the router's adjustments (0.5 on Metal3, 0.15 on Metal5). Over an
SRAM only Metal5 is open. The tightest cuts pass through the SRAMs of columns 1 and 2,
just short of the open part next to the centre column:

.. code-block:: text

   cut x 1900.00 um, south band y 0.00 to 514.08 um: open height 240.14 um, SRAMs 273.94 um;
       761 nets cross; wires Metal1 15/-, Metal3 344/571, Metal5 405/1138;
       horizontal 749 of 1709 tracks, 44%; of 1253 after the router's adjustments, 60%;
       Metal5 wires over the SRAMs 152
   cut x 2000.00 um, north band y 979.02 to 1402.38 um: open height 185.80 um, SRAMs 237.56 um;
       583 nets cross; wires Metal1 4/-, Metal2 1/-, Metal3 247/442, Metal5 360/931;
       horizontal 607 of 1373 tracks, 44%; of 1012 after the router's adjustments, 60%;
       Metal5 wires over the SRAMs 100

.. list-table::
   :header-rows: 1

   * - cut
     - nets
     - open-row wires of adjusted tracks
     - band wires of adjusted tracks
   * - south, x = 1,900 um (column 1)
     - 761
     - 597 of 771 (77%)
     - 749 of 1,253 (60%)
   * - south, x = 3,710 um (column 2)
     - 763
     - 598 of 771 (78%)
     - 757 of 1,253 (60%)
   * - north, x = 1,900 um
     - 539
     - 466 of 597 (78%)
     - 559 of 1,012 (55%)
   * - north, x = 2,000 um
     - 583
     - 507 of 597 (85%)
     - 607 of 1,012 (60%)
   * - north, x = 3,600 um
     - 550
     - 463 of 597 (78%)
     - 584 of 1,045 (56%)
   * - centre column's west edge, south and north
     - 974, 695
     - open band, 954 and 701 wires
     - 58%, 52%
   * - channels between tiles, south and north
     - 381 to 401, 362 to 395
     - open band
     - 23% to 32%

The margin is 22% of the adjusted open-row tracks in the south band and 15% in the
north band, and 40% of each band with Metal5 over the SRAMs, of which the router uses
a fifth to a third. Metal3 is the fullest layer: 344 wires on the 571 tracks of the
south band's open rows, 60% of them and 120% of its share in the global route. The
routing stage's global route ends with 1,551 tracks of overflow on 1,410 gcell edges,
1,118 of them on Metal3, and its tightest spot is 109% at (1,728, 1,094) um over the
pin edge of pixel SRAM 2. The detailed route ends with no violation.

Not checked: the count takes a wire as crossing a cut where one of its east-west
segments spans it, so a net that crosses on two layers counts twice among the wires
and once among the nets. Vias and vertical layers are left out of the track count.
