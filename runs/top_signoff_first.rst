Top, first whole sign-off
=========================

The first whole run of the sign-off command on ``signoff/pca_top.toml``
(``-j 10 --record``), on the routed top of commit f5a5308 with the register
copies' net names of the next commit, and the RTL of d239698. The tile macro is
the tile as routed for the new column stack.

.. code-block:: text

   PASS  lock, design, size, placement, bench, antenna, crossings, coverage,
         parasitics, electrical, slack, corners, clocks, exceptions, constrained,
         sdc, gatesim, macros, power, routing, mutants
   ERROR rtl, equiv   [[inserted]] ports: u_tile*/scan_in* matches no port of the
                      final netlist
   FAIL  structure    8 unread inputs not listed under [[allow]]: pix_tdata[14],
                      pix_tdata[15], pix_tdata[30], ...
   FAIL  grid         fed/VDD: has no block pin (define_pdn_grid -pins) and no
                      power.sources (the same for VSS)
   ERROR ir           drop/VDD: VDD has no block pin and no power.sources
   ERROR lvs          inside/pca_tile: nothing shows that this macro is clean: give
                      its SPICE as netlist, or give its gds and sign that off first

The deck's extra rules run one script at a time on one core each here. After
38 minutes of ``drc`` the first finished script (``extra1``) had found 0 errors
and five were still running, and the run was stopped there, with ``drc``,
``levels``, ``goals`` and ``record`` not judged.

Causes and what followed:

- ``grid`` and ``ir``: the top had no supply pins. The TopMetal1 straps are now
  the block's pins, and ``grid`` passes on that rebuild
  (:doc:`top_supply_pins`).
- ``rtl`` and ``equiv``: the scan entry named tile pins that the flat netlist
  doesn't have as ports. The entry now names the top's scan ports only.
- ``structure``: the top two bits of each sample lane carry no data by the
  interface, and are now listed with that reason.
- ``lvs`` and ``levels``: the tile must pass its own whole run on its final GDS.

Mutants on the top: two survivors, both in the angle pipeline and both shown in
the verification plan to change no output. Power on the workload is an
estimate, since the tile's power comes from its Liberty view.
