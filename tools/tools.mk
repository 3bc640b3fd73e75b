# Commands of the synthesis, layout, simulation and equivalence tools, for flow/flow.mk.
# tools/README.rst lists their versions and the steps that each one runs.
ifndef TOOLS_MK
TOOLS_MK := 1

TOOLS_DIR ?= tools
THREADS ?= 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
EQCHECK ?= eqcheck
POPPY ?= poppy

# Synthesis of one level by the project's script, with key and value pairs
SYNTH = env FLOW_HOME=$(FLOW_HOME) $(GATESYN) $(TOOLS_DIR)/synth.tcl

# A layout stage: a Tcl script of OpenROAD commands. --no-guess ends the stage at a
# constraint that matches nothing, and the hooks name the checks that end it.
PNR_HOOKS ?= $(TOOLS_DIR)/pnr_hooks.tcl
PNR = $(LAYPNR) --no-guess -exit
# At the top one net reaches the same pin of every tile until its driver is cloned, and
# the tile's timing model cannot tell whether such pins switch together (STA-3792/3793)
PNR_TOP = $(LAYPNR) --no-guess --allow STA-3792,STA-3793 -exit

# Pictures are drawn by OpenROAD, since the layout tool draws none
PICTURE = env QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit

# Equivalence of a layout netlist with the RTL, by a script that writes the job and runs it
EQUIV = env GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) THREADS=$(THREADS) python3 $(TOOLS_DIR)/eqcheck_run.py

endif
