# Tools of the flow and their options; included by the root Makefile

# Synthesis: gatesyn with the project's script
SYNTH_EXE := gatesyn
SYNTH = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_EXE) tools/synth.tcl

# Layout: laypnr runs the OpenROAD scripts of the flow and of flow/
PNR_EXE := /usr/local/bin/laypnr
PNR = $(PNR_EXE) -no_splash -threads $(FLOW_THREADS) -exit

# OpenROAD-flow-scripts on laypnr. Only the do- targets are used, since the
# root Makefile decides by content which stages run.
FLOW_HOME ?= /opt/orfs/flow
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
  OPENROAD_EXE=$(PNR_EXE) PNR_TOOL=laypnr NUM_CORES=$(FLOW_THREADS)

# Simulation and equivalence, for the targets that follow the flow
SIM_EXE := poppy
EQUIV_EXE := eqcheck
