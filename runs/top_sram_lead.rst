Top: SRAM clock lead after the port buffers
===========================================

Buffering ``scan_en`` and ``test_mode`` at their pins (commit f19486a) moved the
top's clock tree a little, and ``make check-clock-latency`` then failed at the
slow corner:

.. code-block:: text

   CLOCK FAIL u_matrix.u_banks.g_bank[6].u_sram.u_macro/A_CLK leads the registers by 0.917 ns at slow
   CLOCK FAIL u_matrix.u_banks.g_bank[7].u_sram.u_macro/B_CLK leads the registers by 0.920 ns at slow
   CLOCK FAIL u_pixbuf.g_sram[6].u_sram.u_macro/A_CLK leads the registers by 0.906 ns at slow

The tree was asked for a lead of 0.7 ns on the SRAM branch and gave 0.726 to
0.920 ns, so it overshoots by 0.03 to 0.22 ns. The branch is now asked for
0.6 ns, which centres the measured leads in the check's window of 0.5 to 0.9 ns.
The whole top flow was run again from the floorplan (4 threads).

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless named)
     - asked 0.7 ns
     - asked 0.6 ns
   * - SRAM clock lead, least and most
     - 0.726 to 0.920 ns
     - 0.592 to 0.825 ns
   * - SRAM clock lead at the fast corner
     - 0.286 to 0.400 ns
     - 0.247 to 0.338 ns
   * - setup slack, layout tool
     - +0.47 ns
     - +0.48 ns
   * - setup slack, sign-off (from its electrical check's report)
     - +0.178 ns
     - +0.286 ns
   * - hold slack, sign-off, fast corner
     - not read
     - +0.069 ns
   * - least pipeline stage slack (runs/pipeline_slack.rst)
     - not run
     - +0.476 ns
   * - flat timing, setup and hold
     - not run
     - +0.476 ns, +0.073 ns

Sign-off (``--only`` the layout, logic and timing checks but the bench's) passed
slack, clocks, electrical, equiv, rtl, routing, grid and antenna on the new
layout.
