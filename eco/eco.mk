# Release 1.2 as a functional ECO on the routed top of release 1.1. Included by the
# project's Makefile after the flow's make files, whose variables it uses.
#
# rtl/ and every script of release 1.1 stay as they are. The patches below are applied
# to copies under the build folder: the first alone gives release 1.1 with the snapshot
# assertion, and all three give release 1.2.
ECO_BUILD ?= build/eco
ECO_TOP_BUILD ?= $(FLOW_BUILD)/top_eco
ECO_PATCHES = eco/snapshot_assertion.patch eco/status_exponent.patch eco/status_bench.patch
ECO_SOURCES = $(ECO_BUILD)/src
ECO_RELEASE11 = $(ECO_BUILD)/release11
ECO_RTL = $(addprefix $(ECO_SOURCES)/,$(TOP_RTL))

.PHONY: eco-src eco-synth eco-layout eco-finish eco eco-fault eco-fault-selftest checks-eco \
  integration-tables-eco eco-paths

# Patched copies of rtl/ and the bench
eco-src:
	$(STAGE) $@ --stamp $(ECO_BUILD)/src.stamp --log $(ECO_BUILD)/src.log \
	  --inputs $(TOP_RTL) tb/pca_tb.sv $(ECO_PATCHES) \
	  --outputs $(ECO_RTL) $(ECO_SOURCES)/tb/pca_tb.sv $(ECO_RELEASE11)/rtl/pca_config.sv -- \
	  sh -c 'rm -rf $(ECO_SOURCES) $(ECO_RELEASE11) && \
	    for dir in $(ECO_SOURCES) $(ECO_RELEASE11); do \
	      mkdir -p $$dir && cp -r rtl tb $$dir/ && patch -d $$dir -p1 -s < eco/snapshot_assertion.patch || exit 1; done && \
	    patch -d $(ECO_SOURCES) -p1 -s < eco/status_exponent.patch && \
	    patch -d $(ECO_SOURCES) -p1 -s < eco/status_bench.patch'

# The patched copy through the same synthesis as release 1.1
eco-synth: eco-src finish-tile
	$(STAGE) $@ --stamp $(ECO_BUILD)/synth/stamp --log $(ECO_BUILD)/synth/synth.log \
	  --inputs $(ECO_RTL) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(TOP_SYNTH_LIBS) \
	    $(TILE_HANDOFF)/pca_tile.lef \
	  --outputs $(ECO_BUILD)/synth/pca_top.v -- \
	  $(SYNTH) top pca_top out $(ECO_BUILD)/synth rtl "$(ECO_RTL)" sdc constraints/pca_top_func.sdc \
	    libs "$(TOP_SYNTH_LIBS)" lefs "$(TOP_SYNTH_LEFS)" blackbox pca_tile

# The ECO on the routed top of release 1.1, and its final views. The picture of the new
# cells needs the drawing program's window, offscreen, for its highlights.
PICTURE_GUI = env QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit
ECO_SCRIPTS = $(call BACKEND_SCRIPTS,top) eco/status_exponent.tcl

eco-layout: finish-top
	$(STAGE) $@ --stamp $(ECO_TOP_BUILD)/functional.stamp --log $(ECO_TOP_BUILD)/functional.log \
	  --inputs $(TOP_BUILD)/final.odb $(TOP_SDC) $(ECO_SCRIPTS) \
	    $(TILE_HANDOFF)/pca_tile_slow.lib $(TILE_HANDOFF)/pca_tile_fast.lib \
	  --outputs $(ECO_TOP_BUILD)/functional.odb -- \
	  $(BACKEND_ENV) LEVEL=top OUT=$(ECO_TOP_BUILD) START=$(TOP_BUILD)/final.odb $(PNR_TOP) eco/status_exponent.tcl

eco-finish: eco-layout
	$(STAGE) $@ --stamp $(ECO_TOP_BUILD)/finish.stamp --log $(ECO_TOP_BUILD)/finish.log \
	  --inputs $(ECO_TOP_BUILD)/functional.odb $(TOP_SDC) $(call BACKEND_SCRIPTS,top) $(FLOW_DIR)/finish.tcl \
	    $(FLOW_DIR)/gds_merge.py $(FLOW_DIR)/picture.tcl $(FLOW_DIR)/png_note.py $(TILE_BUILD)/final.gds \
	    eco/picture.tcl \
	    $(TILE_HANDOFF)/pca_tile_slow.lib $(TILE_HANDOFF)/pca_tile_typ.lib $(TILE_HANDOFF)/pca_tile_fast.lib \
	  --outputs $(ECO_TOP_BUILD)/final.odb $(ECO_TOP_BUILD)/final.def $(ECO_TOP_BUILD)/final.v \
	    $(ECO_TOP_BUILD)/final.gds $(ECO_TOP_BUILD)/final/pca_top.lef $(ECO_TOP_BUILD)/final/pca_top_slow.lib \
	    $(ECO_TOP_BUILD)/final/pca_top_typ.lib $(ECO_TOP_BUILD)/final/pca_top_fast.lib \
	    $(IMAGES)/pca_top_eco_routed.png $(IMAGES)/pca_top_eco_cells.png -- \
	  sh -c 'for corner in slow typ fast; do \
	    $(BACKEND_ENV) LEVEL=top OUT=$(ECO_TOP_BUILD) ROUTED=functional CORNER=$$corner $(PNR_TOP) $(FLOW_DIR)/finish.tcl || exit 1; done && \
	    $(GDS_MERGE) --def $(ECO_TOP_BUILD)/final.def --lef $(TOP_LEFS) --gds $(TOP_GDS) \
	      --out $(ECO_TOP_BUILD)/final.gds && \
	    $(PNR_ENV) LEVEL=top DEF=$(ECO_TOP_BUILD)/final.def WIDTH=1200 \
	      IMAGE=$(ECO_TOP_BUILD)/routed.png $(PICTURE) $(FLOW_DIR)/picture.tcl && mkdir -p $(IMAGES) && \
	    python3 $(FLOW_DIR)/png_note.py $(ECO_TOP_BUILD)/routed.png $(IMAGES)/pca_top_eco_routed.png "make eco" && \
	    $(PNR_ENV) LEVEL=top DEF=$(ECO_TOP_BUILD)/final.def WIDTH=900 IMAGE=$(ECO_TOP_BUILD)/cells.png \
	      $(PICTURE_GUI) eco/picture.tcl && \
	    python3 $(FLOW_DIR)/png_note.py $(ECO_TOP_BUILD)/cells.png $(IMAGES)/pca_top_eco_cells.png "make eco"'

eco: eco-synth eco-finish

# Release 1.1 fault of the design review's E1: the snapshot assertion fails in the bench's
# reset runs on release 1.1 and holds on release 1.2
include $(TOOLS_DIR)/bench_sim.mk
ECO_FAULT_BUILD = $(ECO_BUILD)/fault
ECO_FAULT_TESTS = reset_sweep status
ECO_BENCH_MODELS = $(MACRO_MODELS) $(CELL_MODELS)

eco-fault: eco-src
	@mkdir -p $(ECO_FAULT_BUILD)
	@for test in $(ECO_FAULT_TESTS); do \
	  for release in release11 src; do \
	    $(call bench_sim_run,pca_tb,$(addprefix $(ECO_BUILD)/$$release/,$(TOP_SOURCES) tb/pca_tb.sv),$(ECO_BENCH_MODELS),+test=$$test +period_ns=7.5,$(ECO_FAULT_BUILD)/$$release.$$test.log); \
	    echo "exit status $$?" >> $(ECO_FAULT_BUILD)/$$release.$$test.log; \
	  done; done
	$(PYTHON) scripts/eco_fault.py --failing $(ECO_FAULT_TESTS:%=$(ECO_FAULT_BUILD)/release11.%.log) \
	  --passing $(ECO_FAULT_TESTS:%=$(ECO_FAULT_BUILD)/src.%.log)

# The project's own checks on the ECO's layout: scan shift through the final netlist's
# chains, four-state simulation of the patched RTL and netlists, pipeline slack, flat
# timing in both modes, clock latency and slew, and the tile port budgets, on the ECO's
# sign-off report and parasitics; then the snapshot assertion on both releases
ECO_CHECKS_BUILD ?= build/checks-eco

checks-eco:
	$(MAKE) checks TOP_BUILD=$(ECO_TOP_BUILD) TOP_RTL="$(ECO_RTL)" \
	  TOP_SYNTH_NETLIST=$(ECO_BUILD)/synth/pca_top.v TOP_PLACED_NETLIST=$(ECO_TOP_BUILD)/final.v \
	  CHECKS_BUILD=$(ECO_CHECKS_BUILD) TOP_SIGNOFF_NAME=pca_top_eco
	$(MAKE) eco-fault-selftest

# Bad input: release 1.2's logs offered as those of release 1.1, which must be refused
eco-fault-selftest: eco-fault
	@$(call expect_fail,$(PYTHON) scripts/eco_fault.py --failing $(ECO_FAULT_BUILD)/src.reset_sweep.log \
	  --passing $(ECO_FAULT_BUILD)/release11.reset_sweep.log,CHECK FAIL .*no failure of the snapshot assertion,$(ECO_FAULT_BUILD)/selftest.log)

# Tables of the integration notes from the ECO's views and sign-off, as handed off
integration-tables-eco:
	$(MAKE) integration-tables TOP_BUILD=$(ECO_TOP_BUILD) CHECKS_BUILD=$(ECO_CHECKS_BUILD) \
	  TOP_SIGNOFF_NAME=pca_top_eco

# Worst paths into the endpoints that the ECO made or changed, at the slow and fast corners
eco-paths: eco-finish
	for corner in slow fast; do \
	  $(BACKEND_ENV) LEVEL=top OUT=$(ECO_TOP_BUILD) CORNER=$$corner $(PNR_TOP) eco/paths.tcl \
	    > $(ECO_TOP_BUILD)/paths_$$corner.log 2>&1 || { tail -5 $(ECO_TOP_BUILD)/paths_$$corner.log; exit 1; }; \
	  grep -E "GROUP|slack" $(ECO_TOP_BUILD)/paths_$$corner.log > $(ECO_TOP_BUILD)/paths_$$corner.txt; \
	done
