# Simulator command of the project's own bench runs outside sign-off
ifndef BENCH_SIM_MK
BENCH_SIM_MK := 1
include $(TOOLS_DIR)/tools.mk

# $(call bench_sim_run,BENCH,SOURCES,MODELS,PLUSARGS,LOG) runs RTL and its bench in four
# states, with the kit's models read as libraries; an $error or a failed assertion exits 1
bench_sim_run = $(POPPY) sim -nospecify --threads $(THREADS) --timescale 1ns/1ps \
  +define+FUNCTIONAL $(2) $(addprefix -v ,$(3)) --top $(1) $(4) > $(5) 2>&1

endif
