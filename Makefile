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

.PHONY: all ci test model-test bench bench-tile bench-eco bench-release13 bench-earlier signoff feed-points \
  handoff clean

all: place-tile place-top

include flow/flow.mk
-include flow/backend.mk
-include flow/handoff.mk
-include scripts/checks.mk
-include eco/eco.mk
-include eco/release13.mk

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

# Release 1.2: the patched copy of the RTL and bench
bench-eco: eco-src
	$(SIGNOFF) run signoff/pca_top_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff-ci/pca_top_eco

# Release 1.3: the patched copy of the RTL and bench, which holds release 1.2 and, with
# hold_means 0, the function of release 1.1
bench-release13: eco13-src
	$(SIGNOFF) run signoff/pca_top_metal.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff-ci/pca_top_metal

# The benches of the earlier releases, which make signoff runs
bench-earlier: eco-src
	$(SIGNOFF) run signoff/pca_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff-earlier/pca_top
	$(SIGNOFF) run signoff/pca_top_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff-earlier/pca_top_eco
	$(MAKE) eco-fault-selftest

# What CI runs on every landing
ci: model-test bench-release13 bench-tile ci-flow equiv-ci early check-floorplan

test: ci

# Whole sign-off from a clean checkout, one level at a time. Release 1.3 (the default)
# rebuilds the databases of releases 1.1 and 1.2 on the way, signs off the spare tile,
# the spare top and the metal-only ECO on it, runs the project's own checks on both spare
# tops and the benches of the earlier releases. SIGNOFF_RELEASE=1.2 signs off the tile,
# the top of release 1.1 and the ECO of release 1.2 on it, with the checks of both tops.
SIGNOFF_RELEASE ?= 1.3

ifeq ($(SIGNOFF_RELEASE),1.2)
signoff: finish-tile finish-top feed-points eco
	$(SIGNOFF) run signoff/pca_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/pca_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/pca_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) checks
	$(MAKE) checks-eco
else
signoff: finish-tile finish-top feed-points eco eco13-synth spare metal-finish
	$(SIGNOFF) run signoff/pca_tile_spare.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/pca_top_spare.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/pca_top_metal.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) checks-spare
	$(MAKE) checks-metal
	$(MAKE) bench-earlier
endif

# Supply feed points of the top's static drop, where the chip's TopMetal2 grid crosses
# the top's TopMetal1 straps
feed-points: finish-top
	$(PYTHON) scripts/feed_points.py --def build/flow/top/final.def --pitch 100 --offset 25 \
	  --out signoff/pca_top.feed.toml

clean:
	rm -rf build/flow build/eco build/eco13 build/signoff build/signoff-ci build/signoff-earlier build/handoff \
	  build/handoff-check build/checks build/checks-eco build/checks-spare build/checks-metal
