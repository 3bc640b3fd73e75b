Continuous integration: the flow's own stops
============================================

CI runs the tile's flow through placement (``make ci-flow``), and it must end with an
error on a constraint that matches nothing, an unconstrained endpoint, an illegal
placement or an unconnected supply. The stages stop at the first through the layout
tool's guard against dropped commands, and name the other three as the checks that
end the placement stage. Each was planted once in a copy of the flow, with the
tile's real netlist.

.. list-table::
   :header-rows: 1

   * - planted fault
     - how the stage ended
   * - an SDC line on a port that does not exist
     - ``[ERROR STA-0366] port 'nothing_here' not found.`` and
       ``The run ends: not checked (no_guess).``
   * - the output delays of ``out_*`` removed
     - ``[ERROR STA-9761] 49 output(s) have no delay, first out_data[0].`` and
       ``The run ends: not checked (no_guess).``
   * - the VDD pin of one placed cell disconnected
     - ``Check power_grid: fail, 1 supply pin(s) are on no net`` and
       ``The run ends: fail.``

The same stage without a planted fault ends with ``The run ends: pass.`` Not
planted here: an illegal macro, since the tile has none. At the top the placement
check and ``scripts/check_floorplan.py`` judge the macros (inside the die, R0 or MX
only, no cell within the keep-out).

``scripts/check_floorplan.py`` has its own failing case, ``tests/floorplan/bad_tile.def``,
which ``make check-floorplan`` runs and which the check refuses on utilization, a pin
on the wrong edge, a supply pin on Metal4 and a broken chain.
