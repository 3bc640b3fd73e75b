# Simulator command of the power measurement in scripts/power.mk
ifndef POWER_SIM_MK
POWER_SIM_MK := 1
include $(TOOLS_DIR)/tools.mk

# Verilator stands in for the simulator here. Poppy's verilate mode ran the routed engine
# at about 130 cycles a second (20 us of the workload in 20 s), which is some 90 minutes
# a window for the workload's 700,000 cycles, and Poppy's four-state mode (80,000 cycles
# in 21 s) writes no SAIF, only VCD. Verilator ran the five windows of release 1.3, each
# a whole run that traces one window, in 40 minutes, four at a time.
VERILATOR ?= verilator

# $(call power_sim_build,FILE LIST,HARNESS,FOLDER,LOG) builds the workload bench on the
# flat netlists, in two states and with zero delay, with SAIF tracing
power_sim_build = $(VERILATOR) --cc --exe --build --timing --trace-saif --trace-underscore -j $(THREADS) \
  --top-module pca_tb -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --Mdir $(3) -f $(1) $(2) \
  -o pca_power_sim > $(4) 2>&1

endif
