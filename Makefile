PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/flow/common.mk

.PHONY: FORCE
FORCE:

# ==============================================================================
# FLOW
# Each stage runs again when the content of its inputs changes (see the stamps in flow/common.mk).
# Results go to build/hdb_partition and build/padma_hdb.

.PHONY: synth-partition synth-top place-partition place-top cts-partition cts-top abstract-partition

synth-partition: $(PARTITION_NETLIST)
synth-top: $(TOP_NETLIST)
place-partition: $(PARTITION_BUILD)/place.def $(PARTITION_BUILD)/timing/place_func.txt
place-top: $(TOP_BUILD)/place.def $(TOP_BUILD)/timing/place_func.txt
cts-partition: $(PARTITION_BUILD)/timing/cts_func.txt
cts-top: $(TOP_BUILD)/timing/cts_func.txt
abstract-partition: $(PARTITION_VIEWS)/hdb_partition.lef

# The stock flow, with results in our own folders. The netlist and constraints come from our own
# synthesis, so the flow never makes them (-o).
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
  WORK_HOME=$(BUILD_DIR)/$(1) RESULTS_DIR=$(BUILD_DIR)/$(1)/results LOG_DIR=$(BUILD_DIR)/$(1)/logs \
  REPORTS_DIR=$(BUILD_DIR)/$(1)/reports OBJECTS_DIR=$(BUILD_DIR)/$(1)/objects NUM_CORES=$(FLOW_THREADS) \
  -o $(BUILD_DIR)/$(1)/results/1_2_yosys.v -o $(BUILD_DIR)/$(1)/results/1_2_yosys.sdc

# orfs_start: level, netlist, constraints. It clears the level's earlier layout.
define orfs_start
rm -rf $(BUILD_DIR)/$(1)/results $(BUILD_DIR)/$(1)/logs $(BUILD_DIR)/$(1)/reports $(BUILD_DIR)/$(1)/objects
mkdir -p $(BUILD_DIR)/$(1)/results
cp $(2) $(BUILD_DIR)/$(1)/results/1_2_yosys.v
echo "source $(3)" > $(BUILD_DIR)/$(1)/results/1_2_yosys.sdc
endef

# SYNTHESIS
PARTITION_SYNTH_LIBS := $(call stdcell_lib,slow) $(call sram_libs,$(PARTITION_SRAMS),$(SRAM_CORNER_slow))
PARTITION_SYNTH_LEFS := $(TECH_LEFS) $(call sram_lefs,$(PARTITION_SRAMS))
TOP_SYNTH_LIBS := $(call stdcell_lib,slow) $(call sram_libs,$(TOP_SRAMS),$(SRAM_CORNER_slow))
TOP_SYNTH_LEFS := $(TECH_LEFS) $(call sram_lefs,$(TOP_SRAMS))

$(PARTITION_BUILD)/synth.stamp: FORCE
	$(call stamp,$@,$(PARTITION_RTL) $(PARTITION_SDC) $(SYNTH_SCRIPT),$(SYNTH_VERSION) $(PARTITION_RTL))

$(PARTITION_NETLIST): $(PARTITION_BUILD)/synth.stamp
	$(call synth_run,hdb_partition,$(PARTITION_RTL),,$(PARTITION_SDC),$(PARTITION_SYNTH_LIBS),$(PARTITION_SYNTH_LEFS),$(@D))

# The partition is a black box here: the top level places its hardened copies.
$(TOP_BUILD)/synth.stamp: FORCE
	$(call stamp,$@,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT),$(SYNTH_VERSION) $(TOP_RTL))

$(TOP_NETLIST): $(TOP_BUILD)/synth.stamp
	$(call synth_run,padma_hdb,$(TOP_RTL),hdb_partition,$(TOP_SDC),$(TOP_SYNTH_LIBS),$(TOP_SYNTH_LEFS),$(@D))

# PLACEMENT
PARTITION_VIEW_FILES = $(addprefix $(PARTITION_VIEWS)/hdb_partition,.lef _slow.lib _fast.lib _typ.lib)
PARTITION_FLOW_FILES := $(wildcard $(FLOW_DIR)/common/*.tcl) $(FLOW_DIR)/common.mk \
  $(addprefix $(FLOW_DIR)/hdb_partition/,config.mk floorplan.tcl macros.tcl pins.tcl pdn.tcl rows.tcl bands.tcl)
TOP_FLOW_FILES := $(wildcard $(FLOW_DIR)/common/*.tcl $(FLOW_DIR)/padma_hdb/*) $(FLOW_DIR)/common.mk

$(PARTITION_BUILD)/place.stamp: $(PARTITION_NETLIST) FORCE
	$(call stamp,$@,$(PARTITION_NETLIST) $(PARTITION_SDC) $(PARTITION_FLOW_FILES),$(PNR_VERSION))

$(PARTITION_BUILD)/results/3_place.odb: $(PARTITION_BUILD)/place.stamp
	$(call orfs_start,hdb_partition,$(PARTITION_NETLIST),$(PARTITION_SDC))
	$(call orfs,hdb_partition) place

$(TOP_BUILD)/place.stamp: $(TOP_NETLIST) $(PARTITION_VIEWS)/hdb_partition.lef FORCE
	$(call stamp,$@,$(TOP_NETLIST) $(TOP_SDC) $(TOP_FLOW_FILES) $(PARTITION_VIEW_FILES),$(PNR_VERSION))

$(TOP_BUILD)/results/3_place.odb: $(TOP_BUILD)/place.stamp
	$(call orfs_start,padma_hdb,$(TOP_NETLIST),$(TOP_SDC))
	$(call orfs,padma_hdb) place

# Placed DEF for sign-off's early checks
%/place.def: %/results/3_place.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(call pnr_run,$(FLOW_DIR)/common/write_def.tcl,$(@D)/logs/write_def.log)

# timing_run: database, constraints, Liberty files, report, ideal or propagated clocks
timing_run = mkdir -p $(dir $(4)) && TIMING_DB=$(1) TIMING_SDC=$(2) TIMING_LIBS="$(3)" TIMING_REPORT=$(4) \
  TIMING_CLOCKS=$(5) $(call pnr_run,$(FLOW_DIR)/common/timing.tcl,$(basename $(4)).log)
TOP_TIMING_LIBS = $(TOP_SYNTH_LIBS) $(PARTITION_VIEWS)/hdb_partition_slow.lib

# Slow-corner timing in both modes, once placed and once the trees stand
$(PARTITION_BUILD)/timing/place_func.txt: $(PARTITION_BUILD)/results/3_place.odb
	$(call timing_run,$<,$(PARTITION_SDC),$(PARTITION_SYNTH_LIBS),$@,ideal)
	$(call timing_run,$<,$(PARTITION_SHIFT_SDC),$(PARTITION_SYNTH_LIBS),$(@D)/place_shift.txt,ideal)

$(TOP_BUILD)/timing/place_func.txt: $(TOP_BUILD)/results/3_place.odb
	$(call timing_run,$<,$(TOP_SDC),$(TOP_TIMING_LIBS),$@,ideal)
	$(call timing_run,$<,$(TOP_SHIFT_SDC),$(TOP_TIMING_LIBS),$(@D)/place_shift.txt,ideal)

$(PARTITION_BUILD)/timing/cts_func.txt: $(PARTITION_BUILD)/results/4_cts.odb
	$(call timing_run,$<,$(PARTITION_SDC),$(PARTITION_SYNTH_LIBS),$@,propagated)
	$(call timing_run,$<,$(PARTITION_SHIFT_SDC),$(PARTITION_SYNTH_LIBS),$(@D)/cts_shift.txt,propagated)

$(TOP_BUILD)/timing/cts_func.txt: $(TOP_BUILD)/results/4_cts.odb
	$(call timing_run,$<,$(TOP_SDC),$(TOP_TIMING_LIBS),$@,propagated)
	$(call timing_run,$<,$(TOP_SHIFT_SDC),$(TOP_TIMING_LIBS),$(@D)/cts_shift.txt,propagated)

# CLOCK TREES
$(PARTITION_BUILD)/cts.stamp: $(PARTITION_BUILD)/results/3_place.odb FORCE
	$(call stamp,$@,$< $(PARTITION_FLOW_FILES) $(FLOW_DIR)/common/post_cts.tcl,$(PNR_VERSION))

$(PARTITION_BUILD)/results/4_cts.odb: $(PARTITION_BUILD)/cts.stamp
	rm -f $(PARTITION_BUILD)/results/4_*
	$(call orfs,hdb_partition) cts

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/results/3_place.odb FORCE
	$(call stamp,$@,$< $(TOP_FLOW_FILES) $(FLOW_DIR)/common/post_cts.tcl,$(PNR_VERSION))

$(TOP_BUILD)/results/4_cts.odb: $(TOP_BUILD)/cts.stamp
	rm -f $(TOP_BUILD)/results/4_*
	$(call orfs,padma_hdb) cts

# PARTITION VIEWS
# The abstract, and one timing view for each corner, each written in a session of its own. They come
# from the database with the clock tree, whose clock pins load the top's tree with one buffer each.
view_libs = $(call stdcell_lib,$(1)) $(call sram_libs,$(PARTITION_SRAMS),$(SRAM_CORNER_$(1)))
view_run = VIEW_DB=$(1) VIEW_SDC=$(PARTITION_SDC) VIEW_CORNER=$(2) VIEW_LIBS="$(call view_libs,$(2))" \
  VIEW_LIB=$(PARTITION_VIEWS)/hdb_partition_$(2).lib $(call pnr_run,$(FLOW_DIR)/hdb_partition/views.tcl,$(PARTITION_VIEWS)/$(2).log)

$(PARTITION_VIEWS)/hdb_partition.lef: $(PARTITION_BUILD)/results/4_cts.odb
	mkdir -p $(@D)
	$(call view_run,$<,slow)
	$(call view_run,$<,fast)
	$(call view_run,$<,typ)
	VIEW_DB=$< VIEW_LEF=$@ ABSTRACT_PIN_EDGE=2 $(call pnr_run,$(FLOW_DIR)/hdb_partition/abstract.tcl,$(@D)/abstract.log)

# ==============================================================================
# CHECKS
# Kept apart from the flow section above.

PYTHON ?= python3

.PHONY: help cases model ci
help:
	@echo "make ci          checks run by continuous integration"
	@echo "make cases       regenerate the testbench inputs in tests/cases"
	@echo "make model       protocol model checks (outside CI)"

cases:
	$(PYTHON) model/generate_cases.py --out tests/cases

model:
	bash model/murphi/run.sh

ci:
	bash scripts/ci_checks.sh
