# Karibibite-PCA build: RTL checks, layout of the tile and the top, sign-off
SHELL := /bin/bash
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
# --record at a release build, which writes its figures into runs/signoff.csv
SIGNOFF_FLAGS ?=

export PDK_ROOT FLOW_HOME

.PHONY: all ci test model-test bench bench-tile signoff feed-points spare-inventory clean

all: place-tile place-top

include flow/flow.mk
-include flow/backend.mk
-include flow/handoff.mk
-include scripts/checks.mk
-include scripts/power.mk
-include flow/drc_extra.mk

# Reference model
model-test:
	$(PYTHON) -m model.test_model
	$(PYTHON) -m model.gen_slot_table --check
	$(PYTHON) model/gen_issue_table.py --check
	$(PYTHON) model/schedule.py --self-test
	$(PYTHON) model/gen_angle_vectors.py --check
	$(PYTHON) -m model.gen_cases --check

# RTL and bench against the sign-off command's function checks
bench:
	$(SIGNOFF) run signoff/pca_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff-ci/pca_top

bench-tile:
	$(SIGNOFF) run signoff/pca_tile.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff-ci/pca_tile

# What CI runs on every landing
ci: model-test bench bench-tile ci-flow equiv-ci early check-floorplan

test: ci

# Whole sign-off from a clean checkout, one level at a time, then the project's own
# checks on both levels
signoff: finish-tile finish-top feed-points
	$(SIGNOFF) run signoff/pca_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/pca_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) checks

# Supply feed points of the top's static drop, where the chip's TopMetal2 grid crosses
# the top's TopMetal1 straps
feed-points: finish-top
	$(PYTHON) scripts/feed_points.py --def build/flow/top/final.def --pitch 100 --offset 25 \
	  --out signoff/pca_top.feed.toml

# Spare inventory of the integration notes
spare-inventory:
	$(PYTHON) scripts/spare_inventory.py --tile $(TILE_BUILD)/spare_inventory.tsv \
	  --top $(TOP_BUILD)/spare_inventory.tsv --out doc/generated/spare_inventory.rst

clean:
	rm -rf build/flow build/signoff build/signoff-ci build/signoff-early build/handoff build/handoff-check \
	  build/checks
