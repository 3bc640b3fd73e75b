Top clock tree: tile insertion delay and the SRAM branch
========================================================

The top's tree has three kinds of sinks: the top's own registers, the 24 clock
pins of the 16 SRAMs, and the ``clk`` pins of the four tiles. We ran the clock
tree stage on the placed top (setup slack -0.05 ns at placement, 6,774 sinks on
``clk``) and measured the mean register arrival, the SRAM clock pins and the tile
clock pins at the slow corner. The figures below are on estimated wires.

Tile views from placement
-------------------------

A first try took the tile's timing views from its placed database. Their clock
tree path is 0 ns, so the tree builder had nothing to subtract and placed the
tile pins level with the top's registers (2.57 to 2.76 ns against a mean of
2.73 ns). The routed tile needs 0.96 ns from its pin to its registers at the
slow corner, so the tile's boundary registers would have come about a
nanosecond after the top's, on every path across the spines.

The top's stages now read the views of the routed tile, whose Liberty carries
the insertion delay. With these the tile pins came at 1.54 to 1.60 ns against
a mean of 2.55 ns, which puts the tile registers within 0.05 ns of the top's.
The top's synthesis, floorplan and placement still read the placed views.

SRAM branch
-----------

The SRAM clock pins get a latency of -0.7 ns before the tree is built, and the
tree builder turns it into skew on those pins and then drops it. Without a
latency the tree builder clocks the SRAMs with the registers.

.. list-table::
   :header-rows: 1

   * - arrival at the slow corner (ns)
     - first try, placed tile views
     - routed tile views, after repair
   * - mean of the top's registers
     - 2.73
     - 2.79
   * - SRAM clock pins
     - 2.02 to 2.09
     - 2.04 to 2.13
   * - lead of the SRAMs on the mean
     - 0.65 to 0.71
     - 0.66 to 0.75
   * - tile ``clk`` pins
     - 2.57 to 2.76
     - 1.67 to 1.84
   * - tile registers, with 0.96 ns inside
     - 3.53 to 3.72
     - 2.63 to 2.80

Timing after the tree
---------------------

The tree took 1,992 buffers. Setup repair removed 28,567 of placement's
buffers and added 5,943. Hold repair added 236 cells and reported that it could
not reach the 0.1 ns margin everywhere (RSZ-0064), though the worst hold slack
over both corners ended at 0.10 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - worst setup slack (ns)
     - -0.98
     - 0.29
   * - total negative slack (ns)
     - -4.51
     - 0.00
   * - worst hold slack, both corners (ns)
     - -0.08
     - 0.10

The stage took 42 s on eight threads, but it does not pass its own end checks.
Eight inputs are reported as unconstrained endpoints once the port delays count
from a register's clock pin (``pix_tdata`` bits 14, 15, 30, 31, 46, 47, 62 and
63, the unused upper bits of each lane, which load nothing)::

   [ERROR STA-9764] check_setup: 8 unconstrained endpoint(s), first pix_tdata[14].
   Check timed: not checked, 8 end(s) of paths are not timed

The tree builder warns that the registers lie 1.04 ns apart, derates included,
but that figure takes in the SRAM pins and the clock gates. The 6,746 flip-flops
themselves arrive between 2.74 and 2.84 ns at the slow corner, so the branch
leaves the register tree tight. One more item stands open. The pixel SRAM's
Liberty in the flow platform gives its outputs a capacitance limit of 6.4e-14 pF,
where the kit's copy has 0.064 pF, so every read data pin shows a capacitance
violation.
