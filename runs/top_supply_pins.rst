Top: supply pins on TopMetal1
=============================

The top's first whole sign-off failed ``grid`` (``fed/VDD: has no block pin
(define_pdn_grid -pins) and no power.sources``, the same for VSS) and so could
not judge the static drop. A hard macro needs its supply pins in its abstract,
so the top's TopMetal1 straps now become the block's pins
(``define_pdn_grid -pins TopMetal1`` in ``flow/top/pdn.tcl``), where the chip's
TopMetal2 grid drops onto them.

The whole flow was run again from synthesis in a separate build folder
(``make finish-top FLOW_BUILD=build/flow2``, 8 threads) while the sign-off run
read the first one, and sign-off's grid check ran on the result:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 122 s

.. list-table::
   :header-rows: 1

   * - figure (layout tool, extracted)
     - before
     - with supply pins
   * - setup slack, slow (ns)
     - +0.43
     - +0.46
   * - hold slack, slow (ns)
     - +0.14
     - +0.25
   * - router markers
     - 0
     - 0

The static drop and the rest of sign-off were not run on this layout.
