# Views of both levels for chip integration, their read-back in a fresh timing session,
# and the manifest. Included by the Makefile after flow/backend.mk, whose stages and
# variables it uses.
HANDOFF ?= build/handoff
HANDOFF_CHECK ?= build/handoff-check
HANDOFF_LEVELS = tile top
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typ fast
RELEASE_RUN ?=
STA ?= sta
READBACK_SESSION = $(STA) -no_splash -threads $(THREADS) -exit
# Both timers read the same netlist, parasitics and cell tables. Their delay calculation
# differs by up to 19 ps on the top's reset tree, whose slews reach 1.1 ns, by 27 ps on
# one sg13g2_a22oi_1 of the top, whose rising output the two timers take from different
# conditional arcs, and by a few picoseconds elsewhere.
# A view read differently moves slack by far more than 35 ps.
READBACK_TOLERANCE = 0.035
READBACK_ENV = env PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) TOLERANCE=$(READBACK_TOLERANCE)

# Both levels come from the main flow's final databases. The manifest names each source
# and checks the copied views against it.
HANDOFF_TILE_BUILD = $(TILE_BUILD)
HANDOFF_TILE_STAGE = finish-tile
HANDOFF_TILE_SOURCE = release 2.0 tile
HANDOFF_TOP_BUILD = $(TOP_BUILD)
HANDOFF_TOP_STAGE = finish-top
HANDOFF_TOP_SOURCE = release 2.0 top
# The top's sessions read the views of the tile that is handed off with it
HANDOFF_TILE_VIEWS = $(HANDOFF_TILE_BUILD)/final
HANDOFF_ENV = $(BACKEND_ENV) TILE_VIEWS=$(HANDOFF_TILE_VIEWS)
HANDOFF_SOURCES = --source tile $(HANDOFF_TILE_BUILD) "$(HANDOFF_TILE_SOURCE)" \
  --source top $(HANDOFF_TOP_BUILD) "$(HANDOFF_TOP_SOURCE)"

.PHONY: handoff handoff-views handoff-lib handoff-lib-tile handoff-lib-top handoff-sdc \
  handoff-sdc-tile handoff-sdc-top handoff-readback handoff-selftest

# The manifest names the release run, so the hand-off does not start without one
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifeq ($(strip $(RELEASE_RUN)),)
$(error name the release run: make handoff RELEASE_RUN=...)
endif
endif

handoff: handoff-readback
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --release-run "$(RELEASE_RUN)" \
	  --readback $(HANDOFF_CHECK)/readback.txt --out $(HANDOFF)/MANIFEST.txt \
	  --levels $(HANDOFF_LEVELS) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) $(HANDOFF_SOURCES)

# Layout, abstract, timing models, netlist and parasitics as the back end wrote them.
# A view is copied whenever its content differs, not by date.
# $(call handoff_views,LEVEL,BUILD)
handoff_views = for pair in final.gds:pca_$(1).gds final.v:pca_$(1).v final/pca_$(1).lef:pca_$(1).lef \
	  $(foreach corner,$(HANDOFF_CORNERS),final/pca_$(1)_$(corner).lib:pca_$(1)_$(corner).lib \
	    final_$(corner).spef:pca_$(1)_$(corner).spef); do \
	  source=$(2)/$${pair%%:*}; target=$(HANDOFF)/$${pair\#\#*:}; \
	  cmp -s $$source $$target || cp -p $$source $$target || exit 1; \
	done

handoff-views: $(HANDOFF_TILE_STAGE) $(HANDOFF_TOP_STAGE)
	mkdir -p $(HANDOFF)
	$(call handoff_views,tile,$(HANDOFF_TILE_BUILD))
	$(call handoff_views,top,$(HANDOFF_TOP_BUILD))
	cmp -s runs/pipeline_slack.rst $(HANDOFF)/pipeline_slack.rst || cp -p runs/pipeline_slack.rst $(HANDOFF)/

# Timing models of the modes that the finishing stage does not write, one session a
# corner from the final database and that corner's parasitics
handoff-lib: handoff-lib-tile handoff-lib-top

HANDOFF_LIB_MODES = shift
HANDOFF_LIB_SCRIPTS = $(FLOW_DIR)/handoff_lib.tcl $(PNR_SCRIPTS) $(BACKEND_HOOKS)
handoff_lib_files = $(foreach mode,$(HANDOFF_LIB_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/pca_$(1)_$(mode)_$(corner).lib))

# $(call handoff_lib,LEVEL,BUILD,LAYOUT COMMAND,SDC FILES,BLOCK VIEWS)
handoff_lib = $(STAGE) handoff-lib-$(1) --stamp $(HANDOFF_CHECK)/lib_$(1).stamp --log $(HANDOFF_CHECK)/lib_$(1).log \
	  --inputs $(2)/final.odb $(2)/final_*.spef $(4) $(5) $(HANDOFF_LIB_SCRIPTS) $(FLOW_DIR)/$(1)/settings.tcl \
	  --outputs $(call handoff_lib_files,$(1)) -- \
	  sh -c 'mkdir -p $(HANDOFF) && \
	    for mode in $(HANDOFF_LIB_MODES); do for corner in $(HANDOFF_CORNERS); do \
	      $(HANDOFF_ENV) LEVEL=$(1) OUT=$(2) CORNER=$$corner MODE=$$mode \
	        LIB_OUT=$(HANDOFF)/pca_$(1)_$${mode}_$$corner.lib $(3) $(FLOW_DIR)/handoff_lib.tcl || exit 1; \
	    done; done'

handoff-lib-tile: $(HANDOFF_TILE_STAGE)
	$(call handoff_lib,tile,$(HANDOFF_TILE_BUILD),$(PNR),$(TILE_SDC))

handoff-lib-top: $(HANDOFF_TOP_STAGE)
	$(call handoff_lib,top,$(HANDOFF_TOP_BUILD),$(PNR_TOP),$(TOP_SDC),$(HANDOFF_TILE_VIEWS)/pca_tile_*.lib)

# Stand-alone constraints, one file a level, mode and corner, each timed once more on
# the final database for the read-back to compare with
handoff-sdc: handoff-sdc-tile handoff-sdc-top

HANDOFF_SDC_SCRIPTS = $(FLOW_DIR)/handoff_sdc.tcl $(FLOW_DIR)/handoff_figures.tcl $(PNR_SCRIPTS) \
  $(BACKEND_HOOKS)
handoff_sdc_files = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/pca_$(1)_$(mode)_$(corner).sdc $(HANDOFF_CHECK)/pca_$(1)_$(mode)_$(corner).level \
  $(HANDOFF_CHECK)/pca_$(1)_$(mode)_$(corner).flow))

# $(call handoff_sdc,LEVEL,BUILD,LAYOUT COMMAND,SDC FILES)
handoff_sdc = $(STAGE) handoff-sdc-$(1) --stamp $(HANDOFF_CHECK)/sdc_$(1).stamp --log $(HANDOFF_CHECK)/sdc_$(1).log \
	  --inputs $(2)/final.odb $(2)/final_*.spef $(4) $(HANDOFF_SDC_SCRIPTS) $(FLOW_DIR)/$(1)/settings.tcl \
	  --outputs $(call handoff_sdc_files,$(1)) -- \
	  sh -c 'mkdir -p $(HANDOFF) $(HANDOFF_CHECK) && \
	    for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	      name=pca_$(1)_$${mode}_$$corner; \
	      $(HANDOFF_ENV) LEVEL=$(1) OUT=$(2) CORNER=$$corner MODE=$$mode SDC_OUT=$(HANDOFF)/$$name.sdc \
	        FIGURES_OUT=$(HANDOFF_CHECK)/$$name.level $(3) $(FLOW_DIR)/handoff_sdc.tcl || exit 1; \
	      $(HANDOFF_ENV) LEVEL=$(1) OUT=$(2) CORNER=$$corner SDC=$(HANDOFF)/$$name.sdc \
	        FIGURES_OUT=$(HANDOFF_CHECK)/$$name.flow $(3) $(FLOW_DIR)/handoff_figures.tcl || exit 1; \
	    done; done'

handoff-sdc-tile: $(HANDOFF_TILE_STAGE)
	$(call handoff_sdc,tile,$(HANDOFF_TILE_BUILD),$(PNR),$(TILE_SDC))

handoff-sdc-top: $(HANDOFF_TOP_STAGE)
	$(call handoff_sdc,top,$(HANDOFF_TOP_BUILD),$(PNR_TOP),$(TOP_SDC))

# Read-back: each level, mode and corner in a fresh session of the open timer
# $(call readback,LEVEL,MODE,CORNER,VIEWS FOLDER,CHECK FOLDER)
readback = $(READBACK_ENV) LEVEL=$(1) MODE=$(2) CORNER=$(3) HANDOFF=$(4) \
  FIGURES=$(HANDOFF_CHECK)/pca_$(1)_$(2)_$(3).flow ORIGINAL=$(HANDOFF_CHECK)/pca_$(1)_$(2)_$(3).level \
  OUT=$(5)/pca_$(1)_$(2)_$(3).txt $(READBACK_SESSION) $(FLOW_DIR)/readback.tcl

handoff-readback: handoff-views handoff-lib handoff-sdc
	mkdir -p $(HANDOFF_CHECK)/readback
	rm -f $(HANDOFF_CHECK)/readback.txt $(HANDOFF_CHECK)/readback/*.txt
	failed=0; \
	for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_CHECK)/readback/pca_$${level}_$${mode}_$$corner.log; \
	  $(call readback,$${level},$${mode},$${corner},$(HANDOFF),$(HANDOFF_CHECK)/readback) > $$log 2>&1 || failed=1; \
	  grep -h "^READBACK" $$log; \
	  cat $(HANDOFF_CHECK)/readback/pca_$${level}_$${mode}_$$corner.txt >> $(HANDOFF_CHECK)/readback.txt 2>/dev/null; \
	done; done; done; \
	exit $$failed

# Bad hand-off folders that the read-back or the manifest must refuse, each made from
# the good one
handoff-selftest: handoff-views handoff-lib handoff-sdc
	python3 tests/handoff/run_cases.py --views $(HANDOFF) --work $(HANDOFF_CHECK)/selftest \
	  --figures $(HANDOFF_CHECK) $(HANDOFF_SOURCES) -- $(READBACK_ENV) $(READBACK_SESSION) $(FLOW_DIR)/readback.tcl
