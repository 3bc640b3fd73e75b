Early sign-off: the flow platform's views
=========================================

The first early sign-off run on the placed top stopped before any check could run::

   ERROR placement    0 of 1 items passed, 2 s
           error run: openroad exited with 1: [WARNING ODB-0167] error: cannot file
           VIA GENERATE rule in technology (viaTop1Array).

Sign-off reads the flow platform's technology LEF, cell LEF, Liberty and pixel SRAM
views, while the flow read the kit's own copies. The two technology LEFs differ in
the TopMetal1 pitch (2.28 against 3.28 um) and in the names and enclosures of the
generated TopVia rules, so the top's power grid named a via rule that sign-off does
not know. The tile had passed, since its grid stops at Metal5.

The flow, synthesis included, now reads the flow platform's views, and the kit's
views only for the bank SRAM, which the platform lacks. TopMetal1 tracks follow the
platform's pitch.

.. list-table::
   :header-rows: 1

   * - level
     - before
     - after
   * - tile
     - PARTIAL: lock, sdc, constrained, exceptions pass
     - the same
   * - top
     - FAIL: the DEF cannot be read
     - PARTIAL: lock, sdc, constrained, exceptions pass

Both runs used a design description written for the run under ``build/``, since the
project's ``designs/pca_tile.json`` and ``design.json`` were not there yet. The
constrained check notes that ``rst_n`` and ``ring_rst_n`` are timed by their
``set_max_delay`` alone, with no port budget, which is the intent for asynchronous
resets.
