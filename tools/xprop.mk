# Simulator command of the four-state check in scripts/checks.mk
ifndef XPROP_MK
XPROP_MK := 1
include $(TOOLS_DIR)/tools.mk

# $(call xprop_run,BENCH,SOURCES,MODELS,LOG) simulates from X in four states. The
# kit's SRAM models need FUNCTIONAL, and MODELS are read as libraries, never as tops.
xprop_run = $(POPPY) sim --threads $(THREADS) --timescale 1ns/1ps +define+FUNCTIONAL \
  $(2) $(addprefix -v ,$(3)) --top $(1) > $(4) 2>&1

# Netlists run on the cell models with their specify blocks off
xprop_run_netlist = $(POPPY) sim -nospecify --threads $(THREADS) --timescale 1ns/1ps \
  +define+FUNCTIONAL $(2) $(addprefix -v ,$(3)) --top $(1) > $(4) 2>&1

endif
