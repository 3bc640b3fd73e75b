# Karibibite-PCA build: RTL checks, layout of the tile and the top, sign-off
SHELL := /bin/bash
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff

export PDK_ROOT FLOW_HOME

.PHONY: all ci test model-test lint bench bench-tile functional signoff clean

all: place-tile place-top

include flow/flow.mk
-include flow/backend.mk
-include scripts/checks.mk

# Reference model
model-test:
	$(PYTHON) -m model.test_model
	$(PYTHON) -m model.gen_slot_table --check

# RTL and bench against the sign-off command's function checks
bench:
	$(SIGNOFF) run signoff/pca_top.toml --only lock,design,bench --out build/signoff-ci/pca_top

bench-tile:
	$(SIGNOFF) run signoff/pca_tile.toml --only lock,design,bench --out build/signoff-ci/pca_tile

functional:
	$(SIGNOFF) run signoff/pca_top.toml --only lock,design,bench,mutants --out build/signoff-ci/pca_top-mutants

# What CI runs on every landing
ci: model-test bench bench-tile ci-flow equiv-ci early check-floorplan

test: ci

# Whole sign-off, one level at a time, tile first
signoff:
	$(SIGNOFF) run signoff/pca_tile.toml
	$(SIGNOFF) run signoff/pca_top.toml

clean:
	rm -rf build/flow build/signoff build/signoff-ci
