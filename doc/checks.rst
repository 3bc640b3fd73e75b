Project checks
==============

The sign-off command judges most of the design, but a few of our own targets
fall outside it: the four-state behaviour after reset, the scan chains, the
per-stage slack of the two fixed pipelines, timing across the hierarchy, the
early clock branch of the SRAMs, the tile port budgets, the slew in the clock
trees and the engine's power on the workload. Each check is a make target in
``scripts/checks.mk`` (the power check in ``scripts/power.mk``), ``make -k
checks`` runs them all, and
``make checks-selftest`` runs each one on a committed bad input and passes only
when the check refuses it. A check whose input does not exist yet fails with
the name of the missing file and the step that makes it.

Results go to ``build/checks/``. The simulator and its command lines are set in
``tools/``, and the timing sessions use OpenROAD's commands.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - target
     - reads
     - passes when
   * - ``check-xprop``
     - RTL, both levels' synthesized and final netlists
     - every control output is 0 or 1 in every cycle after reset
   * - ``check-scan``
     - both levels' final netlists, which the hand-off delivers, and their
       placed netlists
     - every chain shows its pattern after exactly its traced length, and holds
       the placed netlist's flip-flops in the placed order
   * - ``check-pipeline-slack``
     - routed databases with parasitics, or placed ones until then
     - every stage of both pipelines has positive setup slack at the slow corner
   * - ``check-flat-timing``
     - both final netlists and their parasitics at the slow and fast corners
     - setup and hold slack are positive at both corners in both modes, and the
       window of ``scan_en`` and ``test_mode`` is reported in full
   * - ``check-clock-latency``
     - routed databases with parasitics at the slow and fast corners
     - every SRAM clock pin leads the top's registers by 0.5 to 0.9 ns at the slow corner
   * - ``check-tile-port-budget``
     - the routed top with sign-off's slow parasitics, the routed tile's slow view
     - every tile port group keeps the tile's outside budget at the slow corner
   * - ``check-sram-lead-cts``
     - the top's clock tree database before routing, in the router's session
     - every SRAM clock pin leads by 0.5 to 0.9 ns; routing waits for it
   * - ``check-clock-slew``
     - both final DEFs with their parasitics at every corner, both modes
     - no pin of a clock network sees more than 0.18 ns
   * - ``check-power``
     - both final netlists, typical parasitics, the workload run
     - the engine draws at most 105.26 mW (85% of release 1.3's 123.83 mW)

Unknown outputs after reset
---------------------------

A four-state simulation starts the design from X, holds ``rst_n`` and
``ring_rst_n`` low together for their minimum length of 160 ns with both clocks
running, and then runs 400 ``clk`` cycles with every other input idle at 0. The
benches are ``tb/xprop_top_tb.sv`` and ``tb/xprop_tile_tb.sv``. Each output
below is sampled on every falling edge of ``clk`` from the end of reset on, and
one unknown sample fails the run.

.. list-table::
   :header-rows: 1

   * - level
     - outputs
   * - top
     - ``pix_tready``, ``res_tvalid``, ``res_tlast``, ``ring_sdo``, ``scan_out[8:0]`` (function mode)
   * - tile
     - ``out_valid``

It runs on the RTL, on the synthesized netlists and on the final netlists
(``xprop-rtl-*``, ``xprop-synth-*``, ``xprop-final-*``). Netlists run on the
kit's cell models with their specify blocks off, and the top's netlist on the
tile's netlist of the same stage. The SRAMs use the kit's functional models,
whose words start as X.

The bad input is the tile's RTL with the reset of the drain flag
(``draining_q`` in ``pca_tile_accumulator``) taken out by
``tests/checks/xprop/lost_reset.patch``. Because that flag holds its value
until a drain starts, it stays X, and the check reports ``XPROP FAIL out_valid
unknown in 400 of 400 cycles``. A register that only follows its inputs, such
as ``out_valid`` itself, recovers within the reset and would not show.

Scan shift
----------

``scripts/scan_chains.py`` traces each chain of a stitched netlist backwards
from ``scan_out[k]`` through scan flip-flops (Q to SCD) and buffers to
``scan_in[k]``. At the top it goes through the tile's own chain where the chain
enters a tile. The trace gives each chain's length and reports how many scan
flip-flops lie on the chains. A simulation of the same netlist in shift mode
(``scan_en`` and ``test_mode`` at 1, resets off, both clocks at 40 ns) then
drives an independent random bit stream into every chain and looks for the
delay at which each output repeats its stream, in either polarity, over at
least 256 following cycles. The check passes when every chain has a trace and
its shifted length equals the traced one. The shifted lengths are printed as a
table.

``make check-scan`` (in ``make checks``) runs on the final netlists of both
levels (``build/flow/tile/final.v``, and ``build/flow/top/final.v`` with the
tile's), the netlists that the hand-off delivers, after the clock tree,
routing's hold repair and the ECO stage, which may add buffers and delay cells
on the scan paths and the scan enable nets. It then traces the placed netlists
too, where the chains were stitched, and requires each final chain to hold the
same flip-flops in the same order (``SCAN ORDER PASS``), so a chain that a later
stage broke or reordered fails. ``make check-scan-placed`` runs the trace and
the shift alone on the placed netlists, as an early check before routing.
Spare flip-flops, placed after the placed netlist is written, are on no chain,
so the final count of scan flip-flops exceeds the chains' total by the spares'
number.

The benches are ``tests/checks/scan_shift/scan_shift_tile_tb.sv`` and
``scan_shift_top_tb.sv`` with the common ``scan_shift_measure.sv``. A netlist
whose chains are not stitched yet, such as a synthesized one, fails with
``chain k is not stitched``.

``make selftest-scan`` gives three bad inputs. Two are copies of the placed and
of the final tile in which the scan input of the 100th flip-flop of chain 1 is
tied low (``tests/checks/scan_shift/broken_link.txt`` names the chain and link).
The trace stops at the constant, and the simulation never sees the pattern at
``scan_out[1]``, in both::

    chain  traced shifted  verdict
        0    1388    1388  pass
        1       -       -  not traced, pattern never seen at the output
    SCAN FAIL 1 of 2 chains of pca_tile

The third is a trace of the placed tile with links 100 and 101 of chain 1
swapped, against which the final tile's chains must differ::

    scan: chain 1 differs from the swapped trace at link 100: pca_tile/\u_accumulator.g_row[3].sums_q[52]$_DFF_P_ here, pca_tile/\u_accumulator.g_row[6].sums_q[10]$_DFF_P_ there
    SCAN FAIL 1 of 2 chains of pca_tile differ from the swapped trace in their flip-flops or order

Pipeline stage slack
--------------------

``scripts/endpoint_slack.tcl`` times one level at the slow corner in function
mode and writes the setup slack of every flip-flop data pin, every SRAM and
tile input pin and every output port. The routed database is timed with its
parasitics and propagated clocks. Until it exists the placed one is timed with
estimated wires and ideal clocks, and the table says which. The top is timed
with the tile's timing view, which ends a path at the tile's pins. Paths inside
the tile are timed in the tile's own session, against the tile's port budgets.
``scripts/pipeline_slack.py`` then takes the worst slack over the endpoints of
each stage and writes ``build/checks/pipeline_slack.rst``. The check fails on a
negative stage, and also when a stage's names match no endpoint or only
untimed ones, so that a renamed register cannot drop out of the table unseen.

The stages are found by the names that the RTL gives their registers, after
synthesis has flattened the hierarchy with dots and the layout has left them
unchanged. In the table below ``bank`` stands for ``u_matrix.u_banks``,
``angle`` for ``u_matrix.u_jacobi.u_angle`` and ``mult`` for
``g_multiplier[n].u_multiplier``.

.. list-table::
   :header-rows: 1
   :widths: 8 24 34 34

   * - edge
     - stage
     - top endpoints
     - tile endpoints
   * - -1
     - bank pin register
     - ``bank.g_port[n].addr_q``, ``read_q``
     -
   * - 0
     - SRAM read
     - ``bank.g_bank[n].u_sram.u_macro`` pins ``ADDR``, ``MEN``, ``REN``
     -
   * - 1
     - capture register
     - ``bank.g_port[n].capture_q``, and ``u_matrix.u_jacobi.apq_hold`` on the angle path
     -
   * - 2
     - angle pipeline input
     - ``angle.app``, ``aqq``, ``apq``, ``valid[0]``, ``pair[0]``
     -
   * - 3 to 19
     - angle stage s = 1 to 17
     - registers of ``angle.u_magnitude``, ``u_normalize``, ``u_vector3`` to
       ``u_vector8``, ``u_turn``, ``u_rotate10`` to ``u_rotate16``, ``u_round``
       in that order, with ``valid[s]``, ``pair[s]``, ``negative[s]`` and
       ``apq_zero[s]``
     -
   * - 20
     - broadcast register and clones
     - ``angle.cs_valid``, ``cs_pair``, ``cs_cos``, ``cs_sin``, ``cs_neg`` and
       any register whose name starts with one of them
     -
   * - 21
     - tile boundary register
     - tile pins ``rot_cs_*``
     - ``cs_cos_q``, ``cs_sin_q``, ``cs_pair_q``, ``cs_negative_q``, ``cs_valid_q``

On the rotation path edges -1 to 1 are the same registers (the capture stage
without ``apq_hold``), followed by these.

.. list-table::
   :header-rows: 1
   :widths: 8 24 34 34

   * - edge
     - stage
     - top endpoints
     - tile endpoints
   * - 2
     - tile input register
     - tile pins ``rot_x``, ``rot_y``, ``rot_valid``, ``rot_pair``, ``rot_dir``
     - ``x_q``, ``y_q``, ``rotate_q``, ``pair_q``, ``direction_q``
   * - 3
     - multiplier stage 1
     -
     - ``mult.low_q``, ``low_carry_q``, ``sum_q``, ``carry_q``,
       ``rotate_stage1``, ``flip_stage1``
   * - 4
     - multiplier stage 2
     -
     - ``mult.product``, ``rotate_stage2``, ``flip_stage2``
   * - 5
     - tile output register
     -
     - ``out_data``, ``out_valid``
   * - 6
     - write register
     - ``bank.g_port[n].wdata_q``, ``write_q``
     - output ports ``out_data``, ``out_valid``
   * - 7
     - SRAM write
     - ``bank.g_bank[n].u_sram.u_macro`` pins ``DIN``, ``WEN``
     -

The clones of the broadcast register are made by the layout, so they must keep
the original register's name as the start of their own to be counted.

The bad input adds ``tests/checks/pipeline_slack/tight_uncertainty.sdc`` (2 ns
of setup uncertainty) to the tile's session, and the check reports, among
others, ``PIPELINE FAIL rotation path, multiplier stage 1: -0.719 ns at the
tile``.

Flat timing
-----------

``scripts/flat_timing.tcl`` links both levels' final netlists into one design,
reads the top's parasitics and each tile copy's own with ``read_spef -path
u_tileN``, and times it with the top's constraints and propagated clocks, in
function and in shift mode, each once at the slow and once at the fast corner.
The parasitics are read before the constraints, so that the port budgets find
their reference register from the propagated arrivals, as in sign-off. The
tile's timing view is not read, so every path inside a tile is timed as placed
there. The check reports setup and hold WNS and TNS of each mode and corner in
``build/checks/flat_timing.rst`` and fails on a negative setup or hold slack. The
worst paths of each group, for setup and hold, are kept in
``build/checks/flat_timing/``. It runs in the standalone timer, which needs no
technology data.

The shift-mode sessions also measure the window of ``scan_en`` and
``test_mode``. Every pin that they reach is grouped by level and kind (scan
enables of top and tile registers, test enables of top and tile clock gates,
reset pins), and the report gives for each group the latest arrival at the slow
corner and the earliest at the fast corner, after the mean clock arrival at the
top's own registers, with the least slack and its pin. Each pin is timed from
the input delay on its own clock. The check fails when a group is missing, a
line of the summary is not understood, a pin has no path from its own clock, a
scan enable (``SCE``) has no timed path from ``scan_en``, or a window slack is
negative. From release 1.3 the spare flip-flops that no change has used are off
the chains with their scan enable on a ``tielo``. Such an enable, on an instance
named ``spare_*``, is counted apart and named in the report's header instead of
failing the check.

Parasitics are taken from the back end (``final_slow.spef``, ``final_fast.spef``
in each level's build folder), or else from the sign-off command's extraction
under ``build/signoff/<level>/parasitics/``.

The bad inputs are in ``tests/checks/flat_timing/``:

.. list-table::
   :header-rows: 1

   * - case
     - refused with
   * - a function-mode fast summary with a hold miss of 6 ps (``hold_miss.txt``)
     - ``FLAT FAIL func fast hold WNS -0.006 ns``
   * - a shift-mode fast summary in which ``scan_en`` misses hold by 12 ps
       (``scan_en_hold_miss.txt``)
     - ``FLAT FAIL shift fast scan_en hold -0.012 ns``
   * - a shift-mode slow summary without ``test_mode`` (``window_missing.txt``)
     - ``lacks the window of test_mode``
   * - a shift-mode fast summary with a window line cut short
       (``window_unparsed.txt``)
     - ``is not understood``
   * - a shift-mode slow summary in which 130 pins have no path from their own
       clock (``unmatched_clock.txt``)
     - ``130 scan_en pins without a path from their own clock``
   * - a shift-mode fast summary in which one clock gate's test enable has no timed
       path from ``scan_en`` (``unreached_enable.txt``)
     - ``scan_en reaches no timed path at 1 of 18552 scan enables``

Clock latency
-------------

``scripts/clock_latency.tcl`` times each routed level at the slow and fast
corners with its parasitics and propagated clocks, and writes the arrival of
``clk`` at every register clock pin, every SRAM clock pin (``A_CLK``,
``B_CLK``) and every tile clock pin. ``scripts/clock_latency.py`` reports the
tile's insertion delay (minimum, mean and maximum over its registers) at each
corner, and at the top the lead of each SRAM clock pin over the mean arrival at
the top's registers. The flow asks the tree for a lead of 0.6 ns (see
:doc:`clocking`), and the check fails if any SRAM clock pin leads by less than 0.5 ns or more than 0.9 ns
at the slow corner, where the read stage needs it. The fast corner's leads are
reported only. The table goes to ``build/checks/clock_latency.rst``, with the
sign-off command's own clock latency and skew figures from its
``report.json`` shown beside it. Those figures, port skew included, are judged
by the sign-off command and not again here.

The bad input is a set of arrivals in which the SRAM clock pins hang on the
registers' branch (``tests/checks/clock_latency/sram_on_register_branch.txt``).
The check refuses it with ``CLOCK FAIL ... leads the registers by 0.004 ns at
slow``.

Tile port budgets at the top
----------------------------

The tile is signed off against its port budgets, but its own sign-off never sees
the wires that the top built. ``scripts/tile_port_budget.tcl`` times the routed top
at the slow corner in function mode, with sign-off's maximum-RC parasitics and
propagated clocks, and writes the worst setup path at every pin of every
``pca_tile`` instance. ``scripts/tile_port_budget.py`` turns these into outside
delays, counted from the clock at the tile's registers. That reference is the
arrival at the instance's ``clk`` pin plus the mean of the view's minimum and
maximum clock tree path at the slew seen there (about 0.94 ns). The tile's own mean
insertion delay is not used, because it counts from the tile's port behind the
stand-in driver, which would add the driver a second time.

For an input the outside delay is the arrival at the pin less the reference. For an
output it is the period less the slack, less the time from the reference to the
pin. Each group (a bus, or a single port, with the scan ports left out) is judged
by its worst pin over the four tiles. The budgets are read from both the tile's
sign-off configuration and its function-mode constraints, and the check fails where
the two disagree. A pin with no timed path is listed with the timer's reason
(``rot_cs_sin[15]`` is a constant 0), and a group with no timed path at all fails.
The table goes to ``build/checks/tile_port_budget.rst`` and ends in ``TILE PORT
BUDGET PASS`` or ``TILE PORT BUDGET FAIL`` with the groups that are over.

The bad input is tile 3 of the release 1.0 top, timed with the back end's
parasitics, against that release's 5.0 ns budgets
(``tests/checks/tile_port_budget/``). The check refuses it with ``TILE PORT BUDGET
FAIL: out_data 5.46 > 5.00 ns, rot_y 5.43 > 5.00 ns``. A second case sets the
release 1.0 sign-off configuration against the present constraints, and the check
refuses it because the two give different budgets. Run on the whole release 1.0
layout with sign-off's parasitics, the check fails on four groups (run record "Tile
port budgets that the top keeps").

SRAM clock lead before routing
------------------------------

The lead of the SRAM clock pins over the top's registers rests on the clock tree,
so it is checked as soon as the tree stands, before routing starts. ``make
check-sram-lead-cts`` runs ``scripts/clock_latency.tcl`` in the router's own
session on ``cts.odb``, with the wires it estimates, and ``route-top`` depends on
it. Its verdict is that of ``check-clock-latency``, whose bad input it shares. The
router's estimate reads the lead a little higher than the routed wires do, so the
clock tree stage moves an SRAM leaf that is below 0.6 ns up its branch, to a lead of
at most 0.85 ns (:doc:`clocking`, section Core clock tree).

Clock slew
----------

The constraints set no slew limit on clock paths, and sign-off holds every clock
pin of a register, SRAM or tile to the Liberty limits. The trees are built to
0.18 ns at the slow corner (``clock_leaf_slew_limit`` in each level's
``cts_settings.tcl``), and ``make check-clock-slew`` holds every pin of every clock
network to that value at each corner in both modes. ``scripts/clock_slew.tcl``
finds the pins with the timer's clock network walk and lists the register, SRAM
and tile clock pins apart, so that a sink the walk misses fails as a pin without a
slew. ``scripts/clock_slew.py`` ends in ``CLOCK-SLEW PASS`` or ``CLOCK-SLEW FAIL``
with the worst pins. Its bad inputs are a leaf over the limit, a session file cut
off within a line, a register clocked from outside the network and a session that
wrote nothing (``tests/checks/clock_slew/``).

Power
-----

``make check-power`` measures the engine's power on the workload run with ``make
power`` and fails above 105.26 mW, 85% of the 123.83 mW that the same measurement
gives release 1.3 (run record "Power baseline: release 1.3"). The workload run
of the bench is simulated on both routed netlists, flat, with zero delay, one run
for each window (accumulation, decomposition, output, idle and reset), each tile
instance with its own activity. The cell power is the timer's, from the typical
Liberty, the typical extracted parasitics of both levels and the activity of
every cell pin. SRAM power is counted from the clock edges of each macro and port
in each Liberty enable state, times the Liberty energies, and the figure from pin
duties is shown beside it only as a cross-check. The report splits the power by
unit, class and phase. It fails on a missing activity file, an instance that the
netlists do not have, an SRAM that it cannot match and a line it cannot read.
``make selftest-power`` offers it the last measurement without one window's
activity and with a tile instance that the netlist lacks, and both are refused.
Glitches are left out, and the SRAM figures rest on the kit's typical Liberty.
