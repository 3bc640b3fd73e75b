# Release 1.3: spare cells in the base layers of the tile and the top, and the
# hold_means field as a metal-only ECO on that base. Included by the project's Makefile
# after eco/eco.mk, whose copies and variables it uses.
#
# The copy holds release 1.1's rtl/, tb/, model/ and cases with the release 1.2 patches
# and the three below. ECO13_FAULT names one more patch, for a planted fault.
ECO13_BUILD ?= build/eco13
ECO13_SOURCES = $(ECO13_BUILD)/src
ECO13_PATCHES = eco/hold_means.patch eco/hold_means_model.patch eco/hold_means_bench.patch
ECO13_FAULT ?=
ECO13_RTL = $(addprefix $(ECO13_SOURCES)/,$(TOP_RTL))
ECO13_CASES = $(ECO13_SOURCES)/tests/cases/hold_means

.PHONY: eco13-src eco13-synth

eco13-src:
	$(STAGE) $@ --stamp $(ECO13_BUILD)/src.stamp --log $(ECO13_BUILD)/src.log \
	  --inputs $(TOP_RTL) tb/pca_tb.sv model/*.py $(ECO_PATCHES) $(ECO13_PATCHES) $(ECO13_FAULT) \
	  --outputs $(ECO13_RTL) $(ECO13_SOURCES)/tb/pca_tb.sv $(ECO13_CASES) -- \
	  sh -c 'rm -rf $(ECO13_SOURCES) && mkdir -p $(ECO13_SOURCES)/tests && \
	    cp -r rtl tb model $(ECO13_SOURCES)/ && cp -r tests/cases $(ECO13_SOURCES)/tests/ && \
	    for patch in $(ECO_PATCHES) $(ECO13_PATCHES) $(ECO13_FAULT); do \
	      patch -d $(ECO13_SOURCES) -p1 -s < $$patch || exit 1; done && \
	    cd $(ECO13_SOURCES) && $(PYTHON) -m model.gen_cases --only hold_means'

eco13-synth: eco13-src finish-tile
	$(STAGE) $@ --stamp $(ECO13_BUILD)/synth/stamp --log $(ECO13_BUILD)/synth/synth.log \
	  --inputs $(ECO13_RTL) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(TOP_SYNTH_LIBS) \
	    $(TILE_HANDOFF)/pca_tile.lef \
	  --outputs $(ECO13_BUILD)/synth/pca_top.v -- \
	  $(SYNTH) top pca_top out $(ECO13_BUILD)/synth rtl "$(ECO13_RTL)" sdc constraints/pca_top_func.sdc \
	    libs "$(TOP_SYNTH_LIBS)" lefs "$(TOP_SYNTH_LEFS)" blackbox pca_tile

# Spare base of the tile, on the routed tile of release 1.1
SPARE_TILE_BUILD ?= $(FLOW_BUILD)/tile_spare
SPARE_TILE_VIEWS = $(SPARE_TILE_BUILD)/final
SPARE_TOP_BUILD ?= $(FLOW_BUILD)/top_spare
SPARE_SCRIPTS = eco/spare_cells.tcl eco/spare_lib.tcl
SPARE_PICTURE = eco/spare_picture.tcl

.PHONY: spare-tile spare-tile-finish spare-top spare-top-finish spare

spare-tile: finish-tile
	$(STAGE) $@ --stamp $(SPARE_TILE_BUILD)/spare.stamp --log $(SPARE_TILE_BUILD)/spare.log \
	  --inputs $(TILE_BUILD)/final.odb $(TILE_SDC) $(call BACKEND_SCRIPTS,tile) $(SPARE_SCRIPTS) \
	  --outputs $(SPARE_TILE_BUILD)/spare.odb $(SPARE_TILE_BUILD)/spare_inventory.tsv -- \
	  $(BACKEND_ENV) LEVEL=tile OUT=$(SPARE_TILE_BUILD) START=$(TILE_BUILD)/final.odb $(PNR) eco/spare_cells.tcl

# The tile's views are written again from the spare database, since its clock tree has
# new leaves, one session a corner
spare-tile-finish: spare-tile
	$(STAGE) $@ --stamp $(SPARE_TILE_BUILD)/finish.stamp --log $(SPARE_TILE_BUILD)/finish.log \
	  --inputs $(SPARE_TILE_BUILD)/spare.odb $(TILE_SDC) $(call BACKEND_SCRIPTS,tile) $(FLOW_DIR)/finish.tcl \
	    $(FLOW_DIR)/gds_merge.py $(FLOW_DIR)/png_note.py $(SPARE_PICTURE) \
	  --outputs $(SPARE_TILE_BUILD)/final.odb $(SPARE_TILE_BUILD)/final.def $(SPARE_TILE_BUILD)/final.v \
	    $(SPARE_TILE_BUILD)/final.gds $(SPARE_TILE_VIEWS)/pca_tile.lef $(SPARE_TILE_VIEWS)/pca_tile_slow.lib \
	    $(SPARE_TILE_VIEWS)/pca_tile_typ.lib $(SPARE_TILE_VIEWS)/pca_tile_fast.lib $(IMAGES)/pca_tile_spare.png -- \
	  sh -c 'for corner in slow typ fast; do \
	    $(BACKEND_ENV) LEVEL=tile OUT=$(SPARE_TILE_BUILD) ROUTED=spare CORNER=$$corner $(PNR) $(FLOW_DIR)/finish.tcl \
	      || exit 1; done && \
	    $(GDS_MERGE) --def $(SPARE_TILE_BUILD)/final.def --lef $(TILE_LEFS) --gds $(TILE_GDS) \
	      --out $(SPARE_TILE_BUILD)/final.gds && mkdir -p $(IMAGES) && \
	    $(PNR_ENV) LEVEL=tile DEF=$(SPARE_TILE_BUILD)/final.def WIDTH=1200 IMAGE=$(SPARE_TILE_BUILD)/spare.png \
	      $(PICTURE_GUI) $(SPARE_PICTURE) && \
	    python3 $(FLOW_DIR)/png_note.py $(SPARE_TILE_BUILD)/spare.png $(IMAGES)/pca_tile_spare.png "make spare-tile-finish"'

# Spare base of the top, on the routed top of the release 1.2 ECO, timed with the spare
# tile's views
SPARE_TOP_ENV = $(BACKEND_ENV) TILE_VIEWS=$(SPARE_TILE_VIEWS)
SPARE_TOP_LEFS = $(TILE_LEFS) $(KIT_SRAM)/lef/$(PIXEL_SRAM).lef $(KIT_SRAM)/lef/$(BANK_SRAM).lef \
  $(SPARE_TILE_VIEWS)/pca_tile.lef
SPARE_TOP_GDS = $(TILE_GDS) $(KIT_SRAM)/gds/$(PIXEL_SRAM).gds $(KIT_SRAM)/gds/$(BANK_SRAM).gds \
  $(SPARE_TILE_BUILD)/final.gds
SPARE_TILE_LIBS = $(SPARE_TILE_VIEWS)/pca_tile_slow.lib $(SPARE_TILE_VIEWS)/pca_tile_typ.lib \
  $(SPARE_TILE_VIEWS)/pca_tile_fast.lib

spare-top: eco-finish spare-tile-finish
	$(STAGE) $@ --stamp $(SPARE_TOP_BUILD)/spare.stamp --log $(SPARE_TOP_BUILD)/spare.log \
	  --inputs $(ECO_TOP_BUILD)/final.odb $(TOP_SDC) $(call BACKEND_SCRIPTS,top) $(SPARE_SCRIPTS) \
	    $(SPARE_TILE_LIBS) \
	  --outputs $(SPARE_TOP_BUILD)/spare.odb $(SPARE_TOP_BUILD)/spare_inventory.tsv -- \
	  $(SPARE_TOP_ENV) LEVEL=top OUT=$(SPARE_TOP_BUILD) START=$(ECO_TOP_BUILD)/final.odb $(PNR_TOP) eco/spare_cells.tcl

spare-top-finish: spare-top
	$(STAGE) $@ --stamp $(SPARE_TOP_BUILD)/finish.stamp --log $(SPARE_TOP_BUILD)/finish.log \
	  --inputs $(SPARE_TOP_BUILD)/spare.odb $(TOP_SDC) $(call BACKEND_SCRIPTS,top) $(FLOW_DIR)/finish.tcl \
	    $(FLOW_DIR)/gds_merge.py $(FLOW_DIR)/png_note.py $(SPARE_PICTURE) $(SPARE_TILE_BUILD)/final.gds \
	    $(SPARE_TILE_LIBS) \
	  --outputs $(SPARE_TOP_BUILD)/final.odb $(SPARE_TOP_BUILD)/final.def $(SPARE_TOP_BUILD)/final.v \
	    $(SPARE_TOP_BUILD)/final.gds $(SPARE_TOP_BUILD)/final/pca_top.lef $(SPARE_TOP_BUILD)/final/pca_top_slow.lib \
	    $(SPARE_TOP_BUILD)/final/pca_top_typ.lib $(SPARE_TOP_BUILD)/final/pca_top_fast.lib \
	    $(IMAGES)/pca_top_spare.png -- \
	  sh -c 'for corner in slow typ fast; do \
	    $(SPARE_TOP_ENV) LEVEL=top OUT=$(SPARE_TOP_BUILD) ROUTED=spare CORNER=$$corner $(PNR_TOP) $(FLOW_DIR)/finish.tcl \
	      || exit 1; done && \
	    $(GDS_MERGE) --def $(SPARE_TOP_BUILD)/final.def --lef $(SPARE_TOP_LEFS) --gds $(SPARE_TOP_GDS) \
	      --out $(SPARE_TOP_BUILD)/final.gds && mkdir -p $(IMAGES) && \
	    $(PNR_ENV) TILE_VIEWS=$(SPARE_TILE_VIEWS) LEVEL=top DEF=$(SPARE_TOP_BUILD)/final.def WIDTH=2400 \
	      IMAGE=$(SPARE_TOP_BUILD)/spare.png $(PICTURE_GUI) $(SPARE_PICTURE) && \
	    python3 $(FLOW_DIR)/png_note.py $(SPARE_TOP_BUILD)/spare.png $(IMAGES)/pca_top_spare.png "make spare-top-finish"'

spare: spare-tile-finish spare-top-finish

# The hold_means field as a metal-only ECO on the spare top
METAL_TOP_BUILD ?= $(FLOW_BUILD)/top_metal
METAL_SCRIPTS = eco/hold_means.tcl eco/spare_lib.tcl

.PHONY: metal metal-finish

metal: spare-top-finish
	$(STAGE) $@ --stamp $(METAL_TOP_BUILD)/metal.stamp --log $(METAL_TOP_BUILD)/metal.log \
	  --inputs $(SPARE_TOP_BUILD)/final.odb $(TOP_SDC) $(call BACKEND_SCRIPTS,top) $(METAL_SCRIPTS) \
	    $(SPARE_TILE_LIBS) \
	  --outputs $(METAL_TOP_BUILD)/metal.odb $(METAL_TOP_BUILD)/metal_eco.rpt -- \
	  $(SPARE_TOP_ENV) LEVEL=top OUT=$(METAL_TOP_BUILD) START=$(SPARE_TOP_BUILD)/final.odb $(PNR_TOP) eco/hold_means.tcl

metal-finish: metal
	$(STAGE) $@ --stamp $(METAL_TOP_BUILD)/finish.stamp --log $(METAL_TOP_BUILD)/finish.log \
	  --inputs $(METAL_TOP_BUILD)/metal.odb $(TOP_SDC) $(call BACKEND_SCRIPTS,top) $(FLOW_DIR)/finish.tcl \
	    $(FLOW_DIR)/gds_merge.py $(FLOW_DIR)/png_note.py eco/metal_picture.tcl $(SPARE_TILE_BUILD)/final.gds \
	    $(SPARE_TILE_LIBS) \
	  --outputs $(METAL_TOP_BUILD)/final.odb $(METAL_TOP_BUILD)/final.def $(METAL_TOP_BUILD)/final.v \
	    $(METAL_TOP_BUILD)/final.gds $(METAL_TOP_BUILD)/final/pca_top.lef $(METAL_TOP_BUILD)/final/pca_top_slow.lib \
	    $(METAL_TOP_BUILD)/final/pca_top_typ.lib $(METAL_TOP_BUILD)/final/pca_top_fast.lib \
	    $(IMAGES)/pca_top_metal_spares.png -- \
	  sh -c 'for corner in slow typ fast; do \
	    $(SPARE_TOP_ENV) LEVEL=top OUT=$(METAL_TOP_BUILD) ROUTED=metal CORNER=$$corner $(PNR_TOP) $(FLOW_DIR)/finish.tcl \
	      || exit 1; done && \
	    $(GDS_MERGE) --def $(METAL_TOP_BUILD)/final.def --lef $(SPARE_TOP_LEFS) --gds $(SPARE_TOP_GDS) \
	      --out $(METAL_TOP_BUILD)/final.gds && mkdir -p $(IMAGES) && \
	    $(PNR_ENV) TILE_VIEWS=$(SPARE_TILE_VIEWS) LEVEL=top DEF=$(METAL_TOP_BUILD)/final.def \
	      REPORT=$(METAL_TOP_BUILD)/metal_eco.rpt WIDTH=1000 IMAGE=$(METAL_TOP_BUILD)/spares.png \
	      $(PICTURE_GUI) eco/metal_picture.tcl && \
	    python3 $(FLOW_DIR)/png_note.py $(METAL_TOP_BUILD)/spares.png $(IMAGES)/pca_top_metal_spares.png "make metal-finish"'

# The project's own checks on both spare tops: scan shift through the final netlist's
# chains, four-state simulation, pipeline slack, flat timing in both modes, clock latency
# and the tile port budgets, on each top's sign-off report and parasitics with the spare
# tile. The tile's chains are those of release 1.1, since its spares join none.
SPARE_CHECKS_BUILD ?= build/checks-spare
METAL_CHECKS_BUILD ?= build/checks-metal
# CHECKS_GOALS names some of the checks, to run them again alone
CHECKS_GOALS ?= checks selftest-flat-timing-tied
SPARE_TILE_CHECKS = TILE_BUILD=$(SPARE_TILE_BUILD) TILE_SYNTH_NETLIST=$(TILE_BUILD)/synth/pca_tile.v \
  TILE_PLACED_NETLIST=$(TILE_BUILD)/place.v TILE_SIGNOFF_NAME=pca_tile_spare

.PHONY: checks-spare checks-metal metal-paths

checks-spare:
	$(MAKE) $(CHECKS_GOALS) $(SPARE_TILE_CHECKS) TOP_BUILD=$(SPARE_TOP_BUILD) TOP_RTL="$(ECO_RTL)" \
	  TOP_SYNTH_NETLIST=$(ECO_BUILD)/synth/pca_top.v TOP_PLACED_NETLIST=$(SPARE_TOP_BUILD)/final.v \
	  CHECKS_BUILD=$(SPARE_CHECKS_BUILD) TOP_SIGNOFF_NAME=pca_top_spare

checks-metal: metal-paths
	$(MAKE) $(CHECKS_GOALS) $(SPARE_TILE_CHECKS) TOP_BUILD=$(METAL_TOP_BUILD) TOP_RTL="$(ECO13_RTL)" \
	  TOP_SYNTH_NETLIST=$(ECO13_BUILD)/synth/pca_top.v TOP_PLACED_NETLIST=$(METAL_TOP_BUILD)/final.v \
	  CHECKS_BUILD=$(METAL_CHECKS_BUILD) TOP_SIGNOFF_NAME=pca_top_metal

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

# Worst paths into the endpoints that the metal-only ECO made or changed, at the slow and
# fast corners
metal-paths:
	for corner in slow fast; do \
	  $(SPARE_TOP_ENV) LEVEL=top OUT=$(METAL_TOP_BUILD) CORNER=$$corner $(PNR_TOP) eco/metal_paths.tcl \
	    > $(METAL_TOP_BUILD)/paths_$$corner.log 2>&1 || { tail -5 $(METAL_TOP_BUILD)/paths_$$corner.log; exit 1; }; \
	  grep -E "GROUP|slack" $(METAL_TOP_BUILD)/paths_$$corner.log > $(METAL_TOP_BUILD)/paths_$$corner.txt; \
	done

# Spare inventory of the integration notes
.PHONY: spare-inventory

spare-inventory:
	python3 scripts/spare_inventory.py --tile $(SPARE_TILE_BUILD)/spare_inventory.tsv \
	  --top $(SPARE_TOP_BUILD)/spare_inventory.tsv --metal $(METAL_TOP_BUILD)/metal_eco.rpt \
	  --out doc/generated/spare_inventory.rst

# The kit's extra rules, which sign-off leaves out at the top's size, once on the
# release 1.3 top's GDS in a run of their own, on one core as the deck runs them; the
# table and pin checks of the main deck come with it, without front- and back-end rules
KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DRC_EXTRA_BUILD = $(METAL_TOP_BUILD)/drc_extra

.PHONY: drc-extra

drc-extra:
	rm -rf $(DRC_EXTRA_BUILD) && mkdir -p $(DRC_EXTRA_BUILD)
	cd $(DRC_EXTRA_BUILD) && /usr/bin/time -f "wall %e s" python3 $(KIT_DRC) --path=$(abspath $(METAL_TOP_BUILD))/final.gds \
	  --topcell=pca_top --run_dir=. --mp=1 --no_feol --no_beol --no_density > run.log 2>&1; \
	  status=$$?; tail -3 run.log; exit $$status
	python3 scripts/drc_markers.py $(DRC_EXTRA_BUILD)/*.lyrdb > $(DRC_EXTRA_BUILD)/markers.txt && cat $(DRC_EXTRA_BUILD)/markers.txt

# Tables of the integration notes from the release 1.3 views and sign-off, as handed off
.PHONY: integration-tables-metal

integration-tables-metal:
	$(MAKE) integration-tables $(SPARE_TILE_CHECKS) TOP_BUILD=$(METAL_TOP_BUILD) \
	  CHECKS_BUILD=$(METAL_CHECKS_BUILD) TOP_SIGNOFF_NAME=pca_top_metal

# The kit's extra rule deck split by rule family (scripts/drc_extra_split.py), each part
# with only the derived layers that its rules read, run DRC_EXTRA_JOBS at a time with
# DRC_EXTRA_THREADS threads each, in DRC_EXTRA_MODE (deep, as the deck sets it, or flat),
# with DRC_EXTRA_TIMEOUT seconds a part (KLayout may not stop on a plain TERM, so a KILL
# follows a minute later). A part that does not finish in time is listed
# with its rules as not run. drc-extra-rerun runs the parts named in DRC_EXTRA_PARTS
# again in the same folder, with the settings given, and writes the table again.
DRC_PARTS_BUILD = $(METAL_TOP_BUILD)/drc_extra_parts
KIT_EXTRA_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
DRC_EXTRA_JOBS ?= 4
DRC_EXTRA_THREADS ?= 1
DRC_EXTRA_MODE ?= deep
DRC_EXTRA_TIMEOUT ?= 3600
DRC_EXTRA_PARTS ?= $$(cut -f1 $(DRC_PARTS_BUILD)/parts.tsv)
# Rule families written as one part a rule, such as the latch-up rules (LU), whose
# rules each grow shapes in many steps and need different derived layers
DRC_EXTRA_BY_RULE ?=

# $(call drc_parts,PARTS) runs the named parts, each into PART.lyrdb, PART.out and
# PART.status (exit status, wall seconds, mode and threads)
drc_parts = for part in $(1); do echo $$part; done | xargs -P $(DRC_EXTRA_JOBS) -I PART sh -c \
	  'rm -f $(DRC_PARTS_BUILD)/PART.lyrdb $(DRC_PARTS_BUILD)/PART.log $(DRC_PARTS_BUILD)/PART.status; \
	   start=$$(date +%s); timeout -k 60 $(DRC_EXTRA_TIMEOUT) klayout -b -r $(DRC_PARTS_BUILD)/PART.drc \
	     -rd input=$(abspath $(METAL_TOP_BUILD))/final.gds -rd topcell=pca_top -rd run_mode=$(DRC_EXTRA_MODE) \
	     -rd threads=$(DRC_EXTRA_THREADS) -rd report=$(abspath $(DRC_PARTS_BUILD))/PART.lyrdb \
	     -rd log=$(abspath $(DRC_PARTS_BUILD))/PART.log > $(DRC_PARTS_BUILD)/PART.out 2>&1; status=$$?; \
	   echo "$$status $$(( $$(date +%s) - start )) $(DRC_EXTRA_MODE) $(DRC_EXTRA_THREADS)" > $(DRC_PARTS_BUILD)/PART.status; \
	   echo "PART ended $$status"'
drc_parts_report = python3 scripts/drc_extra_report.py $(DRC_PARTS_BUILD) --timeout $(DRC_EXTRA_TIMEOUT) \
	  | tee $(DRC_PARTS_BUILD)/report.txt; exit $${PIPESTATUS[0]}

.PHONY: drc-extra-parts drc-extra-rerun

drc-extra-parts: selftest-drc-extra
	$(call require,$(METAL_TOP_BUILD)/final.gds,make metal-finish)
	rm -rf $(DRC_PARTS_BUILD) && mkdir -p $(DRC_PARTS_BUILD)
	python3 scripts/drc_extra_split.py --deck $(KIT_EXTRA_DECK) --out $(DRC_PARTS_BUILD) \
	  --by-rule $(DRC_EXTRA_BY_RULE)
	$(call drc_parts,$(DRC_EXTRA_PARTS))
	$(drc_parts_report)

drc-extra-rerun:
	$(call require,$(DRC_PARTS_BUILD)/parts.tsv,make drc-extra-parts)
	python3 scripts/drc_extra_split.py --deck $(KIT_EXTRA_DECK) --out $(DRC_PARTS_BUILD) \
	  --by-rule $(DRC_EXTRA_BY_RULE)
	$(call drc_parts,$(DRC_EXTRA_PARTS))
	$(drc_parts_report)

# Bad inputs of the split run's table and of the split: a part that timed out, a part
# that printed no count for one of its rules, a part with a marker, a deck with a
# line among its derived layers that is not an assignment, and a rule family to split
# by rule that the deck does not have
DRC_EXTRA_CASES = tests/checks/drc_extra
DRC_EXTRA_BAD = $(CHECKS_BUILD)/selftest/drc_extra

.PHONY: selftest-drc-extra

selftest-drc-extra:
	@mkdir -p $(DRC_EXTRA_BAD)
	@$(call expect_fail,python3 scripts/drc_extra_report.py $(DRC_EXTRA_CASES)/timed_out --timeout 3600,not run (A. timed out): A.a,$(DRC_EXTRA_BAD)/timed_out.log)
	@$(call expect_fail,python3 scripts/drc_extra_report.py $(DRC_EXTRA_CASES)/silent_rule --timeout 3600,not run (A. no count for A.b),$(DRC_EXTRA_BAD)/silent_rule.log)
	@$(call expect_fail,python3 scripts/drc_extra_report.py $(DRC_EXTRA_CASES)/marker --timeout 3600,DRC-EXTRA FAIL 1 markers,$(DRC_EXTRA_BAD)/marker.log)
	@$(call expect_fail,python3 scripts/drc_extra_split.py --deck $(DRC_EXTRA_CASES)/bad_deck.drc --out $(DRC_EXTRA_BAD)/split,deck line 4 is not understood,$(DRC_EXTRA_BAD)/split.log)
	@$(call expect_fail,python3 scripts/drc_extra_split.py --deck $(KIT_EXTRA_DECK) --out $(DRC_EXTRA_BAD)/split_family --by-rule XX,no rule family XX in the deck,$(DRC_EXTRA_BAD)/split_family.log)
