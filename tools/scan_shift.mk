# Simulator command of the scan shift check in scripts/checks.mk
ifndef SCAN_SHIFT_MK
SCAN_SHIFT_MK := 1
include $(TOOLS_DIR)/tools.mk

# $(call scan_shift_run,BENCH,SOURCES,MODELS,PLUSARGS,LOG) runs a stitched netlist on the
# kit's cell models from X, with their specify blocks off
scan_shift_run = $(POPPY) sim -nospecify --threads $(THREADS) --timescale 1ns/1ps \
  +define+FUNCTIONAL $(2) $(addprefix -v ,$(3)) --top $(1) $(4) > $(5) 2>&1

endif
