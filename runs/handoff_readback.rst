Hand-off views read back in a fresh timing session
==================================================

The hand-off used to copy the project's constraints as they stand. Those files load
the sign-off helper and give every port delay a reference register near the mean
clock arrival, and the chip team has neither the helper nor a way to resolve the
reference. ``make handoff`` now writes stand-alone constraints from the final
databases, reads every view back in a fresh session of the open timer (OpenSTA
3.1.0) and writes a manifest of what it handed over.

Stand-alone constraints
-----------------------

``flow/handoff_sdc.tcl`` loads the final database, reads the level's constraints as
the finishing stage does and writes them out again. Each reference register then
becomes a number, namely its clock arrival at that corner, late for an input's
``-max`` and early for its ``-min``, and the other way round for an output. The
result has one command a line and nothing but plain SDC. The arrival depends on the
corner, so we write one file a level, mode and corner
(``pca_top_func_slow.sdc`` and so on, twelve in all):

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - reference register of ``clk``
     - early, late (ns)
   * - top
     - slow
     - ``u_matrix.u_banks.g_port[7].wdata_q[18]``
     - 2.975, 3.288
   * - top
     - fast
     - ``u_matrix.u_jacobi.u_pairs.g_slot[10].p_q[3]``
     - 1.173, 1.296
   * - tile
     - slow
     - ``g_multiplier[2].u_multiplier.product[11]``
     - 0.904, 0.999
   * - tile
     - fast
     - ``u_cs_table.g_entry[1].entry_q[11]``
     - 0.378, 0.418

A single file for all corners would have put the slow arrival into the fast session
and moved every port's hold check at the top by about 1.8 ns.

A number cannot carry the clock reconvergence credit that a reference register
shares with a port register. The top's worst hold at the fast corner moves to the
``res_tvalid`` output for that reason. With the reference register the flow reports::

   1.2964    1.3464   clock uncertainty ... u_pairs.g_slot[10].p_q[3]$_DFF_PP0_/CLK
  -0.0925    1.2539   clock reconvergence pessimism
             0.1443   slack (MET)

and with the stand-alone constraints the read-back reports::

   0.0000    0.0500   clock reconvergence pessimism
   1.2964    1.3464   output external delay
             0.0518   slack (MET)

The stand-alone files are therefore more pessimistic than the project's own by at
most the reference's spread between early and late arrival (0.31 ns at slow and
0.12 ns at fast on the top). The read-back holds them to that bound.

Read-back
---------

``flow/readback.tcl`` starts from nothing but the handed-off files, the cells'
Liberty of the corner and, at the top, the kit's SRAM Liberty. It fails when a view
is missing or empty, when the constraints are not plain SDC, when ``read_sdc`` warns
(an object that matches nothing), when a driver with a load has no parasitics, when
``check_setup`` finds anything untimed, and when slack strays from the flow's
figures. The reset ports ``rst_n`` and ``ring_rst_n`` have no input delay by design,
and in shift mode ``check_setup`` lists the four tiles' ``rst_n`` pins as
unconstrained although the reset's path delay times them (8.57 ns of slack at slow).
Both are accepted by rule, the second only where a timed path reaches the pin.

The flow times each final database twice per mode and corner: with the level's own
constraints and with the stand-alone file. The read-back must match the second within
25 ps and must lie between the first minus the reference's spread and the first plus
25 ps. The two timers agree to under a picosecond everywhere except the top's reset
tree in shift mode, where slews reach 1.1 ns and the gap is 19 ps at slow (4.571
against 4.590 ns) and 11 ps at typical. Typical corners were read back as well and
passed.

Setup at the slow corner, in ns:

.. list-table::
   :header-rows: 1

   * - level, mode
     - read-back
     - flow, stand-alone SDC
     - flow, own SDC
     - finishing report
     - sign-off
   * - tile, func
     - 0.986
     - 0.986
     - 0.986
     - 0.99
     - 0.971
   * - tile, shift
     - 28.435
     - 28.436
     - 28.436
     -
     - 28.377
   * - top, func
     - 0.476
     - 0.476
     - 0.476
     - 0.48
     - 0.286
   * - top, shift
     - 4.571
     - 4.590
     - 4.590
     -
     - 4.106

Hold at the fast corner, in ns:

.. list-table::
   :header-rows: 1

   * - level, mode
     - read-back
     - flow, stand-alone SDC
     - flow, own SDC
     - finishing report
     - sign-off
   * - tile, func
     - 0.066
     - 0.066
     - 0.066
     - 0.06
     - 0.078
   * - tile, shift
     - 0.066
     - 0.066
     - 0.066
     -
     - 0.078
   * - top, func
     - 0.052
     - 0.052
     - 0.100
     - 0.10
     - 0.069
   * - top, shift
     - 0.052
     - 0.052
     - 0.100
     -
     - 0.069

The finishing reports time function mode only, without the port drivers, and round
to 10 ps. Sign-off times its own extraction, so its column follows neither the flow
nor the read-back, and the gap to it was not examined here.

``make handoff-selftest`` gives the read-back six bad copies of the hand-off folder,
described in ``tests/handoff/``, and each is refused::

   missing_spef: READBACK FAIL pca_tile func slow: missing view .../pca_tile_slow.spef
   truncated_sdc: READBACK FAIL pca_tile func slow: check_setup: 2926 untimed, ...
   cut_sdc_line: READBACK FAIL pca_tile func slow: read_sdc: Error 567: ... line 394,
       set_output_delay requires two positional arguments.
   unmatched_port: READBACK FAIL pca_tile func slow: read_sdc: Warning 366: ...
       port 'no_such_port' not found.
   helper_sdc: READBACK FAIL pca_tile func slow: SDC line 27 holds 'source'
   unannotated_spef: READBACK FAIL pca_tile func slow: 9262 drivers with loads are not
       annotated by .../pca_tile_slow.spef

Not checked
-----------

- Drivers without a load are not counted as unannotated. There is one at the tile,
  the spare tie cell ``_09753_`` (``sg13g2_tielo``), and 88 at the top, the bank SRAMs'
  read-data bits 24 to 31 that nothing reads.
- The top's own timing models (``pca_top_*.lib``), the abstracts and the layouts are
  handed over with their digests but not read back. The top is timed from its netlist.
- The cells are read from the flow platform's Liberty, as the layout and sign-off read
  them. The kit's own copy is a later revision (0.1.4 against 0.1.3) and was not tried.
- Hold at the slow corner is not a target. The flow's own figure for the top is
  -0.012 ns there, and -0.076 ns with the stand-alone constraints, on the same
  ``res_tvalid`` output. Sign-off reports +0.210 ns.
