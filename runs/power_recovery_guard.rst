Power recovery guard band, measured on release 1.3
===================================================

Power recovery in the ECO sizes cells down on paths whose setup slack in the router
exceeds a margin. The margin is the 0.100 ns floor plus a guard band, the largest gap
between the router's setup slack and sign-off's at any endpoint, measured on the
release 1.3 layouts (the metal-only ECO top and the spare tile, clean build of commit
356e3e7 in ``/var/cache/pca-r13clean``).

The router's side is ``scripts/guard_band.tcl``: the level's final database, the flow's
own extraction of the slow corner (``final_slow.spef``) and sign-off's 5% derate, as the
ECO stage now times. Sign-off's side is the per-endpoint setup slack of its slow corner
in function mode (``timing/func/slow_1p08V_125C/sta.tsv`` of ``pca_top_metal`` and
``pca_tile_spare``). ``scripts/guard_band.py`` compares the endpoints that sign-off
reads under 1.0 ns.

.. code-block:: text

   top:  endpoints 16575, under 1.0 ns at sign-off 512
         worst slack: router +0.1730 ns, sign-off +0.1605 ns
         gap router minus sign-off: largest +0.5691 ns at u_matrix.u_banks.g_port[1].u_addr_gate.u_cell/GATE,
         smallest -0.0242 ns, median +0.0834 ns
   tile: endpoints 5587, under 1.0 ns at sign-off 681
         worst slack: router +0.2264 ns, sign-off +0.2099 ns
         gap router minus sign-off: largest +0.3419 ns at out_data[23]$_DFF_P_/D,
         smallest +0.0067 ns, median +0.1238 ns

.. list-table::
   :header-rows: 1

   * - level
     - median gap
     - 90th percentile
     - 99th percentile
     - largest gap
     - recovery margin
   * - top
     - 0.083 ns
     - 0.362 ns
     - 0.514 ns
     - 0.569 ns
     - 0.67 ns
   * - tile
     - 0.124 ns
     - 0.168 ns
     - 0.209 ns
     - 0.342 ns
     - 0.44 ns

The worst slacks agree within 17 ps, but single endpoints differ far more: at the top
the largest gaps are at the tile pins ``rot_x`` and ``rot_y`` and at clock gate enables,
in the tile at the output register. The margins take the largest gap of each level, as
the plan asks, rounded up, so recovery touches only paths that sign-off reads with at
least 0.1 ns to spare. Not checked: the gap on the release 2.0 layouts themselves.
