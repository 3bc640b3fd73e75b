Top: routed to the end
======================

With the floorplan of :doc:`top_routability`, the top went through the clock tree,
routing, an ECO stage and finishing, and the GDS was merged with the routed tile's
and the SRAMs'. These changes came on the way, each from a fault that the runs showed.

.. list-table::
   :header-rows: 1

   * - fault
     - change
   * - the top's synthesis, floorplan and placement timed the placed tile, whose
       views have no clock insertion delay
     - every stage of the top reads the routed tile's hand-off views
   * - the top's SDC set the port drivers of the slow library unconditionally
     - guarded as in the tile's SDC, so that the top's timing views are written
       without them
   * - the pixel SRAM's Liberty from the flow platform limits its outputs to 6.4e-14 pF
     - both SRAMs take the kit's views, and the top's sign-off configuration names the
       kit's files for the pixel SRAM, since sign-off would otherwise find the
       platform's copy first
   * - ``pix_tdata`` bits 14, 15, 30, 31, 46, 47, 62 and 63 load nothing and were
       unconstrained ends behind the tree, with or without a buffer
     - no buffer on an input that loads nothing, and these eight bits take their delay
       against the plain clock instead of a reference pin; no false path
   * - chains ended on datapath flip-flops without reset, chain 8 on
       ``u_ring.status_hold[4]``
     - a chain that ends at a port ends on the nearest flip-flop with a reset, in both
       levels
   * - the broadcast registers drove all four tiles from one place
     - 119 registers get 346 copies, one for each tile column, from placed timing
       (see the clocking document)
   * - the antenna check takes the tile's abstract pins for no gates (``ANT-9312``),
       and the top's views leave out its crossing exceptions (``LPN-0006``)
     - both let pass with their reasons in the tool hooks

First complete route
--------------------

The first route of the new floorplan ended with no router marker and no antenna
violation, setup +0.53 ns and hold +0.05 ns on extracted wires. Sign-off
(``--only slack,electrical,clocks``) then failed two checks::

   fail slew/func/slow_1p08V_125C: 45 pins over; worst u_matrix.u_banks._13887_/A
        5.287 ns (at most 2.507), u_matrix.u_banks.g_port[15].u_wdata_gate.u_cell/SCE
   fail recovery/shift/slow_1p08V_125C: -0.27157 ns (at least 0), rst_n to
        u_config.frames[15]$_DFFE_PP0P_/RESET_B; 18 of 1293 endpoints miss

The scan enable reaches every flip-flop and clock gate, but in function mode it is
held by case analysis, and placement's repair leaves such a net alone, so its tree
was never built. Placement now frees ``scan_en`` and ``test_mode`` for that repair.
In shift mode the reset comes from the port straight past the synchronizers, and the
bound of one core period from the port was 0.27 ns short across the die. The tester
drives the reset at the shift rate, so the shift mode now bounds it to a quarter of
the 40 ns shift period, as it does the scan ports. Routing also showed that a hold
buffer or the read-enable inverter on an SRAM pin was kept out of the register
region and stood up to 220 um from the pin (slews up to 1.02 ns against 0.6). Such
cells now join the region before they are legalized.

ECO on the routed database
--------------------------

The next route left hold at -0.06 ns and one SRAM input at 0.66 ns of slew. The ECO
stage extracts the routed top, repairs slew, load, setup and hold, puts the new cells
in the regions, and routes only what it touched. Its hold cells are slow to switch,
so it repairs slew once more after them. Sign-off's extraction read two SRAM inputs
up to 4% slower than the layout tool's (0.6185 ns against the SRAM's limit of
0.5952 ns), so the ECO keeps 10% of each slew and load limit in hand.

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless noted)
     - routed
     - after the ECO
   * - setup slack, extracted (ns)
     - +0.43
     - +0.43
   * - hold slack, both corners (ns)
     - -0.06
     - +0.08
   * - slew and load violations
     - 1
     - 0
   * - hold cells (delay gates)
     - 670
     - 741
   * - router markers, antenna violations
     - 0, 0
     - 0, 0

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check (``--only slack,electrical,clocks``)
     - first complete route
     - with the ECO
   * - setup slack, ``func``, slow (ns)
     - +0.294
     - +0.40
   * - hold slack, fast (ns)
     - +0.019
     - +0.034
   * - recovery, ``shift``, slow (ns)
     - -0.27
     - met
   * - slew violations
     - 45 pins
     - 2 pins, then 0 with the ECO's margin
   * - clocks (tree, skew at port registers, clock pin slew 135 ps of 150)
     - pass
     - pass

The worst setup path runs from a bank's capture register through the crossbar to
another bank's write register; the worst hold is on the scan input of a pixel write
register next to a broadcast copy. Sign-off's routing and antenna checks also passed
on the top (``--only routing,antenna``, 7.72 m of wire), and the project's pipeline
slack table, on the routed and extracted levels, gives every stage of both fixed
pipelines a positive slack at the slow corner, the least +0.43 ns at angle stage 3
and +0.83 ns at the rotation's write register. The broadcast stage has its 152 ends
(38 bits in four places) at +2.21 ns.

The tile, rebuilt for its new outline, passed sign-off's slack, electrical, clocks,
routing and antenna checks: setup +0.971 ns, hold +0.078 ns.

Run times on 8 threads: synthesis 18 s, floorplan 3 s, placement 35 s, clock tree
27 s, routing 264 s (detailed routing about 200 s), ECO 30 s, finishing with three
corners, the GDS merge and the picture 70 s, about 8 minutes from synthesis to GDS.
Sign-off's three checks took 5 to 6 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - standard cells
     - cell area (um2)
   * - placement
     - 45,759
     - 815,627
   * - clock tree
     - 48,192
     - 853,180
   * - routing (fillers aside)
     - 49,960
     - 866,037
   * - ECO and final
     - 50,677
     - 871,828

Not run
-------

The design rule and layout-versus-schematic decks, the grid, drop and power checks,
equivalence of the routed top with its clones, and the rest of sign-off were not run
on this GDS, and neither were flat timing across the levels and the four-state and
scan shift simulations of the routed netlists.
