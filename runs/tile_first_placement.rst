Tile: first floorplan and placement
===================================

This run fixed the tile's outline and showed that the tile meets its clock at
placement with its port budgets. The netlist was the first synthesis of the full tile
RTL, 15,915 cells with 2,777 flip-flops.

Outline
-------

With every flip-flop at its scan twin's size, the cells take 305,211 um2, so 58%
utilization needs a core of 526,226 um2. The 4:1 die and the column around the
tile give ``W = H + 681.5`` (see the floorplan document), which gives a core of
1,141.44 by 461.16 um (122 rows) and a die of 1,143.36 by 468.72 um. The floorplan
log line::

   floorplan: cells 305211 um2, core 1141.44 x 461.16 um, die 1143.36 x 468.72 um, utilization 58.0%

Placement
---------

Timing-driven global placement, chains by location, design repair, detailed
placement and setup repair with a 0.1 ns margin, on 4 threads in 10 s. The worst
setup paths are inside the multipliers, with 0.95 ns to spare::

   0.95 g_multiplier[2].u_multiplier.low_carry_q -> g_multiplier[2].u_multiplier.product[40]
   0.97 g_multiplier[2].u_multiplier.low_carry_q -> g_multiplier[2].u_multiplier.product[36]
   0.99 flip_stage2 -> out_data[20]

.. list-table::
   :header-rows: 1

   * - figure
     - floorplan
     - placed
   * - standard cells
     - 15,915
     - 17,647
   * - cell area (um2)
     - 305,211
     - 317,841
   * - utilization
     - 58.0%
     - 60.4%
   * - worst setup slack (ns)
     -
     - 0.95
   * - worst hold slack, ideal clocks (ns)
     -
     - 0.20
   * - global placement overflow
     -
     - 0.099

Both chains were stitched, with 1,388 and 1,389 flip-flops, and the placed netlist
was proved equal to the RTL by the equivalence check with ``scan_en`` held at 0.

Not checked here: the clock tree (clocks are ideal), routing, parasitics from
extraction and the fast corner. The minimum pulse width at the gated clock pins fails
with ideal clocks, because each clock gate drives its registers without a tree.
That check is left to the clock tree stage.
