Top: static drop from the chip grid's crossings
===============================================

Until now the top's static drop was judged with ideal supplies over all its
TopMetal1 pin shapes, that is with the chip grid assumed to feed every strap
along its whole length. The chip's grid is on TopMetal2, so the supply really
enters only where a TopMetal2 strap of a net crosses a TopMetal1 strap of the
same net. ``scripts/feed_points.py`` now writes those crossings from the routed
DEF, for a chip grid of one TopMetal2 strap of each net every 100 um (the
assumption stated in the integration notes), and ``signoff/pca_top.toml``
includes them as the power sources.

Run: ``signoff run`` with the feed points, ``--only power,ir -j 3``, on the top
of commit 0ca8401 (the layout of the port-buffer change). The workload run came
from the bench in the working tree at that time, whose workload frame is the
committed one.

.. code-block:: text

   PASS  power        4 of 4 items passed, 340 s
           note: each pca_tile counts with the 17.29 mW of its own run
   PASS  ir           2 of 2 items passed, 814 s
           note: static, with ideal supplies: VDD at the 1608 points of
           power.sources; VSS at the 1596 points of power.sources

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power on the workload, tiles and SRAMs included
     - 120.2 mW (tiles and SRAMs 86.1 mW)
   * - worst static drop, feed points of a 100 um chip grid
     - 1.70 mV, 0.14% (the top's share is 2%)

The SRAMs' power comes from their Liberty views and the tiles' from the tile's
own sign-off run, so both figures are estimates. Current density was not
judged.
