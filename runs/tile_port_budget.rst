Tile: pair and result ports at 6.0 ns outside
==============================================

The routed top takes up to 5.53 ns outside the tile on ``out_data`` and 5.30 ns on
``rot_x`` (run record "Top: SRAM input hold and tile port paths"), over the 5.0 ns
that the tile's constraints give the top. We tried the split that those paths ask
for: 6.0 ns outside and 1.5 ns inside on ``rot_x``, ``rot_y``, ``rot_valid``,
``rot_pair``, ``rot_dir`` and ``out_*`` in the tile's function-mode constraints and
in its sign-off port budgets, with the operand ports left at 5.0 ns. The tile was
laid out again from synthesis at 4 threads on commit 2e13912 with only that change,
and timed by the sign-off command (``--only slack,electrical``).

.. list-table::
   :header-rows: 1

   * - tile, function mode
     - 5.0 / 2.5 ns (signed off)
     - 6.0 / 1.5 ns
   * - setup slack at the finishing stage, slow
     - +0.99 ns
     - +0.18 ns
   * - sign-off setup slack, slow
     - +0.971 ns
     - -0.0005 ns
   * - sign-off hold slack, fast
     - +0.078 ns
     - +0.075 ns

The miss is not on a port. With 1.5 ns left inside, timing-driven placement pulls
the ``out_data`` registers toward the south pins, and the path from
``flip_stage2`` through the rounding logic to ``out_data[24]`` grows long enough to
miss (one endpoint of 5,587)::

   fail setup/func/slow_1p08V_125C: -0.000536 ns (at least 0), flip_stage2$_DFF_P_/Q to out_data[24]$_DFF_P_/D

The tile has no ECO stage, and the flow read this path 0.18 ns better than sign-off.
We kept the signed-off 5.0 / 2.5 ns split. The assembled paths are timed at the top
with the tile's Liberty view (+1.065 ns on ``rot_x``, +1.411 ns on ``out_data``) and
by the flat check of both levels, so no real path is left untimed, but the tile's own
sign-off does not hold these ports to the budget that the top uses. Closing that
needs a tile ECO stage or more margin in the tile's repair, and stays open.
