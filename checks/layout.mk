.PHONY: check-utilization check-utilization-bad check-topmetal2 check-topmetal2-bad check-reset-outputs \
  check-reset-outputs-bad

# UTILIZATION
# The floorplan targets: 62% in the partition, 60% in the top logic
UTILIZATION_DIR := $(BUILD_DIR)/checks/utilization
UTILIZATION_PARTITION_TARGET := 62
UTILIZATION_TOP_TARGET := 60
UTILIZATION_PARTITION_PLACED ?= $(PARTITION_BUILD)/place.def
UTILIZATION_PARTITION_FINAL ?= $(PARTITION_BUILD)/final/hdb_partition.def
UTILIZATION_TOP_PLACED ?= $(TOP_BUILD)/place.def
UTILIZATION_TOP_FINAL ?= $(TOP_BUILD)/final/padma_hdb.def
UTILIZATION_PARTITION_LEFS = $(TECH_LEFS) $(call sram_lefs,$(PARTITION_SRAMS))
UTILIZATION_TOP_LEFS = $(TECH_LEFS) $(call sram_lefs,$(TOP_SRAMS)) $(PARTITION_VIEWS)/hdb_partition.lef

# utilization_run: level, target, netlist, placed DEF, final DEF, LEF files, extra options, report
utilization_run = $(PYTHON) $(PROJECT_DIR)/checks/utilization.py --level $(1) --target $(2) --netlist $(3) \
  --placed $(4) --final $(5) $(addprefix --lef ,$(6)) --scan-twins $(FLOW_DIR)/common/scan.tcl $(7) > $(8)

check-utilization:
	@mkdir -p $(UTILIZATION_DIR)
	@status=0; \
	$(call utilization_run,hdb_partition,$(UTILIZATION_PARTITION_TARGET),$(PARTITION_NETLIST),$(UTILIZATION_PARTITION_PLACED),$(UTILIZATION_PARTITION_FINAL),$(UTILIZATION_PARTITION_LEFS),,$(UTILIZATION_DIR)/hdb_partition.txt) || status=1; \
	$(call utilization_run,padma_hdb,$(UTILIZATION_TOP_TARGET),$(TOP_NETLIST),$(UTILIZATION_TOP_PLACED),$(UTILIZATION_TOP_FINAL),$(UTILIZATION_TOP_LEFS),--partition hdb_partition,$(UTILIZATION_DIR)/padma_hdb.txt) || status=1; \
	cat $(UTILIZATION_DIR)/hdb_partition.txt $(UTILIZATION_DIR)/padma_hdb.txt; \
	exit $$status

# A partition floorplan that lost every other row, and a top level without u_part3
check-utilization-bad:
	@mkdir -p $(UTILIZATION_DIR)/bad
	awk '!/^ROW / || NR % 2' $(UTILIZATION_PARTITION_PLACED) > $(UTILIZATION_DIR)/bad/hdb_partition.def
	grep -v '^ *- u_part3 hdb_partition ' $(UTILIZATION_TOP_PLACED) > $(UTILIZATION_DIR)/bad/padma_hdb.def
	@if $(call utilization_run,hdb_partition,$(UTILIZATION_PARTITION_TARGET),$(PARTITION_NETLIST),$(UTILIZATION_DIR)/bad/hdb_partition.def,$(UTILIZATION_DIR)/bad/hdb_partition.def,$(UTILIZATION_PARTITION_LEFS),,$(UTILIZATION_DIR)/bad/hdb_partition.txt); \
	then cat $(UTILIZATION_DIR)/bad/hdb_partition.txt; echo "check-utilization-bad: a bad partition floorplan passed"; exit 1; fi
	@if $(call utilization_run,padma_hdb,$(UTILIZATION_TOP_TARGET),$(TOP_NETLIST),$(UTILIZATION_DIR)/bad/padma_hdb.def,$(UTILIZATION_DIR)/bad/padma_hdb.def,$(UTILIZATION_TOP_LEFS),--partition hdb_partition,$(UTILIZATION_DIR)/bad/padma_hdb.txt); \
	then cat $(UTILIZATION_DIR)/bad/padma_hdb.txt; echo "check-utilization-bad: a bad top floorplan passed"; exit 1; fi
	@cat $(UTILIZATION_DIR)/bad/hdb_partition.txt $(UTILIZATION_DIR)/bad/padma_hdb.txt
	@echo "check-utilization-bad: both bad floorplans failed, as they must"

# TOPMETAL2 SPACING
# The kit's wide-line rule for TopMetal2, on the top's layout with the partitions merged in. A DEF
# layout (the placed top, say) is read with the kit's layer map.
TOPMETAL2_DIR := $(BUILD_DIR)/checks/topmetal2
TOPMETAL2_PYTHON ?= $(PYTHON_EXE)
TOPMETAL2_LAYOUT ?= $(TOP_BUILD)/final/padma_hdb.gds
TOPMETAL2_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
TOPMETAL2_LEFS = $(TECH_LEFS) $(call sram_lefs,$(TOP_SRAMS))

topmetal2_run = $(TOPMETAL2_PYTHON) $(PROJECT_DIR)/checks/topmetal2.py --layout $(1) $(addprefix --lef ,$(TOPMETAL2_LEFS)) \
  --layer-map $(TOPMETAL2_LAYER_MAP) > $(2)

check-topmetal2:
	@mkdir -p $(TOPMETAL2_DIR)
	@test -n "$(TOPMETAL2_PYTHON)" || { echo "FAIL topmetal2: no Python with the klayout module (PYTHON_EXE)"; exit 1; }
	@status=0; $(call topmetal2_run,$(TOPMETAL2_LAYOUT),$(TOPMETAL2_DIR)/report.txt) || status=1; \
	cat $(TOPMETAL2_DIR)/report.txt; exit $$status

# Small layouts of the rule's edge cases: the good one must pass and the bad one fail
check-topmetal2-bad:
	@mkdir -p $(TOPMETAL2_DIR)
	@test -n "$(TOPMETAL2_PYTHON)" || { echo "FAIL topmetal2: no Python with the klayout module (PYTHON_EXE)"; exit 1; }
	$(TOPMETAL2_PYTHON) $(PROJECT_DIR)/checks/topmetal2.py --write-case good --layout $(TOPMETAL2_DIR)/good.gds
	$(TOPMETAL2_PYTHON) $(PROJECT_DIR)/checks/topmetal2.py --write-case bad --layout $(TOPMETAL2_DIR)/bad.gds
	@$(call topmetal2_run,$(TOPMETAL2_DIR)/good.gds,$(TOPMETAL2_DIR)/good.txt) || \
	{ cat $(TOPMETAL2_DIR)/good.txt; echo "check-topmetal2-bad: the good layout failed"; exit 1; }
	@if $(call topmetal2_run,$(TOPMETAL2_DIR)/bad.gds,$(TOPMETAL2_DIR)/bad.txt); \
	then cat $(TOPMETAL2_DIR)/bad.txt; echo "check-topmetal2-bad: the bad layout passed"; exit 1; fi
	@cat $(TOPMETAL2_DIR)/good.txt $(TOPMETAL2_DIR)/bad.txt
	@echo "check-topmetal2-bad: the good layout passed and the bad one failed, as they must"

# CONTROL OUTPUTS AFTER RESET
# The RTL with the kit's cell and SRAM models, and the routed netlists once they exist, from four
# states with every reset at its minimum length.
RESET_OUTPUTS_DIR := $(BUILD_DIR)/checks/reset_outputs
RESET_OUTPUTS_TIMEOUT := 900
RESET_OUTPUTS_TOP_NETLIST ?= $(TOP_BUILD)/final/padma_hdb.v
RESET_OUTPUTS_PARTITION_NETLIST ?= $(PARTITION_BUILD)/final/hdb_partition.v
RESET_OUTPUTS_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/,sg13g2_stdcell/verilog/sg13g2_udp.v \
  sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v) \
  $(foreach sram,$(PARTITION_SRAMS) $(TOP_SRAMS),$(SRAM_DIR)/verilog/$(sram).v)
RESET_OUTPUTS_BENCH := $(PROJECT_DIR)/tb/reset_outputs_tb.sv
RESET_OUTPUTS_RTL = $(TOP_RTL)

# reset_outputs_run: run name, source files. The report is written whatever the simulation's status.
reset_outputs_run = printf '%s\n' $(RESET_OUTPUTS_MODELS) $(2) $(RESET_OUTPUTS_BENCH) > $(RESET_OUTPUTS_DIR)/$(1).f && \
  { timeout $(RESET_OUTPUTS_TIMEOUT) sh -c '$(call sim_run,$(RESET_OUTPUTS_DIR)/$(1).f,reset_outputs_tb,$(RESET_OUTPUTS_DIR)/$(1).log,)'; \
  $(PYTHON) $(PROJECT_DIR)/checks/reset_outputs.py --run $(1) --log $(RESET_OUTPUTS_DIR)/$(1).log --status $$? \
  --spec $(PROJECT_DIR)/doc/specification.rst > $(RESET_OUTPUTS_DIR)/$(1).txt; }

check-reset-outputs:
	@mkdir -p $(RESET_OUTPUTS_DIR)
	@rm -f $(RESET_OUTPUTS_DIR)/*.txt
	@status=0; \
	$(call reset_outputs_run,rtl,$(RESET_OUTPUTS_RTL)) || status=1; \
	if [ -f $(RESET_OUTPUTS_TOP_NETLIST) ]; then \
	  $(call reset_outputs_run,netlist,+define+NETLIST $(PROJECT_DIR)/rtl/hdb_pkg.sv $(RESET_OUTPUTS_TOP_NETLIST) $(RESET_OUTPUTS_PARTITION_NETLIST)) || status=1; \
	else echo "INFO netlist run left out: no routed netlist $(RESET_OUTPUTS_TOP_NETLIST)" > $(RESET_OUTPUTS_DIR)/netlist.txt; fi; \
	cat $(RESET_OUTPUTS_DIR)/rtl.txt $(RESET_OUTPUTS_DIR)/netlist.txt; exit $$status

# The seed input with its opened_q flop left out of the reset, which leaves seed_ready unknown
check-reset-outputs-bad:
	@mkdir -p $(RESET_OUTPUTS_DIR)/bad
	sed "/opened_q <= 1'b0;/d" $(PROJECT_DIR)/rtl/hdb_seed_input.sv > $(RESET_OUTPUTS_DIR)/bad/hdb_seed_input.sv
	@if $(call reset_outputs_run,bad,$(subst $(PROJECT_DIR)/rtl/hdb_seed_input.sv,$(RESET_OUTPUTS_DIR)/bad/hdb_seed_input.sv,$(RESET_OUTPUTS_RTL))); \
	then cat $(RESET_OUTPUTS_DIR)/bad.txt; echo "check-reset-outputs-bad: the bad RTL passed"; exit 1; fi
	@grep -v '^PASS' $(RESET_OUTPUTS_DIR)/bad.txt
	@echo "check-reset-outputs-bad: the bad RTL failed, as it must"
