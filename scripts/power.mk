# Engine power on the workload run at the typical corner, for one routed release given
# by the variables below (the main line's final layouts by default)
TOOLS_DIR ?= tools
FLOW_DIR ?= flow
FLOW_BUILD ?= build/flow
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
PYTHON ?= python3

include $(TOOLS_DIR)/power_sim.mk

POWER_TOP_NETLIST ?= $(FLOW_BUILD)/top/final.v
POWER_TOP_SPEF ?= $(FLOW_BUILD)/top/final_typ.spef
POWER_TILE_NETLIST ?= $(FLOW_BUILD)/tile/final.v
POWER_TILE_SPEF ?= $(FLOW_BUILD)/tile/final_typ.spef
POWER_TILE_VIEWS ?= $(FLOW_BUILD)/tile/final
POWER_SIGNOFF_REPORT ?= $(wildcard build/signoff/pca_top/report.json)
POWER_SOURCE ?= Layouts of $(POWER_TOP_NETLIST) and $(POWER_TILE_NETLIST).
POWER_BUILD ?= build/power
# Limit of the engine's power in mW, empty for none
POWER_MAX_MW ?=
# Release 2.0's limit: 85% of release 1.3's 123.83 mW by this script (runs/power_baseline.rst)
POWER_LIMIT_MW = 105.26

POWER_WINDOWS = accumulation decomposition output idle reset
POWER_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
POWER_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
POWER_SRAM_MODELS = $(foreach sram,$(POWER_SRAMS),$(POWER_SRAM_DIR)/verilog/$(sram).v) \
  $(POWER_SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(POWER_SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
POWER_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(POWER_SRAMS),$(POWER_SRAM_DIR)/lef/$(sram).lef)
POWER_INPUTS = $(POWER_TOP_NETLIST) $(POWER_TOP_SPEF) $(POWER_TILE_NETLIST) $(POWER_TILE_SPEF)

POWER_NETLISTS = --top-netlist $(POWER_TOP_NETLIST) --tile-netlist $(POWER_TILE_NETLIST) $(addprefix --lef ,$(POWER_LEFS))
POWER_REPORT = $(PYTHON) -B scripts/power.py $(POWER_NETLISTS) \
  $(foreach sram,$(POWER_SRAMS),--sram-lib $(sram)=$(POWER_SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

.PHONY: power power-sim power-pins power-cells power-report selftest-power check-power

# The power check of make checks: the measurement against the limit, then its bad inputs
checks: check-power

check-power:
	$(MAKE) power POWER_MAX_MW=$(POWER_LIMIT_MW)
	$(MAKE) selftest-power

power: power-sim power-pins power-cells power-report

# Flat zero-delay simulation of the workload run, one run a window, four at a time. The
# cell models are made from the typical Liberty, since the kit's own cell models do not
# run in this simulator.
power-sim:
	@for file in $(POWER_INPUTS); do test -f $$file || { echo "POWER FAIL $$file does not exist"; exit 1; }; done
	rm -rf $(POWER_BUILD)/sim $(POWER_BUILD)/activity && mkdir -p $(POWER_BUILD)/sim $(POWER_BUILD)/activity
	( echo "// verilator tracing_off"; yosys -q -p "read_liberty -ignore_miss_func $(POWER_LIBERTY); write_verilog -noattr -" ) \
	  > $(POWER_BUILD)/sim/cells.v
	printf '%s\n' +define+FUNCTIONAL $(abspath $(POWER_BUILD)/sim/cells.v tb/power/power_cells.sv) \
	  $(POWER_SRAM_MODELS) $(abspath $(POWER_TILE_NETLIST) $(POWER_TOP_NETLIST) tb/power/power_monitor.sv \
	  tb/power/power_bind.sv tb/pca_tb.sv) > $(POWER_BUILD)/sim/files.f
	$(call power_sim_build,$(POWER_BUILD)/sim/files.f,$(abspath tb/power/power_harness.cpp),$(POWER_BUILD)/sim/obj,$(POWER_BUILD)/sim/build.log) || \
	  { tail -n 20 $(POWER_BUILD)/sim/build.log; echo "POWER FAIL the simulation did not build"; exit 1; }
	printf '%s\n' $(POWER_WINDOWS) | xargs -P $(THREADS) -I WINDOW sh -c \
	  '$(POWER_BUILD)/sim/obj/pca_power_sim +test=workload +period_ns=7.5 +power_window=WINDOW \
	  +power_saif_dir=$(POWER_BUILD)/activity +power_counts=$(POWER_BUILD)/activity/WINDOW.counts \
	  > $(POWER_BUILD)/activity/WINDOW.log 2>&1' || { echo "POWER FAIL a window's simulation ended with an error"; exit 1; }

# The simulation's net activity as the activity of every cell pin
power-pins:
	$(PYTHON) -B scripts/power_saif.py $(POWER_NETLISTS) --activity $(POWER_BUILD)/activity \
	  --out $(POWER_BUILD)/pins --windows $(POWER_WINDOWS)

# Power of every cell in each window, from the routed netlists, parasitics and activity
power-cells:
	mkdir -p $(POWER_BUILD)/cells
	env PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(FLOW_DIR) TILE_VIEWS=$(POWER_TILE_VIEWS) \
	  TOP_NETLIST=$(POWER_TOP_NETLIST) TILE_NETLIST=$(POWER_TILE_NETLIST) TOP_SPEF=$(POWER_TOP_SPEF) \
	  TILE_SPEF=$(POWER_TILE_SPEF) ACTIVITY=$(POWER_BUILD)/pins SCOPE=dut \
	  WINDOWS="$(POWER_WINDOWS)" OUT=$(POWER_BUILD)/cells \
	  sta -threads $(THREADS) -exit scripts/power.tcl > $(POWER_BUILD)/cells/session.log 2>&1 || \
	  { tail -n 20 $(POWER_BUILD)/cells/session.log; echo "POWER FAIL the power session ended with an error"; exit 1; }

power-report:
	$(POWER_REPORT) --activity $(POWER_BUILD)/activity --pins $(POWER_BUILD)/pins --power $(POWER_BUILD)/cells \
	  $(if $(POWER_SIGNOFF_REPORT),--signoff-report $(POWER_SIGNOFF_REPORT)) --source "$(POWER_SOURCE)" \
	  $(if $(POWER_MAX_MW),--max-mw $(POWER_MAX_MW)) --tsv $(POWER_BUILD)/power.tsv --rst $(POWER_BUILD)/power.rst

# Bad inputs, made from the last measurement: its activity without one window's SAIF,
# and with a tile instance that the netlist does not have
POWER_BAD = $(POWER_BUILD)/selftest

selftest-power:
	@test -f $(POWER_BUILD)/activity/idle.saif || { echo "POWER FAIL no measurement to make bad inputs from (make power)"; exit 1; }
	rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)/missing $(POWER_BAD)/stray
	for file in $(abspath $(POWER_BUILD))/activity/*; do ln -s $$file $(POWER_BAD)/missing/; ln -s $$file $(POWER_BAD)/stray/; done
	rm $(POWER_BAD)/missing/decomposition.saif
	rm $(POWER_BAD)/stray/accumulation.saif
	sed -f tests/checks/power/stray_tile.sed $(POWER_BUILD)/activity/accumulation.saif > $(POWER_BAD)/stray/accumulation.saif
	@$(call expect_fail,$(POWER_REPORT) --activity $(POWER_BAD)/missing --pins $(POWER_BUILD)/pins --power $(POWER_BUILD)/cells \
	  --tsv $(POWER_BAD)/missing.tsv --rst $(POWER_BAD)/missing.rst,POWER FAIL missing activity file,$(POWER_BAD)/missing.log)
	@$(call expect_fail,$(POWER_REPORT) --activity $(POWER_BAD)/stray --pins $(POWER_BUILD)/pins --power $(POWER_BUILD)/cells \
	  --tsv $(POWER_BAD)/stray.tsv --rst $(POWER_BAD)/stray.rst,POWER FAIL activity instance u_tile7 .* matches no netlist instance,$(POWER_BAD)/stray.log)

# Power tables of the release and integration notes: release 1.3 against release 2.0 by
# unit, class and phase, from the committed copies of both measurements' power.tsv
POWER_BEFORE_TSV = runs/power/release13_power.tsv
POWER_AFTER_TSV = runs/power/release20_power.tsv

.PHONY: power-tables
power-tables:
	$(PYTHON) -B scripts/power_compare.py --before $(POWER_BEFORE_TSV) --after $(POWER_AFTER_TSV) \
	  --before-name "release 1.3" --after-name "release 2.0" \
	  --source "$$(sed -n 's/^# //p' $(POWER_BEFORE_TSV) | head -1) $$(sed -n 's/^# //p' $(POWER_AFTER_TSV) | head -1) Figures are each file's rows, rounded to 0.01 mW, summed; the four tiles are summed, each by its own activity." \
	  --out doc/generated/power_release20.rst
