Top: routability at global route
================================

The placed top would not route: the global route of the newest placement ended with
55,559 of overflow, and our own global route of the same database, without the clock
tree, with 76,398, 14% of the die over capacity and up to 381% at (2016, 216) um, in
the pin channel between banks 2 and 3. We looked for the cause in the congestion map,
in the nets that cross each channel and in the tracks that a channel offers, and
judged every change by a global route of the placed design with the flow's layer
adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above). Overflow below is the
router's total against the adjusted capacity.

Where the wires go
------------------

Summed in bands of 50 um, four fifths of the overflow was east and west (Metal3 and
Metal5), in the south spine and the bank pin channels of columns 1 and 2, and over
the pixel pin channels and the north spine of the same columns. Columns 0 and 3 were
nearly clean. Every bus of the top runs between an SRAM or a tile and the centre
column, and the tiles close Metal1 to Metal5, so east-west wires have only the two
bands above and below the tile row. Inside a band an SRAM leaves only Metal5 across
it, and a net reaches that only through TopMetal1. The router used at most a third of
the Metal5 tracks over the SRAMs and filled the spines and channels.

At the west edge of the centre column the south band must carry the eight bank ports
of that side (about 75 wires each) and the south pins of tiles 0 and 1 (103 each),
about 800 nets. The route of the old placement used 1,284 tracks at that cut against
about 1,020 in the band, 540 of them on the open rows of the spine, the channel and
the halo.

Causes and fixes
----------------

1. **Crosstalk buffering.** The layout tool's repairs also cure nets into and over
   hardened blocks against crosstalk, which no limit asks for (3,592 "long wires",
   271 nets "into or over blocks that need sharper edges"). That took 18,328
   buffers in repair_design and 17,674 more in setup repair, strung along every spine
   net. With those cures off (a setting of the layout tool, in the hooks under
   ``tools/``) the same floorplan placed with 5,600 buffers instead of 31,000, a setup
   slack of +0.39 ns instead of +0.13 ns, and 27,086 of overflow instead of 76,398.
   The smallest-buffer bar stays, and no maximum wire length is set.
2. **Registers far from their SRAMs.** The pin and capture registers of bank 0 stood
   up to 1.5 mm from it, between x = 977 and 2,603 um, drawn by the logic in the centre,
   so that every SRAM pin and its register crossed the spine on two wires. They now
   stand in a region 30 um deep in front of their SRAM's pins, and every cell that a
   stage puts on an SRAM pin (tie cells, hold buffers, the read-enable inverter) joins
   that region. Before this, the 3,400 tie cells of the SRAMs' constant pins stood in
   the spine, outside the regions, and 115 tie wires crossed the centre edge alone.
3. **SRAM pairs facing each other.** Both SRAMs of a pair put their pins into one 50 um
   channel, with 300 registers and 440 tie cells for 21,000 um2 of rows, and 300 wires
   left it at its ends. Both now face the spine, so the channel serves one SRAM.
4. **Centre column too small.** The plan's 400 um centre column holds about 300,000 um2
   at the placement density, but the top's logic outside the register strips is
   640,000 um2 placed and 674,000 um2 routed. The rest spread into the spines of
   columns 1 and 2, where the buses of the outer columns squeeze past. The column is
   now sized from the measured area, 840 um.
5. **SRAMs next to the centre.** The SRAMs stood on the side of their column towards
   the centre, so they closed Metal2 to Metal4 exactly where all buses turn into the
   centre column. They now stand on the far side, and the 368 to 450 um of each column
   next to the centre are open on every layer.
6. **Spines too low.** With all of the above, 120 and 90 um spines still left about
   3,000 of overflow in the spines of columns 1 and 2. Taller spines closed it; a wider
   centre column, a lower placement density, a lighter Metal3 adjustment, more
   routing iterations and timing-driven room for routes did not (table below).
7. **SRAM straps.** The Metal5 straps over the SRAMs stood every 7.5 um (VDD and VSS
   at a pitch of 15 um each) and took a third of the only east-west tracks there. Their
   pitch is now 30 um.

Trials
------

All on the same top netlist (35,272 cells), placed and globally routed on 4 threads
without the clock tree. Spines are south and north.

.. list-table::
   :header-rows: 1

   * - floorplan
     - setup slack at placement (ns)
     - standard cells
     - overflow
   * - the flow as it was (pins facing, SRAMs inner, 400 um centre, spines 100 and 60)
     - +0.13
     - 69,399
     - 76,398
   * - crosstalk cures off
     - +0.39
     - 44,354
     - 27,086
   * - and SRAMs facing the spine, register regions, kit Liberty for the pixel SRAM
     - +0.63
     -
     - 69,805
   * - and the tie cells in the regions
     - +0.30
     - 44,171
     - 48,994
   * - and a centre column of 800 um (die widened)
     - +0.32
     - 44,497
     - 16,799
   * - the same, logic in the spines kept under 30% by partial blockages
     - +0.57
     -
     - 28,913
   * - 400 um centre, spines 200 and 120 (die 5,760 by 1,440 um)
     - +0.33
     -
     - 26,632
   * - 800 um centre, spines 140 and 80
     - +0.63
     -
     - 10,553
   * - 840 um centre, SRAMs on the far side
     - +0.52
     - 46,023
     - 8,381
   * - and spines 120 and 90
     - +0.33
     - 45,559
     - 3,022
   * - the same, Metal3 adjusted by 0.45 / 150 routing iterations
     - as above
     - as above
     - 2,900 / 3,022
   * - the same, density 0.5 / routability-driven placement
     - +0.54 / +0.33
     -
     - 2,263 / 3,022
   * - the same, centre 900 / 960 um
     - +0.64 / +0.53
     -
     - 3,037 / 3,707
   * - 840 um centre, spines 140 and 100
     - +0.62
     -
     - 2,918
   * - spines 150 and 100, SRAM straps at 30 um
     - +0.56
     -
     - 1,372
   * - spines 160 and 110, SRAM straps at 30 um
     - +0.36
     - 45,547
     - 472
   * - spines 180 and 120
     - +0.31
     - 45,523
     - 310
   * - **the flow now**: tile re-derived, 840 um centre, spines 170 and 115, SRAMs on
       the far side and facing the spine, straps at 30 um, register copies
     - +0.64
     - 45,759
     - 550

The outline follows from these in the floorplan document. The die grows from 5,110.56
by 1,277.64 um to 5,609.76 by 1,402.38 um (4:1, 20% more area), and the tile becomes
1,152.48 by 464.94 um at the same 58%.

After the clock tree, the routing stage's global route ends with 1,179 of overflow
against the adjusted capacity, every one of it on a gcell edge that still has free
tracks, and no part of the die over its real tracks::

   Total          3522343       1102977           31.31%             4 /  4 / 1179
   [INFO GRT-9011] Tightest area (1598.4, 1094.4) (1627.2, 1123.2) um: 111% of what
   detailed routing can fill; 0.0% of the die is above 100%.

Detailed routing then ended with no marker (see :doc:`top_route`).

Not done
--------

The trials are single placements with the default seed, so differences of a few
hundred in overflow are within the noise. We did not try the tiles mirrored, nor a
bank pair split across columns, nor a change of the RTL's crossbar that would shorten
the buses.
