FLOW_DIR := $(PROJECT_DIR)/flow
BUILD_DIR := $(PROJECT_DIR)/build
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export PLATFORM_DIR TECH_LEF
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export FLOW_DIR SRAM_DIR

# Threads of one run, so that two runs can go side by side
FLOW_THREADS ?= 8

# OUTLINE
# The neighbours' pitch fixes the height. Partitions fill the core height of the top level.
OUTLINE_HEIGHT := 1140
OUTLINE_MARGIN := 10
PARTITION_HEIGHT := $(shell echo $$(( $(OUTLINE_HEIGHT) - 2 * $(OUTLINE_MARGIN) )))
export OUTLINE_HEIGHT OUTLINE_MARGIN PARTITION_HEIGHT

# SOURCES
design_files = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
PARTITION_RTL ?= $(call design_files,$(PROJECT_DIR)/designs/hdb_partition.json)
TOP_RTL ?= $(call design_files,$(PROJECT_DIR)/designs/padma_hdb.json)
PARTITION_SDC ?= $(PROJECT_DIR)/constraints/hdb_partition_func.sdc
PARTITION_SHIFT_SDC ?= $(PROJECT_DIR)/constraints/hdb_partition_shift.sdc
# Synthesis and layout of the partition aim at the lookup links' input budget on the release number too,
# 0.5 ns tighter than its own budget at sign-off (timing constraints notes): the partition's constraints
# take this from FLOW_RELEASE_NUMBER_BUDGET, which every step under the partition's build folder has.
# Built with the release number at 3.5 ns throughout, partition run 31 missed setup by 0.32 ns after the
# ECO's first pass, against 0.12 ns for run 29, whose synthesis and layout had 4.0 ns.
PARTITION_RELEASE_NUMBER_AIM := 4.0
TOP_SDC ?= $(PROJECT_DIR)/constraints/padma_hdb_func.sdc
TOP_SHIFT_SDC ?= $(PROJECT_DIR)/constraints/padma_hdb_shift.sdc

# VIEWS
stdcell_lib = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(STDCELL_CORNER_$(1)).lib
PARTITION_SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
TOP_SRAMS := RM_IHPSG13_1P_64x64_c2_bm_bist
sram_libs = $(foreach sram,$(1),$(SRAM_DIR)/lib/$(sram)_$(2).lib)
sram_lefs = $(foreach sram,$(1),$(SRAM_DIR)/lef/$(sram).lef)
TECH_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
STDCELL_CORNER_slow := slow_1p08V_125C
STDCELL_CORNER_fast := fast_1p32V_m40C
STDCELL_CORNER_typ := typ_1p20V_25C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_fast := fast_1p32V_m55C
SRAM_CORNER_typ := typ_1p20V_25C
export PARTITION_SRAMS TOP_SRAMS

# RESULTS
PARTITION_BUILD := $(BUILD_DIR)/hdb_partition
TOP_BUILD := $(BUILD_DIR)/padma_hdb
PARTITION_NETLIST := $(PARTITION_BUILD)/synth/netlist.v
TOP_NETLIST := $(TOP_BUILD)/synth/netlist.v
PARTITION_VIEWS := $(PARTITION_BUILD)/views
export PARTITION_NETLIST TOP_NETLIST PARTITION_SDC TOP_SDC PARTITION_VIEWS

# Content stamps: a stamp file changes only when the listed files or words change, so a stage reruns
# on a change of its inputs' content, never of their dates.
define stamp
@mkdir -p $(dir $(1))
@{ echo '$(strip $(3))'; cat $(2); } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef
