# SYNTHESIS
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT := $(PROJECT_DIR)/tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>/dev/null)

# synth_run: top, sources, black boxes, constraints, Liberty files, LEF files, output folder
define synth_run
rm -rf $(7)
mkdir -p $(7)
cd $(7) && SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_BLACKBOXES="$(3)" SYNTH_SDC=$(4) SYNTH_SDC_DIR=/opt/signoff \
  SYNTH_LIBS="$(5)" SYNTH_LEFS="$(6)" SYNTH_THREADS=$(FLOW_THREADS) \
  $(SYNTH_EXE) $(SYNTH_SCRIPT) > synth.log 2>&1 || { tail -20 synth.log; exit 1; }
endef

# PLACE AND ROUTE
PNR_EXE ?= /usr/local/bin/laypnr
PNR_VERSION := $(shell $(PNR_EXE) --version 2>/dev/null)
export OPENROAD_EXE := $(PNR_EXE)
# The router's trial commands, behind procedures that the flow's scripts call
export PNR_TRIALS := $(PROJECT_DIR)/tools/pnr_trials.tcl
# Estimates from extraction rules, and the repair of a routed database, behind procedures likewise
export PNR_ESTIMATES := $(PROJECT_DIR)/tools/pnr_estimates.tcl
export PNR_ECO := $(PROJECT_DIR)/tools/pnr_eco.tcl
# The options with which extraction goes on over faults of the layout
export PNR_FAULTS := $(PROJECT_DIR)/tools/pnr_faults.tcl

# pnr_run: script, log file. The script reads its inputs from the environment.
define pnr_run
$(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# SIMULATION
SIM_EXE ?= poppy

# EQUIVALENCE
EQUIV_EXE ?= eqcheck

# sim_run: file list (one source or option a line), top module, log file, extra words (plusargs).
# It compiles and runs at once, from four states, with the cells' timing off, and fails on an error.
define sim_run
$(SIM_EXE) sim -f $(1) --top $(2) -nospecify --threads $(SIM_THREADS) $(4) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef
SIM_THREADS ?= 4
