Floorplan: the outline frozen in the settings
=============================================

The tile floorplan used to solve its outline from the synthesized cell area on every
build, and the top took the tile's size from its LEF and rounded its die from the
column stack. The outline therefore followed the netlist, although it is frozen at
RTL freeze and the specification's limits now hold both dies. The derivation was far
more sensitive than the utilization target. With the present tile at 305,211.1 um2 of
cells, the core width sits 9.9 um2 below the step to 2,398 sites:

.. list-table::
   :header-rows: 1

   * - tile cell area
     - tile (um)
     - top die (um)
     - tile 0 at x (um)
   * - 305,211 um2 (present)
     - 1,152.48 x 464.94
     - 5,609.76 x 1,402.38
     - 49.92
   * - 10 um2 more
     - 1,152.96 x 464.94
     - 5,609.76 x 1,402.38
     - 48.96
   * - 0.87% less (120 rows)
     - 1,152.00 x 461.16
     - 5,594.40 x 1,398.60
     - 43.20

The figures are those of the old derivation worked through by hand for each area.
Every tile and SRAM of the top moves in x in the second row, and the die itself
changes in the third. Nothing failed in either case.

Fix
---

The tile's die (1,152.48 x 464.94 um), the top's die (5,609.76 x 1,402.38 um), the
tile size that the top expects and the west edges of the four tile columns (49.92,
1,232.40, 3,224.88 and 4,407.36 um) are now constants in the layout settings of each
level. The tile floorplan measures the cell area and stops with an error when the
frozen core would be used outside 58% +/- 0.5 points (302,590 to 307,852 um2). The
top floorplan stops when the tile's LEF differs from the frozen tile, when the
column stack (banks, spines, tile, pixel SRAMs, halos) no longer rounds to the frozen
die height, or when the column edges no longer leave the 30 um channels and the
840 um centre column. ``scripts/check_floorplan.py`` compares the DIEAREA of both
levels, the tile's LEF size and the x of every tile with the same constants, and
``make check-floorplan`` runs it on two new bad outlines under ``tests/floorplan``:
a tile one site wider, and the 120-row top with its tile view.

Same outline, same floorplan
----------------------------

We copied the synthesized netlists of both levels and the routed tile's hand-off
views from the signed-off build into a build folder of our own and ran the tile and
top floorplans there (4 threads, synthesis and the tile's back end taken as built),
then ``make check-floorplan``, which places both levels first. The floorplans
reported:

.. code-block:: text

   floorplan: cells 305211 um2, core 1150.56 x 457.38 um, die 1152.48 x 464.94 um, utilization 58.0%
   floorplan: die 5609.76 x 1402.38 um, tiles 1152.48 x 464.94 um at y 514.08, centre column from x 2384.88

Every file that the two floorplan and the two placement stages wrote is byte for byte
the same as in the signed-off build, so the DIEAREA, the rows, every macro placement,
every pin and the power grid are unchanged:

.. list-table::
   :header-rows: 1

   * - file
     - derived outline
     - frozen outline
   * - tile ``floorplan.def`` and ``floorplan.odb``
     - 121 rows of 2,397 sites, 237 pins
     - identical
   * - top ``floorplan.def`` and ``floorplan.odb``
     - 4 tiles and 16 SRAMs fixed, 165 pins
     - identical
   * - tile ``place.def``
     - 58.0% at the floorplan, 60.8% placed
     - identical
   * - top ``place.def``
     - 9 chains, within 0.1%
     - identical

The floorplan check then passed on both placed levels and refused all four bad
cases, the new ones on their outline:

.. code-block:: text

   MISS  outline: die from (0.00, 0.00) to (1152.96, 464.94) um, frozen at 1152.48 x 464.94 um
   check_floorplan: tile tests/floorplan/wide_tile.def refused on its outline, as it must be
   MISS  outline: die from (0.00, 0.00) to (5594.40, 1398.60) um, frozen at 5609.76 x 1402.38 um
   MISS  outline: the tile's LEF is 1152.00 x 461.16 um, frozen at 1152.48 x 464.94 um
   MISS  outline: tiles at x 43.20, 1225.20, 3217.20, 4399.20 um, frozen at 49.92, 1232.40, 3224.88, 4407.36 um
   check_floorplan: top tests/floorplan/short_top.def refused on its outline, as it must be

Each of the floorplans' own stops was seen once, on a copy of the settings or of the
tile view with one value changed. Each stage ended with an error and wrote no
database:

.. code-block:: text

   floorplan: utilization 58.00% of the frozen 1152.48 x 464.94 um tile is outside 59.0% +/- 0.5
   floorplan: the tile's LEF gives 1152.96 x 464.94 um, the frozen tile is 1152.48 x 464.94 um
   floorplan: the column stack needs a die 1406.16 um high, the frozen die is 1402.38 um
   floorplan: columns at x 49.92 1232.40 3224.88 4407.36 leave gaps of 30.00 840.00 30.00 um (wanted 30.00 860.00 30.00) and end strips of 49.92 49.92 um

The first case moves the target rather than the cells, since no netlist of another
size was synthesized for it. Clock tree, routing and sign-off were not run again,
because their inputs are byte for byte those of the signed-off layouts. The changed
settings still change the stages' input hashes, so the next build reruns every layout
stage from the floorplans on.
