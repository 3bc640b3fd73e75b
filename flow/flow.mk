# Synthesis and layout through placement, for the tile and the top.
# Included by the project's Makefile from the project root. Each stage runs through
# flow/stage.py, which skips it while the content of its inputs is unchanged.
FLOW_DIR ?= flow
TOOLS_DIR ?= tools
FLOW_BUILD ?= build/flow
include $(TOOLS_DIR)/tools.mk

STAGE = python3 $(FLOW_DIR)/stage.py
PNR_ENV = env PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(FLOW_DIR) \
  THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) TILE_VIEWS=$(TILE_HANDOFF)

PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_LIB = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PIXEL_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
BANK_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist

TILE_BUILD = $(FLOW_BUILD)/tile
TOP_BUILD = $(FLOW_BUILD)/top
# Views of the placed tile, and the hand-off views of the routed tile, whose Liberty
# carries its clock insertion delay. Every stage of the top reads the routed ones.
TILE_VIEWS = $(TILE_BUILD)/views
TILE_HANDOFF = $(TILE_BUILD)/final
IMAGES ?= doc/images

TILE_RTL ?= rtl/pca_pkg.sv rtl/pca_clock_gate.sv $(sort $(wildcard rtl/pca_tile*.sv))
TOP_RTL ?= rtl/pca_pkg.sv $(filter-out rtl/pca_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TILE_SDC = constraints/pca_tile_func.sdc constraints/pca_tile_shift.sdc
TOP_SDC = constraints/pca_top_func.sdc constraints/pca_top_shift.sdc
PNR_SCRIPTS = $(FLOW_DIR)/load.tcl $(FLOW_DIR)/regions.tcl $(PNR_HOOKS) $(TOOLS_DIR)/tools.mk

.PHONY: synth-tile floorplan-tile place-tile views-tile picture-tile \
  synth-top floorplan-top place-top picture-top pictures \
  ci-flow equiv-ci early check-floorplan

# Tile

synth-tile:
	$(STAGE) $@ --stamp $(TILE_BUILD)/synth/stamp --log $(TILE_BUILD)/synth/synth.log \
	  --inputs $(TILE_RTL) $(TILE_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk \
	  --outputs $(TILE_BUILD)/synth/pca_tile.v -- \
	  $(SYNTH) top pca_tile out $(TILE_BUILD)/synth rtl "$(TILE_RTL)" sdc constraints/pca_tile_func.sdc

floorplan-tile: synth-tile
	$(STAGE) $@ --stamp $(TILE_BUILD)/floorplan.stamp --log $(TILE_BUILD)/floorplan.log \
	  --inputs $(TILE_BUILD)/synth/pca_tile.v $(TILE_SDC) $(PNR_SCRIPTS) $(FLOW_DIR)/tile/*.tcl \
	    $(FLOW_DIR)/scan_swap.tcl \
	  --outputs $(TILE_BUILD)/floorplan.odb $(TILE_BUILD)/floorplan.def -- \
	  $(PNR_ENV) LEVEL=tile OUT=$(TILE_BUILD) $(PNR) $(FLOW_DIR)/tile/floorplan.tcl

place-tile: floorplan-tile
	$(STAGE) $@ --stamp $(TILE_BUILD)/place.stamp --log $(TILE_BUILD)/place.log \
	  --inputs $(TILE_BUILD)/floorplan.odb $(TILE_SDC) $(PNR_SCRIPTS) $(FLOW_DIR)/tile/*.tcl \
	    $(FLOW_DIR)/place.tcl $(FLOW_DIR)/clone.tcl $(FLOW_DIR)/scan_stitch.tcl \
	  --outputs $(TILE_BUILD)/place.odb $(TILE_BUILD)/place.def $(TILE_BUILD)/place.v -- \
	  $(PNR_ENV) LEVEL=tile OUT=$(TILE_BUILD) $(PNR) $(FLOW_DIR)/place.tcl

# One session a corner, since a session with several corners gives every view the
# slow corner's clock to output
views-tile: place-tile
	$(STAGE) $@ --stamp $(TILE_VIEWS)/stamp --log $(TILE_BUILD)/views.log \
	  --inputs $(TILE_BUILD)/place.odb $(TILE_SDC) $(PNR_SCRIPTS) $(FLOW_DIR)/tile/settings.tcl \
	    $(FLOW_DIR)/views.tcl \
	  --outputs $(TILE_VIEWS)/pca_tile.lef $(TILE_VIEWS)/pca_tile_slow.lib \
	    $(TILE_VIEWS)/pca_tile_typ.lib $(TILE_VIEWS)/pca_tile_fast.lib -- \
	  sh -c 'for corner in slow typ fast; do \
	    $(PNR_ENV) LEVEL=tile OUT=$(TILE_BUILD) CORNER=$$corner $(PNR) $(FLOW_DIR)/views.tcl || exit 1; done'

picture-tile: place-tile
	$(STAGE) $@ --stamp $(TILE_BUILD)/picture.stamp --log $(TILE_BUILD)/picture.log \
	  --inputs $(TILE_BUILD)/place.def $(FLOW_DIR)/picture.tcl $(FLOW_DIR)/png_note.py \
	  --outputs $(IMAGES)/pca_tile_placed.png -- \
	  sh -c '$(PNR_ENV) LEVEL=tile DEF=$(TILE_BUILD)/place.def WIDTH=900 IMAGE=$(TILE_BUILD)/placed.png \
	    $(PICTURE) $(FLOW_DIR)/picture.tcl && mkdir -p $(IMAGES) && \
	    python3 $(FLOW_DIR)/png_note.py $(TILE_BUILD)/placed.png $(IMAGES)/pca_tile_placed.png "make picture-tile"'

# Top, with the routed tile as a macro

TOP_SYNTH_LIBS = $(KIT_SRAM)/lib/$(PIXEL_SRAM)_slow_1p08V_125C.lib \
  $(KIT_SRAM)/lib/$(BANK_SRAM)_slow_1p08V_125C.lib $(TILE_HANDOFF)/pca_tile_slow.lib
TOP_SYNTH_LEFS = $(KIT_SRAM)/lef/$(PIXEL_SRAM).lef $(KIT_SRAM)/lef/$(BANK_SRAM).lef $(TILE_HANDOFF)/pca_tile.lef

synth-top: finish-tile
	$(STAGE) $@ --stamp $(TOP_BUILD)/synth/stamp --log $(TOP_BUILD)/synth/synth.log \
	  --inputs $(TOP_RTL) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(TOP_SYNTH_LIBS) \
	    $(TILE_HANDOFF)/pca_tile.lef \
	  --outputs $(TOP_BUILD)/synth/pca_top.v -- \
	  $(SYNTH) top pca_top out $(TOP_BUILD)/synth rtl "$(TOP_RTL)" sdc constraints/pca_top_func.sdc \
	    libs "$(TOP_SYNTH_LIBS)" lefs "$(TOP_SYNTH_LEFS)" blackbox pca_tile

floorplan-top: synth-top
	$(STAGE) $@ --stamp $(TOP_BUILD)/floorplan.stamp --log $(TOP_BUILD)/floorplan.log \
	  --inputs $(TOP_BUILD)/synth/pca_top.v $(TOP_SDC) $(PNR_SCRIPTS) $(FLOW_DIR)/top/*.tcl \
	    $(FLOW_DIR)/scan_swap.tcl $(TILE_HANDOFF)/pca_tile.lef $(TILE_HANDOFF)/pca_tile_slow.lib \
	  --outputs $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/floorplan.def -- \
	  $(PNR_ENV) LEVEL=top OUT=$(TOP_BUILD) $(PNR_TOP) $(FLOW_DIR)/top/floorplan.tcl

place-top: floorplan-top
	$(STAGE) $@ --stamp $(TOP_BUILD)/place.stamp --log $(TOP_BUILD)/place.log \
	  --inputs $(TOP_BUILD)/floorplan.odb $(TOP_SDC) $(PNR_SCRIPTS) $(FLOW_DIR)/top/*.tcl \
	    $(FLOW_DIR)/place.tcl $(FLOW_DIR)/clone.tcl $(FLOW_DIR)/scan_stitch.tcl $(TILE_HANDOFF)/pca_tile_slow.lib \
	  --outputs $(TOP_BUILD)/place.odb $(TOP_BUILD)/place.def $(TOP_BUILD)/place.v -- \
	  $(PNR_ENV) LEVEL=top OUT=$(TOP_BUILD) $(PNR_TOP) $(FLOW_DIR)/place.tcl

picture-top: place-top
	$(STAGE) $@ --stamp $(TOP_BUILD)/picture.stamp --log $(TOP_BUILD)/picture.log \
	  --inputs $(TOP_BUILD)/place.def $(FLOW_DIR)/picture.tcl $(FLOW_DIR)/png_note.py \
	  --outputs $(IMAGES)/pca_top_placed.png -- \
	  sh -c '$(PNR_ENV) LEVEL=top DEF=$(TOP_BUILD)/place.def WIDTH=2400 IMAGE=$(TOP_BUILD)/placed.png \
	    $(PICTURE) $(FLOW_DIR)/picture.tcl && mkdir -p $(IMAGES) && \
	    python3 $(FLOW_DIR)/png_note.py $(TOP_BUILD)/placed.png $(IMAGES)/pca_top_placed.png "make picture-top"'

pictures: picture-tile picture-top

# Continuous integration: the tile through placement, which ends with an error on a
# constraint that matches nothing, an unconstrained endpoint, an illegal placement or
# an unconnected supply. The last netlist is then proved equal to the RTL.

ci-flow: place-tile

equiv-ci: ci-flow
	$(EQUIV) --work $(FLOW_BUILD)/equiv/tile --top pca_tile --netlist $(TILE_BUILD)/place.v \
	  --stages $(TILE_BUILD)/synth/stages --clock clk --lib $(CELL_LIB) $(TILE_RTL)

# Constraints and taps of each level ahead of routing, in folders of their own, apart
# from those of a whole sign-off run
early: place-tile place-top
	signoff run signoff/pca_tile.toml --early $(TILE_BUILD)/place.def --out build/signoff-early/pca_tile
	signoff run signoff/pca_top.toml --early $(TOP_BUILD)/place.def --out build/signoff-early/pca_top

# The placed levels against the frozen outline and the floorplan and scan targets, and
# the bad cases that the check must refuse
check-floorplan: place-tile place-top
	python3 scripts/check_floorplan.py --level tile --def $(TILE_BUILD)/place.def \
	  --floorplan-def $(TILE_BUILD)/floorplan.def
	TILE_VIEWS=$(TILE_HANDOFF) python3 scripts/check_floorplan.py --level top --def $(TOP_BUILD)/place.def \
	  --tile-def $(TILE_BUILD)/place.def
	python3 scripts/check_floorplan.py --expect-fail --level tile --def tests/floorplan/bad_tile.def
	python3 scripts/check_floorplan.py --expect-fail --level top --def tests/floorplan/bad_top.def
	python3 scripts/check_floorplan.py --expect-miss outline --level tile --def tests/floorplan/wide_tile.def
	TILE_VIEWS=$(TILE_HANDOFF) python3 scripts/check_floorplan.py --expect-miss outline --level top \
	  --def tests/floorplan/short_top.def --tile-lef tests/floorplan/short_tile.lef
