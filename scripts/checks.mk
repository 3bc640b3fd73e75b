# The project's own checks beside the sign-off command, and the bad inputs that each
# of them must refuse. Included by the Makefile after the flow's make files, whose
# build folders and file lists they read.
TOOLS_DIR ?= tools
FLOW_DIR ?= flow
FLOW_BUILD ?= build/flow
TILE_BUILD ?= $(FLOW_BUILD)/tile
TOP_BUILD ?= $(FLOW_BUILD)/top
TILE_VIEWS ?= $(TILE_BUILD)/views
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT_LIBS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PIXEL_SRAM ?= RM_IHPSG13_1P_256x64_c2_bm_bist
BANK_SRAM ?= RM_IHPSG13_2P_256x32_c2_bm_bist
TILE_RTL ?= rtl/pca_pkg.sv rtl/pca_clock_gate.sv $(sort $(wildcard rtl/pca_tile*.sv))
TOP_RTL ?= rtl/pca_pkg.sv $(filter-out rtl/pca_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHECKS_BUILD ?= build/checks

include $(TOOLS_DIR)/xprop.mk
include $(TOOLS_DIR)/scan_shift.mk

.PHONY: checks checks-selftest check-xprop check-scan check-pipeline-slack \
  check-flat-timing check-clock-latency check-sram-lead-cts check-tile-port-budget \
  xprop-rtl-tile xprop-rtl-top xprop-synth-tile xprop-synth-top xprop-final-tile xprop-final-top \
  scan-tile scan-top scan-final-tile scan-final-top check-scan-placed selftest-xprop \
  selftest-scan selftest-scan-placed selftest-scan-final selftest-scan-order selftest-pipeline-slack \
  selftest-flat-timing selftest-clock-latency selftest-tile-port-budget

checks: check-xprop check-scan check-pipeline-slack check-flat-timing check-clock-latency \
  check-clock-slew check-tile-port-budget check-gate-enables selftest-flat-timing-tied

checks-selftest: selftest-xprop selftest-scan selftest-pipeline-slack selftest-flat-timing \
  selftest-clock-latency selftest-clock-slew selftest-tile-port-budget selftest-gate-enables

# A missing input fails the check that needs it
require = @for file in $(1); do test -f $$file || \
  { echo "CHECK FAIL $$file does not exist yet ($(2))"; exit 1; }; done

# $(call expect_fail,COMMANDS,TEXT,LOG) passes only if COMMANDS fail with TEXT in their output
expect_fail = ( $(1) ) > $(3) 2>&1; status=$$?; cat $(3); \
  if [ $$status -ne 0 ] && grep -q "$(2)" $(3); then echo "bad input refused as expected ($(3))"; \
  else echo "CHECK FAIL the bad input was not refused with '$(2)'"; exit 1; fi

# Models
KIT_VERILOG = $(KIT_LIBS)/sg13g2_stdcell/verilog
SRAM_VERILOG = $(KIT_LIBS)/sg13g2_sram/verilog
CELL_MODELS = $(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v
MACRO_MODELS = $(SRAM_VERILOG)/$(PIXEL_SRAM).v $(SRAM_VERILOG)/$(BANK_SRAM).v \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CELL_LEFS = $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT_LIBS)/sg13g2_sram/lef/$(PIXEL_SRAM).lef $(KIT_LIBS)/sg13g2_sram/lef/$(BANK_SRAM).lef

# Packages ahead of the modules that import them
TILE_SOURCES = $(filter %_pkg.sv,$(TILE_RTL)) $(filter-out %_pkg.sv,$(TILE_RTL))
TOP_SOURCES = $(filter %_pkg.sv,$(TOP_RTL)) $(filter-out %_pkg.sv,$(TOP_RTL))

# Netlists of both levels, synthesized and final
TILE_SYNTH_NETLIST ?= $(TILE_BUILD)/synth/pca_tile.v
TOP_SYNTH_NETLIST ?= $(TOP_BUILD)/synth/pca_top.v
TILE_PLACED_NETLIST ?= $(TILE_BUILD)/place.v
TOP_PLACED_NETLIST ?= $(TOP_BUILD)/place.v
TILE_FINAL_NETLIST ?= $(TILE_BUILD)/final.v
TOP_FINAL_NETLIST ?= $(TOP_BUILD)/final.v

# Four-state simulation from X: after both resets, no control output is unknown

XPROP_BUILD = $(CHECKS_BUILD)/xprop
XPROP_VERDICT = python3 scripts/sim_verdict.py --prefix XPROP

check-xprop: xprop-rtl-tile xprop-rtl-top xprop-synth-tile xprop-synth-top \
  xprop-final-tile xprop-final-top

xprop-rtl-tile:
	@mkdir -p $(XPROP_BUILD)/rtl-tile
	$(call xprop_run,xprop_tile_tb,$(TILE_SOURCES) tb/xprop_tile_tb.sv,$(CELL_MODELS),$(XPROP_BUILD)/rtl-tile/sim.log); \
	  $(XPROP_VERDICT) $$? $(XPROP_BUILD)/rtl-tile/sim.log

xprop-rtl-top:
	@mkdir -p $(XPROP_BUILD)/rtl-top
	$(call xprop_run,xprop_top_tb,$(TOP_SOURCES) tb/xprop_top_tb.sv,$(MACRO_MODELS) $(CELL_MODELS),$(XPROP_BUILD)/rtl-top/sim.log); \
	  $(XPROP_VERDICT) $$? $(XPROP_BUILD)/rtl-top/sim.log

xprop-synth-tile:
	$(call require,$(TILE_SYNTH_NETLIST),make synth-tile)
	@mkdir -p $(XPROP_BUILD)/synth-tile
	$(call xprop_run_netlist,xprop_tile_tb,$(TILE_SYNTH_NETLIST) tb/xprop_tile_tb.sv,$(CELL_MODELS),$(XPROP_BUILD)/synth-tile/sim.log); \
	  $(XPROP_VERDICT) $$? $(XPROP_BUILD)/synth-tile/sim.log

xprop-synth-top:
	$(call require,$(TOP_SYNTH_NETLIST) $(TILE_SYNTH_NETLIST),make synth-top)
	@mkdir -p $(XPROP_BUILD)/synth-top
	$(call xprop_run_netlist,xprop_top_tb,$(TOP_SYNTH_NETLIST) $(TILE_SYNTH_NETLIST) tb/xprop_top_tb.sv,$(MACRO_MODELS) $(CELL_MODELS),$(XPROP_BUILD)/synth-top/sim.log); \
	  $(XPROP_VERDICT) $$? $(XPROP_BUILD)/synth-top/sim.log

xprop-final-tile:
	$(call require,$(TILE_FINAL_NETLIST),the tile is not routed yet)
	@mkdir -p $(XPROP_BUILD)/final-tile
	$(call xprop_run_netlist,xprop_tile_tb,$(TILE_FINAL_NETLIST) tb/xprop_tile_tb.sv,$(CELL_MODELS),$(XPROP_BUILD)/final-tile/sim.log); \
	  $(XPROP_VERDICT) $$? $(XPROP_BUILD)/final-tile/sim.log

xprop-final-top:
	$(call require,$(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST),the top is not routed yet)
	@mkdir -p $(XPROP_BUILD)/final-top
	$(call xprop_run_netlist,xprop_top_tb,$(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST) tb/xprop_top_tb.sv,$(MACRO_MODELS) $(CELL_MODELS),$(XPROP_BUILD)/final-top/sim.log); \
	  $(XPROP_VERDICT) $$? $(XPROP_BUILD)/final-top/sim.log

# Bad input: the tile's RTL with the drain flag's reset taken out
XPROP_BAD = $(CHECKS_BUILD)/selftest/xprop

selftest-xprop:
	rm -rf $(XPROP_BAD) && mkdir -p $(XPROP_BAD)/rtl
	cp $(TILE_RTL) $(XPROP_BAD)/rtl/
	patch -s -p1 -d $(XPROP_BAD) < tests/checks/xprop/lost_reset.patch
	$(call xprop_run,xprop_tile_tb,$(addprefix $(XPROP_BAD)/,$(TILE_SOURCES)) tb/xprop_tile_tb.sv,$(CELL_MODELS),$(XPROP_BAD)/sim.log); \
	  $(XPROP_VERDICT) $$? $(XPROP_BAD)/sim.log --expect-fail "XPROP FAIL out_valid"

# Scan shift through every chain of the stitched netlists of each level: the final
# netlists that are handed off (check-scan, in make checks), whose chains must also hold
# the placed netlists' flip-flops in the placed order, and the placed netlists as an
# early check (check-scan-placed)

SCAN_BUILD = $(CHECKS_BUILD)/scan_shift
SCAN_CHAINS = python3 -B scripts/scan_chains.py
SCAN_BENCH = tests/checks/scan_shift

check-scan: scan-final-tile scan-final-top

check-scan-placed: scan-tile scan-top

# $(call scan_shift,LEVEL,BENCH,NETLISTS,MODELS,FOLDER) traces the chains, shifts a
# pattern through them and compares the lengths; a chain that can't be traced still
# gets shifted, so that the simulation shows the fault too
scan_shift = mkdir -p $(5) && \
  $(SCAN_CHAINS) trace $(addprefix --netlist ,$(3)) --top $(1) $(addprefix --lef ,$(CELL_LEFS)) \
    --json $(5)/chains.json; \
  length=$$($(SCAN_CHAINS) bound --json $(5)/chains.json) || { echo "$$length"; exit 1; }; \
  $(call scan_shift_run,$(2),$(3) $(SCAN_BENCH)/scan_shift_measure.sv $(SCAN_BENCH)/$(2).sv,$(4),+max_length=$$length,$(5)/sim.log); \
  $(SCAN_CHAINS) compare --json $(5)/chains.json --log $(5)/sim.log

# $(call scan_order,LEVEL,FINAL NETLISTS,PLACED NETLISTS,FOLDER) traces the placed
# netlists and compares the final chains with theirs, link by link
scan_order = $(SCAN_CHAINS) trace $(addprefix --netlist ,$(3)) --top $(1) $(addprefix --lef ,$(CELL_LEFS)) \
    --json $(4)/placed_chains.json > $(4)/placed_trace.log && \
  $(SCAN_CHAINS) order --json $(4)/chains.json --reference $(4)/placed_chains.json \
    --reference-name "the placed netlist"

scan-tile:
	$(call require,$(TILE_PLACED_NETLIST),make place-tile)
	$(call scan_shift,pca_tile,scan_shift_tile_tb,$(TILE_PLACED_NETLIST),$(CELL_MODELS),$(SCAN_BUILD)/tile)

scan-top:
	$(call require,$(TOP_PLACED_NETLIST) $(TILE_PLACED_NETLIST),make place-top)
	$(call scan_shift,pca_top,scan_shift_top_tb,$(TOP_PLACED_NETLIST) $(TILE_PLACED_NETLIST),$(MACRO_MODELS) $(CELL_MODELS),$(SCAN_BUILD)/top)

scan-final-tile:
	$(call require,$(TILE_FINAL_NETLIST) $(TILE_PLACED_NETLIST),the tile is not routed yet)
	$(call scan_shift,pca_tile,scan_shift_tile_tb,$(TILE_FINAL_NETLIST),$(CELL_MODELS),$(SCAN_BUILD)/final-tile)
	$(call scan_order,pca_tile,$(TILE_FINAL_NETLIST),$(TILE_PLACED_NETLIST),$(SCAN_BUILD)/final-tile)

scan-final-top:
	$(call require,$(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST) $(TOP_PLACED_NETLIST) $(TILE_PLACED_NETLIST),the top is not routed yet)
	$(call scan_shift,pca_top,scan_shift_top_tb,$(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST),$(MACRO_MODELS) $(CELL_MODELS),$(SCAN_BUILD)/final-top)
	$(call scan_order,pca_top,$(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST),$(TOP_PLACED_NETLIST) $(TILE_PLACED_NETLIST),$(SCAN_BUILD)/final-top)

# Bad inputs: the placed and the final tile, each with one link of a chain tied low, and
# a placed trace with two neighbouring links of a chain swapped, against which the final
# chains must differ
SCAN_BAD = $(CHECKS_BUILD)/selftest/scan_shift

# $(call scan_broken,NETLIST,FOLDER) refuses a copy of the tile's NETLIST with a link tied
scan_broken = rm -rf $(2) && mkdir -p $(2)/good && \
  $(SCAN_CHAINS) trace --netlist $(1) --top pca_tile $(addprefix --lef ,$(CELL_LEFS)) \
    --json $(2)/good/chains.json > $(2)/good/trace.log && \
  $(SCAN_CHAINS) break --json $(2)/good/chains.json --case $(SCAN_BENCH)/broken_link.txt \
    --write $(2)/pca_tile_broken.v && \
  $(call expect_fail,$(call scan_shift,pca_tile,scan_shift_tile_tb,$(2)/pca_tile_broken.v,$(CELL_MODELS),$(2)),pattern never seen at the output,$(2)/check.log)

selftest-scan: selftest-scan-placed selftest-scan-final selftest-scan-order

selftest-scan-placed:
	$(call require,$(TILE_PLACED_NETLIST),make place-tile)
	@$(call scan_broken,$(TILE_PLACED_NETLIST),$(SCAN_BAD)/placed)

selftest-scan-final:
	$(call require,$(TILE_FINAL_NETLIST),the tile is not routed yet)
	@$(call scan_broken,$(TILE_FINAL_NETLIST),$(SCAN_BAD)/final)

selftest-scan-order:
	$(call require,$(TILE_FINAL_NETLIST) $(TILE_PLACED_NETLIST),the tile is not routed yet)
	rm -rf $(SCAN_BAD)/order && mkdir -p $(SCAN_BAD)/order
	$(SCAN_CHAINS) trace --netlist $(TILE_PLACED_NETLIST) --top pca_tile $(addprefix --lef ,$(CELL_LEFS)) \
	  --json $(SCAN_BAD)/order/placed_chains.json > $(SCAN_BAD)/order/placed_trace.log
	$(SCAN_CHAINS) trace --netlist $(TILE_FINAL_NETLIST) --top pca_tile $(addprefix --lef ,$(CELL_LEFS)) \
	  --json $(SCAN_BAD)/order/chains.json > $(SCAN_BAD)/order/trace.log
	$(SCAN_CHAINS) swap --json $(SCAN_BAD)/order/placed_chains.json --case $(SCAN_BENCH)/broken_link.txt \
	  --write $(SCAN_BAD)/order/swapped_chains.json
	@$(call expect_fail,$(SCAN_CHAINS) order --json $(SCAN_BAD)/order/chains.json \
	  --reference $(SCAN_BAD)/order/swapped_chains.json --reference-name "the swapped trace",chain 1 differs from the swapped trace at link 100,$(SCAN_BAD)/order/check.log)

# Timing sessions of the layout, in OpenROAD's commands

TIMING_SESSION ?= $(OPENROAD) -exit
STA ?= sta
FLAT_SESSION ?= $(STA) -exit
TIMING_ENV = env PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS)
SIGNOFF_BUILD ?= build/signoff
# Sign-off configurations of the top and the tile whose layouts the checks read
TOP_SIGNOFF_NAME ?= pca_top
TILE_SIGNOFF_NAME ?= pca_tile

# Parasitics of a level at a corner: the back end's, else those that sign-off extracted
# $(call parasitics,BUILD,NAME,CORNER)
parasitics = $(or $(firstword $(wildcard $(1)/final_$(3).spef $(SIGNOFF_BUILD)/$(2)/parasitics/*$(3)*.spef)),$(1)/final_$(3).spef)
TILE_SPEF_SLOW = $(call parasitics,$(TILE_BUILD),pca_tile,slow)
TILE_SPEF_FAST = $(call parasitics,$(TILE_BUILD),pca_tile,fast)
TOP_SPEF_SLOW = $(call parasitics,$(TOP_BUILD),pca_top,slow)
TOP_SPEF_FAST = $(call parasitics,$(TOP_BUILD),pca_top,fast)
ROUTED_TILE_VIEWS ?= $(TILE_BUILD)/final

# $(call timing_session,SCRIPT,LOG,SETTINGS) fails with the log's end if the session does
timing_session = $(TIMING_ENV) $(3) $(TIMING_SESSION) $(1) > $(2) 2>&1 || \
  { tail -n 20 $(2); echo "CHECK FAIL the timing session $(1) ended with an error ($(2))"; exit 1; }

# Worst setup slack of every stage of the angle and rotation pipelines at the slow corner,
# on the routed databases once the back end has written them, else on the placed ones

PIPELINE_BUILD = $(CHECKS_BUILD)/pipeline_slack
TILE_ROUTED = $(wildcard $(TILE_BUILD)/final.def)
TOP_ROUTED = $(wildcard $(TOP_BUILD)/final.def)
TILE_PIPELINE = LEVEL=tile CORNER=slow TILE_VIEWS=$(TILE_VIEWS) \
  DEF=$(if $(TILE_ROUTED),$(TILE_ROUTED),$(TILE_BUILD)/place.def) SPEF=$(if $(TILE_ROUTED),$(TILE_SPEF_SLOW))
TOP_PIPELINE = LEVEL=top CORNER=slow TILE_VIEWS=$(if $(TOP_ROUTED),$(ROUTED_TILE_VIEWS),$(TILE_VIEWS)) \
  DEF=$(if $(TOP_ROUTED),$(TOP_ROUTED),$(TOP_BUILD)/place.def) SPEF=$(if $(TOP_ROUTED),$(TOP_SPEF_SLOW))

# $(call pipeline_slack,FOLDER,TILE EXTRA SDC)
pipeline_slack = mkdir -p $(1) && \
  $(call timing_session,scripts/endpoint_slack.tcl,$(1)/tile.log,$(TILE_PIPELINE) EXTRA_SDC=$(2) OUT=$(1)/tile.txt) && \
  $(call timing_session,scripts/endpoint_slack.tcl,$(1)/top.log,$(TOP_PIPELINE) OUT=$(1)/top.txt) && \
  python3 scripts/pipeline_slack.py --top $(1)/top.txt --tile $(1)/tile.txt --out $(1)/pipeline_slack.rst

check-pipeline-slack:
	$(call require,$(or $(TILE_ROUTED),$(TILE_BUILD)/place.def) $(or $(TOP_ROUTED),$(TOP_BUILD)/place.def),make place-top)
	$(if $(TOP_ROUTED),,$(call require,$(TILE_VIEWS)/pca_tile_slow.lib,make views-tile))
	$(if $(TILE_ROUTED),$(call require,$(TILE_SPEF_SLOW),the routed tile has no parasitics yet))
	$(if $(TOP_ROUTED),$(call require,$(TOP_SPEF_SLOW) $(ROUTED_TILE_VIEWS)/pca_tile_slow.lib,the routed top has no parasitics or tile views yet))
	$(call pipeline_slack,$(PIPELINE_BUILD)); status=$$?; \
	  cp $(PIPELINE_BUILD)/pipeline_slack.rst $(CHECKS_BUILD)/pipeline_slack.rst 2>/dev/null; exit $$status

# Bad input: a setup uncertainty that no multiplier stage meets, in the tile's session
PIPELINE_BAD = $(CHECKS_BUILD)/selftest/pipeline_slack

selftest-pipeline-slack:
	$(call require,$(TILE_BUILD)/place.def $(TOP_BUILD)/place.def,make place-top)
	$(if $(TOP_ROUTED),,$(call require,$(TILE_VIEWS)/pca_tile_slow.lib,make views-tile))
	rm -rf $(PIPELINE_BAD) && mkdir -p $(CHECKS_BUILD)/selftest
	@$(call expect_fail,$(call pipeline_slack,$(PIPELINE_BAD),tests/checks/pipeline_slack/tight_uncertainty.sdc),multiplier stage 1: -[0-9.]* ns at the tile,$(PIPELINE_BAD).log)

# Flat setup and hold across both levels at the slow and fast corners, in function and
# shift mode, and the window of scan enable and test mode in shift mode

FLAT_BUILD = $(CHECKS_BUILD)/flat_timing
FLAT_INPUTS = $(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST) $(TOP_SPEF_SLOW) $(TOP_SPEF_FAST) \
  $(TILE_SPEF_SLOW) $(TILE_SPEF_FAST)
FLAT_CASES = tests/checks/flat_timing

# $(call flat_session,MODE,CORNER,SPEF CORNER) writes FLAT_BUILD/MODE_CORNER.txt
flat_session = $(TIMING_ENV) TILE_VIEWS=$(ROUTED_TILE_VIEWS) MODE=$(1) CORNER=$(2) TOP_NETLIST=$(TOP_FINAL_NETLIST) \
  TILE_NETLIST=$(TILE_FINAL_NETLIST) TOP_SPEF=$(TOP_SPEF_$(3)) TILE_SPEF=$(TILE_SPEF_$(3)) \
  OUT=$(FLAT_BUILD)/$(1)_$(2).txt $(FLAT_SESSION) scripts/flat_timing.tcl > $(FLAT_BUILD)/$(1)_$(2).log 2>&1 || \
  { tail -n 20 $(FLAT_BUILD)/$(1)_$(2).log; echo "FLAT FAIL the $(1) $(2) session ended with an error"; exit 1; }

check-flat-timing:
	$(call require,$(FLAT_INPUTS),the routed databases and their parasitics at both corners)
	mkdir -p $(FLAT_BUILD)
	$(call flat_session,func,slow,SLOW)
	$(call flat_session,func,fast,FAST)
	$(call flat_session,shift,slow,SLOW)
	$(call flat_session,shift,fast,FAST)
	python3 scripts/flat_timing.py func:slow=$(FLAT_BUILD)/func_slow.txt func:fast=$(FLAT_BUILD)/func_fast.txt \
	  shift:slow=$(FLAT_BUILD)/shift_slow.txt shift:fast=$(FLAT_BUILD)/shift_fast.txt \
	  --out $(CHECKS_BUILD)/flat_timing.rst

# Bad inputs: a fast-corner summary with a hold miss, and shift-mode summaries with a scan
# enable hold miss, without the window of test_mode, with a line that is not understood,
# with ring registers that scan_en reaches from the core clock only, and with a clock
# gate whose test enable scan_en does not reach
selftest-flat-timing:
	@mkdir -p $(CHECKS_BUILD)/selftest
	@$(call expect_fail,python3 scripts/flat_timing.py fast=$(FLAT_CASES)/hold_miss.txt,FLAT FAIL func fast hold WNS,$(CHECKS_BUILD)/selftest/flat_timing.log)
	@$(call expect_fail,python3 scripts/flat_timing.py shift:fast=$(FLAT_CASES)/scan_en_hold_miss.txt,FLAT FAIL shift fast scan_en hold -0.012 ns,$(CHECKS_BUILD)/selftest/flat_timing_scan_en.log)
	@$(call expect_fail,python3 scripts/flat_timing.py shift:slow=$(FLAT_CASES)/window_missing.txt,lacks the window of test_mode,$(CHECKS_BUILD)/selftest/flat_timing_window.log)
	@$(call expect_fail,python3 scripts/flat_timing.py shift:fast=$(FLAT_CASES)/window_unparsed.txt,is not understood,$(CHECKS_BUILD)/selftest/flat_timing_unparsed.log)
	@$(call expect_fail,python3 scripts/flat_timing.py shift:slow=$(FLAT_CASES)/unmatched_clock.txt,130 scan_en pins without a path from their own clock,$(CHECKS_BUILD)/selftest/flat_timing_unmatched.log)
	@$(call expect_fail,python3 scripts/flat_timing.py shift:fast=$(FLAT_CASES)/unreached_enable.txt,scan_en reaches no timed path at 1 of 18552,$(CHECKS_BUILD)/selftest/flat_timing_unreached.log)

# The tile's insertion delay at each corner and the lead of the SRAM clock pins over the
# top's registers, on the routed databases

CLOCK_BUILD = $(CHECKS_BUILD)/clock_latency
CLOCK_INPUTS = $(TILE_BUILD)/final.def $(TOP_BUILD)/final.def $(ROUTED_TILE_VIEWS)/pca_tile_slow.lib \
  $(ROUTED_TILE_VIEWS)/pca_tile_fast.lib $(TILE_SPEF_SLOW) $(TILE_SPEF_FAST) $(TOP_SPEF_SLOW) $(TOP_SPEF_FAST)

check-clock-latency:
	$(call require,$(CLOCK_INPUTS),the routed databases and their parasitics at both corners)
	mkdir -p $(CLOCK_BUILD)
	$(call timing_session,scripts/clock_latency.tcl,$(CLOCK_BUILD)/tile_slow.log,LEVEL=tile CORNER=slow DEF=$(TILE_BUILD)/final.def SPEF=$(TILE_SPEF_SLOW) OUT=$(CLOCK_BUILD)/tile_slow.txt)
	$(call timing_session,scripts/clock_latency.tcl,$(CLOCK_BUILD)/tile_fast.log,LEVEL=tile CORNER=fast DEF=$(TILE_BUILD)/final.def SPEF=$(TILE_SPEF_FAST) OUT=$(CLOCK_BUILD)/tile_fast.txt)
	$(call timing_session,scripts/clock_latency.tcl,$(CLOCK_BUILD)/top_slow.log,LEVEL=top CORNER=slow TILE_VIEWS=$(ROUTED_TILE_VIEWS) DEF=$(TOP_BUILD)/final.def SPEF=$(TOP_SPEF_SLOW) OUT=$(CLOCK_BUILD)/top_slow.txt)
	$(call timing_session,scripts/clock_latency.tcl,$(CLOCK_BUILD)/top_fast.log,LEVEL=top CORNER=fast TILE_VIEWS=$(ROUTED_TILE_VIEWS) DEF=$(TOP_BUILD)/final.def SPEF=$(TOP_SPEF_FAST) OUT=$(CLOCK_BUILD)/top_fast.txt)
	python3 scripts/clock_latency.py tile:slow=$(CLOCK_BUILD)/tile_slow.txt tile:fast=$(CLOCK_BUILD)/tile_fast.txt \
	  top:slow=$(CLOCK_BUILD)/top_slow.txt top:fast=$(CLOCK_BUILD)/top_fast.txt \
	  --signoff-report pca_tile=$(SIGNOFF_BUILD)/$(TILE_SIGNOFF_NAME)/report.json \
	  --signoff-report pca_top=$(SIGNOFF_BUILD)/$(TOP_SIGNOFF_NAME)/report.json --out $(CHECKS_BUILD)/clock_latency.rst

# The same lead on the top's clock tree before routing, in the router's session on its
# own database with the wires it estimates, as the clock tree stage saw them, since a
# tree that loses the lead fails SRAM input hold at the slow corner. Routing waits for it.
check-sram-lead-cts: cts-top
	mkdir -p $(CLOCK_BUILD)
	$(TIMING_ENV) LEVEL=top CORNER=slow TILE_VIEWS=$(ROUTED_TILE_VIEWS) DB=$(TOP_BUILD)/cts.odb SPEF= \
	  OUT=$(CLOCK_BUILD)/top_cts.txt $(PNR_TOP) scripts/clock_latency.tcl > $(CLOCK_BUILD)/top_cts.log 2>&1 || \
	  { tail -n 20 $(CLOCK_BUILD)/top_cts.log; echo "CHECK FAIL the router's session ended with an error"; exit 1; }
	python3 scripts/clock_latency.py top:slow=$(CLOCK_BUILD)/top_cts.txt

# Bad input: arrivals of a top whose SRAM clock pins hang on the registers' branch
selftest-clock-latency:
	@mkdir -p $(CHECKS_BUILD)/selftest
	@$(call expect_fail,python3 scripts/clock_latency.py top:slow=tests/checks/clock_latency/sram_on_register_branch.txt,CLOCK FAIL .* leads the registers by 0.0,$(CHECKS_BUILD)/selftest/clock_latency.log)

# Slew at every pin of the clock networks of both routed levels, in both modes, against
# the limit that the tree is built to. The typical corner is read where its parasitics
# and the tile's typical view exist.

SLEW_BUILD = $(CHECKS_BUILD)/clock_slew
SLEW_CASES = tests/checks/clock_slew
SLEW_VERDICT = python3 scripts/clock_slew.py
SLEW_TYP_INPUTS = $(call parasitics,$(TILE_BUILD),pca_tile,typ) $(call parasitics,$(TOP_BUILD),pca_top,typ) \
  $(ROUTED_TILE_VIEWS)/pca_tile_typ.lib
SLEW_CORNERS = slow fast $(if $(filter $(words $(SLEW_TYP_INPUTS)),$(words $(wildcard $(SLEW_TYP_INPUTS)))),typ)
SLEW_SESSIONS = $(foreach level,tile top,$(foreach mode,func shift,$(foreach corner,$(SLEW_CORNERS),$(level):$(mode):$(corner))))
SLEW_INPUTS = $(TILE_BUILD)/final.def $(TOP_BUILD)/final.def $(foreach corner,slow fast, \
  $(call parasitics,$(TILE_BUILD),pca_tile,$(corner)) $(call parasitics,$(TOP_BUILD),pca_top,$(corner)) \
  $(ROUTED_TILE_VIEWS)/pca_tile_$(corner).lib)

# $(call slew_session,LEVEL,MODE,CORNER) writes SLEW_BUILD/LEVEL_MODE_CORNER.txt
slew_level_build = $(if $(filter top,$(1)),$(TOP_BUILD),$(TILE_BUILD))
slew_session = $(call timing_session,scripts/clock_slew.tcl,$(SLEW_BUILD)/$(1)_$(2)_$(3).log,LEVEL=$(1) MODE=$(2) \
  CORNER=$(3) TILE_VIEWS=$(ROUTED_TILE_VIEWS) DEF=$(call slew_level_build,$(1))/final.def \
  SPEF=$(call parasitics,$(call slew_level_build,$(1)),pca_$(1),$(3)) OUT=$(SLEW_BUILD)/$(1)_$(2)_$(3).txt)

.PHONY: check-clock-slew selftest-clock-slew

check-clock-slew:
	$(call require,$(SLEW_INPUTS),the routed databases and their parasitics at both corners)
	rm -rf $(SLEW_BUILD) && mkdir -p $(SLEW_BUILD)
	@$(foreach level,tile top,$(foreach mode,func shift,$(foreach corner,$(SLEW_CORNERS),\
	  echo "clock slew session $(level) $(mode) $(corner)"; $(call slew_session,$(level),$(mode),$(corner));)))
	$(SLEW_VERDICT) $(foreach session,$(SLEW_SESSIONS),$(session)=$(SLEW_BUILD)/$(subst :,_,$(session)).txt)

# Bad inputs: a leaf driver left at the smallest size, a session file cut off within a
# line, a register clocked from outside the clock network and a session that wrote nothing
selftest-clock-slew:
	@mkdir -p $(CHECKS_BUILD)/selftest && rm -f $(CHECKS_BUILD)/selftest/clock_slew_absent.txt
	@$(call expect_fail,$(SLEW_VERDICT) tile:func:slow=$(SLEW_CASES)/leaf_over_limit.txt,CLOCK-SLEW FAIL .*/CLK 0.232 at tile func slow,$(CHECKS_BUILD)/selftest/clock_slew_leaf.log)
	@$(call expect_fail,$(SLEW_VERDICT) tile:func:slow=$(SLEW_CASES)/cut_off.txt,is not understood,$(CHECKS_BUILD)/selftest/clock_slew_cut_off.log)
	@$(call expect_fail,$(SLEW_VERDICT) tile:func:slow=$(SLEW_CASES)/off_network.txt,1 of 3 clock pins are not on a clock network,$(CHECKS_BUILD)/selftest/clock_slew_off_network.log)
	@$(call expect_fail,$(SLEW_VERDICT) tile:func:slow=$(CHECKS_BUILD)/selftest/clock_slew_absent.txt,the session did not run,$(CHECKS_BUILD)/selftest/clock_slew_absent.log)

# Outside delay at every tile port of the routed top against the tile's own port budgets,
# at the slow corner. The top's parasitics are sign-off's maximum RC, as the tile's own
# sign-off reads them: the back end's nominal extraction reads the 5 mm spine wires up to
# 0.46 ns faster.

BUDGET_BUILD = $(CHECKS_BUILD)/tile_port_budget
TILE_BUDGET_TOML ?= signoff/pca_tile.toml
TILE_BUDGET_SDC ?= constraints/pca_tile_func.sdc
BUDGET_SPEF ?= $(SIGNOFF_BUILD)/$(TOP_SIGNOFF_NAME)/parasitics/slow_1p08V_125C.spef
BUDGET_INPUTS = $(TOP_BUILD)/final.def $(BUDGET_SPEF) $(ROUTED_TILE_VIEWS)/pca_tile_slow.lib
BUDGET_VERDICT = python3 scripts/tile_port_budget.py

check-tile-port-budget:
	$(call require,$(BUDGET_INPUTS),the routed top with its parasitics and the routed tile's views)
	mkdir -p $(BUDGET_BUILD)
	$(call timing_session,scripts/tile_port_budget.tcl,$(BUDGET_BUILD)/session.log,LEVEL=top CORNER=slow TILE_VIEWS=$(ROUTED_TILE_VIEWS) DEF=$(TOP_BUILD)/final.def SPEF=$(BUDGET_SPEF) OUT=$(BUDGET_BUILD)/pins.txt)
	$(BUDGET_VERDICT) $(BUDGET_BUILD)/pins.txt --liberty $(ROUTED_TILE_VIEWS)/pca_tile_slow.lib \
	  --toml $(TILE_BUDGET_TOML) --sdc $(TILE_BUDGET_SDC) --out $(CHECKS_BUILD)/tile_port_budget.rst

# Bad inputs: one tile of the release 1.0 top against the 5.0 ns budgets of that release,
# and those budgets in the sign-off configuration against today's constraints
BUDGET_CASES = tests/checks/tile_port_budget

selftest-tile-port-budget:
	@mkdir -p $(CHECKS_BUILD)/selftest
	@$(call expect_fail,$(BUDGET_VERDICT) $(BUDGET_CASES)/release_1.0_tile3.txt --liberty $(BUDGET_CASES)/pca_tile_slow_clk.lib \
	  --toml $(BUDGET_CASES)/release_1.0_budgets.toml --sdc $(BUDGET_CASES)/release_1.0_budgets.sdc,TILE PORT BUDGET FAIL: out_data 5.46 > 5.00 ns,$(CHECKS_BUILD)/selftest/tile_port_budget.log)
	@$(call expect_fail,$(BUDGET_VERDICT) $(BUDGET_CASES)/release_1.0_tile3.txt --liberty $(BUDGET_CASES)/pca_tile_slow_clk.lib \
	  --toml $(BUDGET_CASES)/release_1.0_budgets.toml --sdc constraints/pca_tile_func.sdc,out_data budget 5.0 ns in .* but 6.3 ns in,$(CHECKS_BUILD)/selftest/tile_port_budget_disagree.log)

# Tables of the integration notes, from the finished views, the final netlists and the
# last whole sign-off of both levels

INTEGRATION_BUILD = $(CHECKS_BUILD)/integration
INTEGRATION_INPUTS = $(TOP_BUILD)/final/pca_top.lef $(TOP_BUILD)/final.def $(TOP_FINAL_NETLIST) \
  $(TILE_FINAL_NETLIST) $(ROUTED_TILE_VIEWS)/pca_tile.lef $(SIGNOFF_BUILD)/$(TOP_SIGNOFF_NAME)/report.json \
  $(SIGNOFF_BUILD)/$(TILE_SIGNOFF_NAME)/report.json $(foreach corner,slow typ fast, \
  $(TOP_BUILD)/final/pca_top_$(corner).lib $(ROUTED_TILE_VIEWS)/pca_tile_$(corner).lib)

.PHONY: integration-tables

integration-tables:
	$(call require,$(INTEGRATION_INPUTS),make finish-top and a whole sign-off of both levels)
	mkdir -p $(INTEGRATION_BUILD)
	$(SCAN_CHAINS) trace --netlist $(TOP_FINAL_NETLIST) --netlist $(TILE_FINAL_NETLIST) --top pca_top \
	  $(addprefix --lef ,$(CELL_LEFS)) --json $(INTEGRATION_BUILD)/chains.json
	python3 scripts/integration_tables.py --top-views $(TOP_BUILD)/final --tile-views $(ROUTED_TILE_VIEWS) \
	  --top-def $(TOP_BUILD)/final.def --chains $(INTEGRATION_BUILD)/chains.json \
	  --top-report $(SIGNOFF_BUILD)/$(TOP_SIGNOFF_NAME)/report.json --tile-report $(SIGNOFF_BUILD)/$(TILE_SIGNOFF_NAME)/report.json \
	  --out doc/generated

# Bad input of the flat check's spare branch: a copy of the top's final netlist in which
# one unused spare flip-flop, its scan enable still tied low, has the name of a design
# register.
# Only spares may have a scan enable that scan_en does not reach, so the shift session at
# the fast corner must count that enable as unreached and the check must fail.
TIED_BAD = $(CHECKS_BUILD)/selftest/flat_tied

.PHONY: selftest-flat-timing-tied

selftest-flat-timing-tied:
	$(call require,$(FLAT_INPUTS),the routed databases and their parasitics at both corners)
	rm -rf $(TIED_BAD) && mkdir -p $(TIED_BAD)
	spare=$$(awk '/^ sg13g2_sdfrbpq_1 spare_/ { name = $$2 } name && /[.]SCE[(]spare_[A-Za-z0-9_]*_low[0-9]*[)]/ \
	  { print name; exit } /;$$/ { name = "" }' $(TOP_FINAL_NETLIST)); \
	  test -n "$$spare" || { echo "CHECK FAIL no spare flip-flop in $(TOP_FINAL_NETLIST)"; exit 1; }; \
	  sed "s/ $$spare (/ u_unstitched_ff (/" $(TOP_FINAL_NETLIST) > $(TIED_BAD)/final.v; \
	  test $$(grep -c ' u_unstitched_ff (' $(TIED_BAD)/final.v) -eq 1 || \
	    { echo "CHECK FAIL $$spare was not renamed once"; exit 1; }
	@$(call expect_fail,$(subst $(TOP_FINAL_NETLIST),$(TIED_BAD)/final.v,$(subst $(FLAT_BUILD)/,$(TIED_BAD)/,\
	  $(call flat_session,shift,fast,FAST))) && python3 scripts/flat_timing.py shift:fast=$(TIED_BAD)/shift_fast.txt,\
	  reaches no timed path at 1 of .* such as u_unstitched_ff/SCE,$(TIED_BAD)/check.log)

# Clock gate enables: the fixed bench's five runs on the RTL with the gate assertions of
# tb/gate_enables.sv bound into the modules that hold the gates. The sign-off command
# counts a bind as the bench reaching into the design, so these runs are the project's
# own. Any failed assertion or bench error fails the run.
include $(TOOLS_DIR)/bench_sim.mk
GATE_BUILD = $(CHECKS_BUILD)/gate_enables
GATE_RUNS = workload frames reset_sweep status hold_means
GATE_SOURCES ?= $(TOP_SOURCES)
# $(call gate_runs,SOURCES,FOLDER) runs the five runs into FOLDER, two at a time
gate_runs = mkdir -p $(2) && printf '%s\n' $(GATE_RUNS) | xargs -P 2 -I RUN sh -c \
	  '$(call bench_sim_run,pca_tb,$(1) tb/pca_tb.sv tb/gate_enables.sv,$(MACRO_MODELS) $(CELL_MODELS),+test=RUN +seed=3 +period_ns=7.5,$(2)/RUN.log); \
	   echo "exit status $$?" >> $(2)/RUN.log'

.PHONY: check-gate-enables selftest-gate-enables

check-gate-enables:
	rm -rf $(GATE_BUILD)
	$(call gate_runs,$(GATE_SOURCES),$(GATE_BUILD))
	@for run in $(GATE_RUNS); do \
	  status=$$(sed -n 's/^exit status //p' $(GATE_BUILD)/$$run.log); \
	  python3 scripts/sim_verdict.py --prefix BENCH $${status:-1} $(GATE_BUILD)/$$run.log || failed=1; \
	  grep -m3 "Error\|error:" $(GATE_BUILD)/$$run.log; done; \
	  if [ -n "$$failed" ]; then echo "GATE-ENABLES FAIL"; exit 1; fi; echo "GATE-ENABLES PASS every run"

# Bad inputs: the RTL with one enable term dropped, four ways; each must fail an assertion
GATE_FAULTS = gate_angle_trailing gate_ingest_reset gate_mean_reset gate_ring_defaults

selftest-gate-enables:
	@for fault in $(GATE_FAULTS); do \
	  copy=$(GATE_BUILD)-$$fault; rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/ && \
	  patch -d $$copy -p1 -s < tests/faults/$$fault.patch || exit 1; \
	  $(MAKE) -s check-gate-enables GATE_SOURCES="$(addprefix $$copy/,$(TOP_SOURCES))" GATE_BUILD=$$copy/runs \
	    > $$copy/check.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "GATE-ENABLES FAIL" $$copy/check.log; then \
	    echo "$$fault refused as expected ($$copy/check.log)"; else echo "CHECK FAIL $$fault was not refused"; exit 1; fi; \
	done
