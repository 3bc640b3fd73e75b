Runs
====

One row for each run that decided something. WNS, TNS and hold are at the slow
corner, in ns. Before the clock tree the clocks are ideal, and overflow is the
global placer's density overflow. Area is the standard-cell area in um2, macros
aside.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area
   * - :doc:`tile_first_placement`
     - placement
     - +0.95
     - 0
     - +0.20
     - 0.099
     - not run
     - 317,841
   * - :doc:`top_placement_repair`, first placement
     - placement
     - -3.92
     - -916.25
     - -0.69
     - 0.100
     - not run
     -
   * - :doc:`top_placement_repair`, setup repair
     - placement
     - -0.05
     - -0.05
     - -0.67
     - 0.100
     - not run
     - 1,338,822
   * - :doc:`top_placement_repair`, no buffering in global placement
     - placement
     - +0.20
     - 0
     - -0.69
     - 0.099
     - not run
     - 1,130,843
   * - :doc:`top_placement_repair`, newer RTL
     - placement
     - -3.81
     - -340.09
     - -0.70
     - 0.100
     - not run
     - 881,555
   * - :doc:`top_placement_repair`, smallest buffer barred
     - placement
     - +0.36
     - 0
     - -0.70
     - 0.100
     - not run
     - 1,105,561
   * - tile with the same flow
     - placement
     - +1.03
     - 0
     - +0.20
     - 0.100
     - not run
     - 321,762
   * - :doc:`tile_port_buffers`, first routed tile (sign-off slack; hold at the fast corner)
     - route
     - +0.86
     - 0
     - +0.06
     - 0
     - 0
     - 331,845
   * - :doc:`tile_port_buffers`, every port buffered (sign-off slack; hold at the fast corner)
     - route
     - +0.85
     - 0
     - +0.07
     - 0
     - 0
     - 331,914
   * - tile routed from the newer placement (sign-off slack; hold at the fast corner)
     - route
     - +1.00
     - 0
     - +0.07
     - 0
     - 0
     - 332,356
   * - :doc:`top_clock_tree` (estimated wires; hold over both corners)
     - clock tree
     - +0.29
     - 0
     - +0.10
     -
     - not run
     - 969,419
   * - :doc:`top_global_route`
     - global route, stopped
     - +0.29
     - 0
     - +0.10
     - 103,210
     - not run
     - 969,419
   * - top with the flow as it stands, RTL of 35,394 cells
     - placement
     - +0.13
     - 0
     - -0.68
     - 0.100
     - not run
     - 1,176,673
   * - :doc:`top_global_route`, newer placement
     - global route, stopped
     - +0.45
     - 0
     - +0.10
     - 55,559
     - not run
     - 888,236
   * - :doc:`top_routability`, the flow as it was, routed globally without the tree
     - global route, stopped
     - +0.13
     - 0
     - -0.68
     - 76,398
     - not run
     - 1,170,843
   * - :doc:`top_routability`, crosstalk cures off
     - global route, stopped
     - +0.39
     - 0
     - -0.70
     - 27,086
     - not run
     - 783,447
   * - :doc:`top_routability`, the new floorplan (840 um centre, spines 170 and 115,
       SRAMs facing the spine on the far side of their columns, register regions)
     - placement
     - +0.64
     - 0
     - -0.70
     - 0.092
     - not run
     - 815,627
   * - tile with the outline of the new floorplan (sign-off slack; hold at the fast
       corner)
     - route
     - +0.97
     - 0
     - +0.08
     - 1
     - 0
     - 332,046
   * - :doc:`top_route`, first complete route (sign-off slack; hold at the fast corner)
     - route
     - +0.29
     - 0
     - +0.02
     - 1,361
     - 0
     - 866,620
   * - :doc:`top_route`, with the ECO (sign-off slack; hold at the fast corner)
     - route and ECO
     - +0.40
     - 0
     - +0.03
     - 1,179
     - 0
     - 871,828
   * - :doc:`tile_signoff_pass`, whole sign-off (hold at the fast corner)
     - sign-off, PASS
     - +0.97
     - 0
     - +0.08
     - 0
     - 0
     - 333,634
   * - :doc:`top_supply_pins` (layout tool; hold at the slow corner)
     - route and ECO
     - +0.46
     - 0
     - +0.25
     - not read
     - 0
     - not read
   * - :doc:`top_signoff_first`, whole sign-off, stopped in drc (hold at the fast corner)
     - sign-off, FAIL
     - +0.40
     - 0
     - +0.03
     - 1,179
     - 0
     - 871,828
   * - :doc:`tile_signoff_final`, whole sign-off on the final layout (hold at the
       fast corner)
     - sign-off, PASS
     - +0.97
     - 0
     - +0.08
     - 0
     - 0
     - 333,634
   * - :doc:`top_sram_lead`, SRAM branch asked for 0.6 ns (sign-off slack; hold at
       the fast corner)
     - route and ECO
     - +0.29
     - 0
     - +0.07
     - not read
     - 0
     - 879,920
   * - :doc:`bench_cut`, tile sign-off on the four-run bench
     - sign-off, FAIL (mutants)
     - +0.97
     - 0
     - +0.08
     - 0
     - 0
     - 333,634
   * - :doc:`tile_signoff_final`, again on the eight runs
     - sign-off, PASS
     - +0.97
     - 0
     - +0.08
     - 0
     - 0
     - 333,634
   * - :doc:`top_signoff_final`, whole sign-off (hold at the fast corner)
     - sign-off, PASS
     - +0.29
     - 0
     - +0.07
     - not read
     - 0
     - 879,919
   * - :doc:`tile_signoff_final`, on the four-run bench
     - sign-off, PASS
     - +0.97
     - 0
     - +0.08
     - 0
     - 0
     - 333,634
   * - :doc:`top_signoff_final`, on the four-run bench
     - sign-off, PASS
     - +0.29
     - 0
     - +0.07
     - not read
     - 0
     - 879,919
   * - :doc:`tile_port_budget`, 6.0 / 1.5 ns split
     - sign-off slack only, FAIL
     - -0.0005
     - not read
     - +0.075
     - not read
     - not run
     - not read
   * - :doc:`release_signoff`, first clean run (15864e4)
     - sign-off, top FAIL (DRC M1.e)
     - +0.32
     - 0
     - +0.07
     - not read
     - 1
     - 884,820
   * - :doc:`release_signoff`, tile (b392987)
     - release, PASS
     - +0.97
     - 0
     - +0.08
     - not read
     - 0
     - 333,634
   * - :doc:`release_signoff`, top (b392987)
     - release, PASS
     - +0.30
     - 0
     - +0.07
     - not read
     - 0
     - 885,055
   * - :doc:`shift_scan_enable`, first run (release 1.0 layout)
     - sign-off timing, top FAIL (shift)
     - -11.84
     - not read
     - +0.03
     - not read
     - not run
     - 885,055
   * - :doc:`tile_port_budget_split`, tile at 6.0 / 1.5 ns
     - sign-off timing, PASS
     - +0.24
     - 0
     - +0.11
     - not read
     - not run
     - 329,479
   * - :doc:`tile_port_budget_split`, top with the first split
     - sign-off timing, PASS; budget check FAIL
     - +0.36
     - 0
     - +0.07
     - not read
     - not run
     - not read
   * - :doc:`tile_port_budget_split`, top with the second split
     - sign-off timing, FAIL (clock slew)
     - +0.15
     - 0
     - +0.07
     - not read
     - not run
     - not read
   * - :doc:`release_signoff`, tile (635645b)
     - release, PASS
     - +0.21
     - 0
     - +0.10
     - not read
     - 0
     - 330,185
   * - :doc:`release_signoff`, top (635645b)
     - release, PASS
     - +0.15
     - 0
     - +0.07
     - not read
     - 0
     - 881,777
   * - :doc:`status_exponent_eco`, trial sign-off of the ECO (8f54bb6)
     - ECO routed, sign-off timing, equivalence and [frozen] PASS
     - +0.15
     - 0
     - +0.07
     - not read
     - not run
     - 883,317
   * - :doc:`release_signoff`, ECO, first clean run (ead2f1d)
     - SIGNOFF PASS, ``make checks-eco`` FAIL
     - +0.15
     - 0
     - +0.07
     - not read
     - 0
     - 883,317
   * - :doc:`release_signoff`, ECO (07da7de)
     - release, PASS
     - +0.15
     - 0
     - +0.07
     - not read
     - 0
     - 883,317
   * - :doc:`spare_base_metal_eco`, spare top, first sign-off (layout of 70a9817)
     - sign-off clocks FAIL (slew 212.8 ps at a spare leaf)
     - +0.16
     - 0
     - +0.07
     - not read
     - not run
     - 895,570
   * - :doc:`spare_base_metal_eco`, spare tile (e68fdd8)
     - SIGNOFF PASS
     - +0.21
     - 0
     - +0.09
     - not read
     - 0
     - 334,080
   * - :doc:`spare_base_metal_eco`, spare top (e68fdd8)
     - SIGNOFF PASS, ``make checks-spare`` PASS
     - +0.16
     - 0
     - +0.07
     - not read
     - 0
     - 895,570
   * - :doc:`spare_base_metal_eco`, metal-only ECO, first sign-off (e68fdd8)
     - sign-off electrical FAIL (``scan_en`` port net without a buffer)
     - not read
     - not read
     - not read
     - not read
     - not run
     - 895,570
   * - :doc:`spare_base_metal_eco`, metal-only ECO (50d9e85)
     - SIGNOFF PASS, ``make checks-metal`` PASS
     - +0.16
     - 0
     - +0.07
     - not read
     - 0
     - 895,570
   * - :doc:`spare_base_metal_eco`, spare tile, release run in the same build
     - release, PASS
     - +0.21
     - 0
     - +0.09
     - not read
     - 0
     - 334,080
   * - :doc:`spare_base_metal_eco`, metal-only ECO, release run in the same build
     - release, PASS
     - +0.16
     - 0
     - +0.07
     - not read
     - 0
     - 895,570
   * - :doc:`release20_power`, A: releases 1.2 and 1.3 folded, top
     - routed
     - +0.161
     - 0
     - +0.075
     - not read
     - not run
     - not read
   * - :doc:`release20_power`, B: 2.0 start, top
     - routed
     - -0.192
     - not read
     - -0.029
     - not read
     - not run
     - not read
   * - :doc:`release20_power`, C: first gating round, top
     - routed
     - +0.193
     - 0
     - +0.053
     - not read
     - not run
     - not read
   * - :doc:`release20_power`, D: second round and recovery, top
     - routed, whole sign-off
     - +0.271
     - 0
     - +0.091
     - not read
     - 0
     - 920,530
   * - :doc:`release20_power`, D: second round and recovery, tile
     - routed, whole sign-off
     - +0.245
     - 0
     - +0.106
     - not read
     - 0
     - 333,910
   * - :doc:`release20_closure`, R1: slew buffers, recovery off the port paths, top
     - routed
     - +0.181
     - 0
     - +0.079
     - not read
     - not run
     - not read
   * - :doc:`release20_closure`, R2: 70% aim on long clock wires, top
     - clock tree, stopped
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
   * - :doc:`release20_closure`, R3: leaf move with buffers, long net repair, top
     - routed
     - +0.352
     - 0
     - +0.087
     - not read
     - not run
     - not read
   * - :doc:`release20_closure`, R3, tile
     - routed
     - +0.251
     - 0
     - +0.096
     - not read
     - not run
     - not read
   * - :doc:`release_signoff`, Release 2.0: clean run of 00b9c8e, top
     - routed, whole sign-off and release run
     - +0.352
     - 0
     - +0.087
     - not read
     - 0
     - 924,010
   * - :doc:`release_signoff`, Release 2.0: clean run of 00b9c8e, tile
     - routed, whole sign-off and release run
     - +0.241
     - 0
     - +0.099
     - not read
     - 0
     - 335,209
