Integration notes
=================

The engine is handed over as one hard macro, ``pca_top``, which contains four
copies of the hardened tile ``pca_tile`` and 16 kit SRAMs. This chapter is for
whoever places it on the chip. The status of every view (signed off or not)
is in the README's table, and what is still open is in ``signoff/pending``.

Views
-----

``make handoff`` rebuilds every view from a clean checkout into
``build/handoff/``. Nothing in that folder is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - from
   * - layout
     - ``pca_top.gds``, ``pca_tile.gds``
     - the finishing stage; the top's GDS holds the tile's and the SRAMs' cells
   * - abstract
     - ``pca_top.lef``, ``pca_tile.lef``
     - the finished databases
   * - timing
     - ``pca_top_{slow,typ,fast}.lib``, ``pca_tile_{slow,typ,fast}.lib``
     - one session a corner, from an SDC without the port driving cells
   * - netlist
     - ``pca_top.v``, ``pca_tile.v``
     - the finished databases, with scan and the clock trees
   * - parasitics
     - ``pca_top_{slow,typ,fast}.spef``, ``pca_tile_{slow,typ,fast}.spef``
     - extraction of the finished databases
   * - constraints
     - ``pca_top_func.sdc``, ``pca_top_shift.sdc``
     - ``constraints/``

The corners are the kit's: slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
(1.32 V, -40 C). The SRAM views are the kit's own and are not copied.

Outline and pins
----------------

The die is 5,609.76 by 1,402.38 um (4:1), derived in :doc:`floorplan`. Its long
north edge abuts the front end and its long south edge faces the compressor
across a channel. Neither long edge can move.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - north, centre
     - ``clk``, ``rst_n``, ``pix_tdata``, ``pix_tvalid``, ``pix_tuser``,
       ``pix_tready``
   * - south, centre
     - ``res_tdata``, ``res_tvalid``, ``res_tlast``, ``res_tready``
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``ring_sdi``, ``ring_shift``,
       ``ring_capture``, ``ring_update``, ``ring_sdo``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``

Port budgets
------------

Every budget counts from the mean clock arrival at the engine's registers, and
every port has a buffer at the pin. Drivers are taken as ``sg13g2_buf_4`` and
loads as 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the engine
   * - ``pix_*``
     - 3.0 ns in and out
   * - ``res_*``
     - 3.4 ns in and out
   * - ``ring_*``
     - 18 ns each way, against ``ring_clk``
   * - ``scan_*``, ``test_mode``
     - a quarter of the period
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous; held low for at least 160 ns (:doc:`interface`)

Clocks
------

``clk`` is 7.5 ns in function mode and 40 ns in scan shift. ``ring_clk`` is
40 ns and asynchronous to ``clk``. Both trees are inside the macro, so the
chip sees one clock pin each. :doc:`clocking` describes the trees.

Power
-----

The top's supply pins are its TopMetal1 straps, which run north and south
across the whole die. The chip's TopMetal2 grid should drop onto them along
their length; TopMetal2 itself is free of the engine's wires. The engine
routes signals on Metal1 to TopMetal1. The requirements' 3% of static drop
per rail is shared between the levels, since their drops add: 2% from the
top's TopMetal1 pins down to the tiles' Metal5 pins and the top's cells, and
1% inside each tile. Both shares are measured from the engine's own supply
pins, so the chip's grid must deliver the supply at those pins.

The top's drop is judged with the supply fed only where a chip grid crosses the
TopMetal1 straps: TopMetal2 straps running east and west, one of each net every
100 um (VDD at y = 25 um, VSS 50 um above it), each with a via onto every
TopMetal1 strap of its net that it crosses. ``make feed-points`` writes those
crossings (1,608 for VDD and 1,596 for VSS) from the routed DEF into
``signoff/pca_top.feed.toml``. A chip grid with a coarser pitch than 100 um
must be checked again with its own crossings.

Scan
----

Nine chains: chains 0 to 7 in ``clk``, each through a top segment and then one
tile chain, and chain 8 in ``ring_clk``. ``scan_en`` = 1 and ``test_mode`` = 1
shift; both clocks then run at 40 ns.
