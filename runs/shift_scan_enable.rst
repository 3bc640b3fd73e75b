Shift mode: scan enable and test mode timed
===========================================

Until release 1.0 both modes held ``scan_en`` and ``test_mode`` by case analysis, so
no check timed either of them. Shift mode now leaves both free at both levels, and
the tile's views are written with them free, so that the top's shift mode times
``scan_en`` into the tiles through the views.

First run
---------

The first sign-off of shift mode (``--only`` the timing checks, on the release 1.0
layout) failed setup and recovery at every corner::

   fail recovery/shift/slow_1p08V_125C: -11.839 ns (at least 0), test_mode to u_matrix.u_banks.g_port[2].write_q$_DFF_PP0_/RESET_B; 1281 of 1285 endpoints miss
   fail setup/shift/slow_1p08V_125C: -11.672 ns (at least 0), scan_en to u_matrix.u_banks.g_port[3].u_addr_gate.u_cell/SCE; 7320 of 23848 endpoints miss

Both ports carry an input delay on each clock, since they reach registers of both.
The crossing bounds of shift mode (``set_max_delay 7.5 -ignore_clock_latency -from
[get_clocks ring_clk] -to [get_clocks clk]`` and back) also took the input delay on
``ring_clk`` (10 ns) as a crossing into the core clock's registers, and bounded it at
7.5 ns. The bounds now start at the registers of each clock (``all_registers
-clock``), so that each input delay is timed against the registers of its own clock
and the other at the shift period. Nothing else changed, and the crossing check
still passes in both modes.

Result
------

On the layout of the working tree (both levels laid out again with the new views),
sign-off's slack, constrained, sdc and exceptions checks passed in both modes at
both levels. The top's least hold in shift mode is an SRAM data input (+0.067 ns),
not ``scan_en``. The flat check, which times both levels at once, measured the
window of the two signals (ns after the mean clock arrival at the top's registers,
latest at the slow corner, earliest at the fast corner):

.. list-table::
   :header-rows: 1

   * - signal and pins
     - count
     - latest
     - earliest
     - least hold slack
   * - ``scan_en``, top flip-flops
     - 7,205
     - 19.37
     - 0.108
     - +0.051
   * - ``scan_en``, tile flip-flops
     - 11,108
     - 18.95
     - 0.613
     - +0.628
   * - ``scan_en``, clock gates of top and tiles
     - 239
     - 19.60
     - 0.697
     - +0.910
   * - ``test_mode``, reset pins
     - 1,344
     - 16.39
     - 0.984
     - +1.004

The least setup slack is about 19 ns. ``scan_en`` takes about 9.6 ns to reach its
farthest clock gate at the slow corner, through a chain of some 30 buffers that the
flow's slew repair strung along the net. That costs nothing at 40 ns, but it rules
out switching ``scan_en`` at speed. The clocking document derives the
minimum input delay of 0 ns that these figures rest on. The release build's figures
are in the flat timing report of its checks.
