# Clock tree, routing and finishing of the tile and the top, with the tile's hand-off views.
# Included by the project's Makefile after flow/flow.mk, whose variables it uses.
BACKEND_HOOKS ?= $(TOOLS_DIR)/backend_hooks.tcl
BACKEND_ENV = $(PNR_ENV) BACKEND_HOOKS=$(BACKEND_HOOKS)
BACKEND_SCRIPTS = $(PNR_SCRIPTS) $(BACKEND_HOOKS) $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/clock_repair.tcl \
  $(FLOW_DIR)/$(1)/settings.tcl \
  $(FLOW_DIR)/$(1)/cts_settings.tcl
# GDS of each level: the kit's cells, and at the top the SRAMs and the routed tile
GDS_MERGE = python3 $(FLOW_DIR)/gds_merge.py --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map
TILE_LEFS = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef
TILE_GDS = $(PLATFORM)/gds/sg13g2_stdcell.gds
TOP_LEFS = $(TILE_LEFS) $(KIT_SRAM)/lef/$(PIXEL_SRAM).lef $(KIT_SRAM)/lef/$(BANK_SRAM).lef $(TILE_HANDOFF)/pca_tile.lef
TOP_GDS = $(TILE_GDS) $(KIT_SRAM)/gds/$(PIXEL_SRAM).gds $(KIT_SRAM)/gds/$(BANK_SRAM).gds $(TILE_BUILD)/final.gds

.PHONY: spare-tile cts-tile route-tile eco-tile finish-tile spare-top cts-top route-top eco-top finish-top \
  backend

# Tile

# Spare clusters in free rows, ahead of the tree, which clocks their flip-flops
spare-tile: place-tile
	$(STAGE) $@ --stamp $(TILE_BUILD)/spare.stamp --log $(TILE_BUILD)/spare.log \
	  --inputs $(TILE_BUILD)/place.odb $(TILE_SDC) $(call BACKEND_SCRIPTS,tile) $(FLOW_DIR)/spare.tcl \
	  --outputs $(TILE_BUILD)/spare.odb $(TILE_BUILD)/spare_inventory.tsv -- \
	  $(BACKEND_ENV) LEVEL=tile OUT=$(TILE_BUILD) $(PNR) $(FLOW_DIR)/spare.tcl

cts-tile: spare-tile
	$(STAGE) $@ --stamp $(TILE_BUILD)/cts.stamp --log $(TILE_BUILD)/cts.log \
	  --inputs $(TILE_BUILD)/spare.odb $(TILE_SDC) $(call BACKEND_SCRIPTS,tile) $(FLOW_DIR)/cts.tcl \
	  --outputs $(TILE_BUILD)/cts.odb -- \
	  $(BACKEND_ENV) LEVEL=tile OUT=$(TILE_BUILD) $(PNR) $(FLOW_DIR)/cts.tcl

route-tile: cts-tile
	$(STAGE) $@ --stamp $(TILE_BUILD)/route.stamp --log $(TILE_BUILD)/route.log \
	  --inputs $(TILE_BUILD)/cts.odb $(TILE_SDC) $(call BACKEND_SCRIPTS,tile) $(FLOW_DIR)/route.tcl \
	  --outputs $(TILE_BUILD)/route.odb -- \
	  $(BACKEND_ENV) LEVEL=tile OUT=$(TILE_BUILD) $(PNR) $(FLOW_DIR)/route.tcl

# The last misses on the extracted wires are repaired on the routed database
eco-tile: route-tile
	$(STAGE) $@ --stamp $(TILE_BUILD)/eco.stamp --log $(TILE_BUILD)/eco.log \
	  --inputs $(TILE_BUILD)/route.odb $(TILE_SDC) $(call BACKEND_SCRIPTS,tile) $(FLOW_DIR)/eco.tcl \
	  --outputs $(TILE_BUILD)/eco.odb -- \
	  $(BACKEND_ENV) LEVEL=tile OUT=$(TILE_BUILD) $(PNR) $(FLOW_DIR)/eco.tcl

# One session a corner for the timing views, since with several corners loaded every view
# gets the slow corner's clock to output
finish-tile: eco-tile
	$(STAGE) $@ --stamp $(TILE_BUILD)/finish.stamp --log $(TILE_BUILD)/finish.log \
	  --inputs $(TILE_BUILD)/eco.odb $(TILE_SDC) $(call BACKEND_SCRIPTS,tile) $(FLOW_DIR)/finish.tcl \
	    $(FLOW_DIR)/gds_merge.py $(FLOW_DIR)/picture.tcl $(FLOW_DIR)/png_note.py \
	  --outputs $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.def $(TILE_BUILD)/final.v \
	    $(TILE_BUILD)/final.gds $(TILE_BUILD)/final/pca_tile.lef $(TILE_BUILD)/final/pca_tile_slow.lib \
	    $(TILE_BUILD)/final/pca_tile_typ.lib $(TILE_BUILD)/final/pca_tile_fast.lib $(IMAGES)/pca_tile_routed.png -- \
	  sh -c 'for corner in slow typ fast; do \
	    $(BACKEND_ENV) LEVEL=tile OUT=$(TILE_BUILD) ROUTED=eco CORNER=$$corner $(PNR) $(FLOW_DIR)/finish.tcl || exit 1; done && \
	    $(GDS_MERGE) --def $(TILE_BUILD)/final.def --lef $(TILE_LEFS) --gds $(TILE_GDS) \
	      --out $(TILE_BUILD)/final.gds && \
	    $(PNR_ENV) LEVEL=tile DEF=$(TILE_BUILD)/final.def WIDTH=900 IMAGE=$(TILE_BUILD)/routed.png \
	      $(PICTURE) $(FLOW_DIR)/picture.tcl && mkdir -p $(IMAGES) && \
	    python3 $(FLOW_DIR)/png_note.py $(TILE_BUILD)/routed.png $(IMAGES)/pca_tile_routed.png "make finish-tile"'

# Top, with the routed tile

spare-top: place-top finish-tile
	$(STAGE) $@ --stamp $(TOP_BUILD)/spare.stamp --log $(TOP_BUILD)/spare.log \
	  --inputs $(TOP_BUILD)/place.odb $(TOP_SDC) $(call BACKEND_SCRIPTS,top) $(FLOW_DIR)/spare.tcl \
	    $(TILE_HANDOFF)/pca_tile_slow.lib \
	  --outputs $(TOP_BUILD)/spare.odb $(TOP_BUILD)/spare_inventory.tsv -- \
	  $(BACKEND_ENV) LEVEL=top OUT=$(TOP_BUILD) $(PNR_TOP) $(FLOW_DIR)/spare.tcl

cts-top: spare-top finish-tile
	$(STAGE) $@ --stamp $(TOP_BUILD)/cts.stamp --log $(TOP_BUILD)/cts.log \
	  --inputs $(TOP_BUILD)/spare.odb $(TOP_SDC) $(call BACKEND_SCRIPTS,top) $(FLOW_DIR)/cts.tcl \
	    $(TILE_HANDOFF)/pca_tile_slow.lib $(TILE_HANDOFF)/pca_tile_fast.lib \
	  --outputs $(TOP_BUILD)/cts.odb -- \
	  $(BACKEND_ENV) LEVEL=top OUT=$(TOP_BUILD) $(PNR_TOP) $(FLOW_DIR)/cts.tcl

route-top: cts-top check-sram-lead-cts
	$(STAGE) $@ --stamp $(TOP_BUILD)/route.stamp --log $(TOP_BUILD)/route.log \
	  --inputs $(TOP_BUILD)/cts.odb $(TOP_SDC) $(call BACKEND_SCRIPTS,top) $(FLOW_DIR)/route.tcl \
	    $(TILE_HANDOFF)/pca_tile_slow.lib $(TILE_HANDOFF)/pca_tile_fast.lib \
	  --outputs $(TOP_BUILD)/route.odb -- \
	  $(BACKEND_ENV) LEVEL=top OUT=$(TOP_BUILD) $(PNR_TOP) $(FLOW_DIR)/route.tcl

# The last misses on the extracted wires are repaired on the routed database
eco-top: route-top
	$(STAGE) $@ --stamp $(TOP_BUILD)/eco.stamp --log $(TOP_BUILD)/eco.log \
	  --inputs $(TOP_BUILD)/route.odb $(TOP_SDC) $(call BACKEND_SCRIPTS,top) $(FLOW_DIR)/eco.tcl \
	    $(TILE_HANDOFF)/pca_tile_slow.lib $(TILE_HANDOFF)/pca_tile_fast.lib \
	  --outputs $(TOP_BUILD)/eco.odb -- \
	  $(BACKEND_ENV) LEVEL=top OUT=$(TOP_BUILD) $(PNR_TOP) $(FLOW_DIR)/eco.tcl

finish-top: eco-top finish-tile
	$(STAGE) $@ --stamp $(TOP_BUILD)/finish.stamp --log $(TOP_BUILD)/finish.log \
	  --inputs $(TOP_BUILD)/eco.odb $(TOP_SDC) $(call BACKEND_SCRIPTS,top) $(FLOW_DIR)/finish.tcl \
	    $(FLOW_DIR)/gds_merge.py $(FLOW_DIR)/picture.tcl $(FLOW_DIR)/png_note.py $(TILE_BUILD)/final.gds \
	    $(TILE_HANDOFF)/pca_tile_slow.lib $(TILE_HANDOFF)/pca_tile_typ.lib $(TILE_HANDOFF)/pca_tile_fast.lib \
	  --outputs $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v \
	    $(TOP_BUILD)/final.gds $(TOP_BUILD)/final/pca_top.lef $(TOP_BUILD)/final/pca_top_slow.lib \
	    $(TOP_BUILD)/final/pca_top_typ.lib $(TOP_BUILD)/final/pca_top_fast.lib $(IMAGES)/pca_top_routed.png -- \
	  sh -c 'for corner in slow typ fast; do \
	    $(BACKEND_ENV) LEVEL=top OUT=$(TOP_BUILD) ROUTED=eco CORNER=$$corner $(PNR_TOP) $(FLOW_DIR)/finish.tcl || exit 1; done && \
	    $(GDS_MERGE) --def $(TOP_BUILD)/final.def --lef $(TOP_LEFS) --gds $(TOP_GDS) \
	      --out $(TOP_BUILD)/final.gds && \
	    $(PNR_ENV) LEVEL=top DEF=$(TOP_BUILD)/final.def WIDTH=1200 \
	      IMAGE=$(TOP_BUILD)/routed.png $(PICTURE) $(FLOW_DIR)/picture.tcl && mkdir -p $(IMAGES) && \
	    python3 $(FLOW_DIR)/png_note.py $(TOP_BUILD)/routed.png $(IMAGES)/pca_top_routed.png "make finish-top"'

backend: finish-tile finish-top
