.PHONY: check-scan check-scan-bad check-scan-netlist-hdb_partition check-scan-netlist-padma_hdb \
  check-scan-structure-hdb_partition check-scan-structure-padma_hdb check-scan-flush-hdb_partition \
  check-scan-flush-padma_hdb

# SCAN
# The chains of each level checked against its netlist, and a flush of every chain in test mode,
# simulated on the netlist with the kit's cell models. The top's netlist runs with four copies of
# the partition's.
SCAN_DIR := $(BUILD_DIR)/checks/scan
SCAN_THREADS := 2
SCAN_TIMEOUT := 1800
SCAN_CELL_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)
SCAN_SRAM_MODELS := $(foreach sram,$(PARTITION_SRAMS) $(TOP_SRAMS),$(SRAM_DIR)/verilog/$(sram).v)
SCAN_BENCH := $(PROJECT_DIR)/tb/scan_flush_tb.sv
scan_script = $(PYTHON) $(PROJECT_DIR)/checks/scan_flush.py

# Each level's final netlist once it exists, else one written from its latest database. The
# check never starts the flow: a level without a database fails.
scan_database = $(lastword $(wildcard $(addprefix $(BUILD_DIR)/$(1)/results/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))
scan_final = $(wildcard $(BUILD_DIR)/$(1)/final/$(1).v)
SCAN_DB_hdb_partition ?= $(call scan_database,hdb_partition)
SCAN_DB_padma_hdb ?= $(call scan_database,padma_hdb)
SCAN_NETLIST_hdb_partition ?= $(or $(call scan_final,hdb_partition),$(SCAN_DIR)/hdb_partition/netlist.v)
SCAN_NETLIST_padma_hdb ?= $(or $(call scan_final,padma_hdb),$(SCAN_DIR)/padma_hdb/netlist.v)
SCAN_CHAINS_hdb_partition ?= $(PARTITION_BUILD)/scan_chains.tsv
SCAN_CHAINS_padma_hdb ?= $(TOP_BUILD)/scan_chains.tsv

# scan_inputs: level, netlist. The top reads the partition's netlist and chains as well.
scan_inputs = --level $(1) --netlist $(2) --chains $(SCAN_CHAINS_$(1)) --cells $(SCAN_CELL_MODELS) \
  --macros $(SCAN_SRAM_MODELS) --rtl $(PROJECT_DIR)/rtl \
  $(if $(filter padma_hdb,$(1)),--partition-netlist $(SCAN_NETLIST_hdb_partition) --partition-chains $(SCAN_CHAINS_hdb_partition))

# scan_flush: level, netlist, folder, netlist simulated. The verdict is written whatever the
# simulation's status.
scan_flush = $(scan_script) bench $(call scan_inputs,$(1),$(2)) --out $(3) --bench-source $(SCAN_BENCH) \
  --simulated-netlist $(4) && \
  { timeout $(SCAN_TIMEOUT) sh -c '$(call sim_run,$(3)/files.f,scan_flush_tb,$(3)/flush.log,)'; \
  $(scan_script) verdict --level $(1) --log $(3)/flush.log --status $$? --report $(3)/flush.txt; }

check-scan: check-scan-structure-hdb_partition check-scan-flush-hdb_partition check-scan-structure-padma_hdb \
  check-scan-flush-padma_hdb

# scan_write_netlist: level. Nothing is written where the level's final netlist is used.
scan_write_netlist = mkdir -p $(SCAN_DIR)/$(1) && \
  if [ "$(SCAN_NETLIST_$(1))" = "$(SCAN_DIR)/$(1)/netlist.v" ]; then \
    test -n "$(SCAN_DB_$(1))" || { echo "FAIL  $(1): no final netlist and no database in $(BUILD_DIR)/$(1)/results"; exit 1; }; \
    SCAN_DB=$(SCAN_DB_$(1)) SCAN_NETLIST=$(SCAN_NETLIST_$(1)) $(call pnr_run,$(PROJECT_DIR)/checks/scan_flush.tcl,$(SCAN_DIR)/$(1)/netlist.log); \
  fi

SCAN_TARGETS := check-scan-netlist-hdb_partition check-scan-netlist-padma_hdb check-scan-structure-hdb_partition \
  check-scan-structure-padma_hdb check-scan-flush-hdb_partition check-scan-flush-padma_hdb check-scan-bad
$(SCAN_TARGETS): private FLOW_THREADS = $(SCAN_THREADS)
$(SCAN_TARGETS): private SIM_THREADS = $(SCAN_THREADS)

check-scan-netlist-hdb_partition check-scan-netlist-padma_hdb: check-scan-netlist-%:
	@$(call scan_write_netlist,$*)

check-scan-structure-hdb_partition check-scan-flush-hdb_partition: check-scan-netlist-hdb_partition
check-scan-structure-padma_hdb check-scan-flush-padma_hdb: check-scan-netlist-padma_hdb check-scan-netlist-hdb_partition

check-scan-structure-hdb_partition check-scan-structure-padma_hdb: check-scan-structure-%:
	@$(scan_script) structure $(call scan_inputs,$*,$(SCAN_NETLIST_$*)) --report $(SCAN_DIR)/$*/structure.txt

check-scan-flush-hdb_partition check-scan-flush-padma_hdb: check-scan-flush-%:
	@$(call scan_flush,$*,$(SCAN_NETLIST_$*),$(SCAN_DIR)/$*,$(SCAN_NETLIST_$*))

# Two broken copies of the partition's netlist. In the first, one scan input of chain 0 takes the
# flop two places back; both checks must fail on it. In the second, the core reset synchronizer's
# bypass is held off, so that the reset follows the bits shifted through the synchronizer; the
# flush, with the bench of the intact netlist, must fail on it.
SCAN_BAD_DIR := $(SCAN_DIR)/bad

check-scan-bad: check-scan-netlist-hdb_partition
	mkdir -p $(SCAN_BAD_DIR)
	$(scan_script) break --fault scan-input --netlist $(SCAN_NETLIST_hdb_partition) --chains $(SCAN_CHAINS_hdb_partition) --out $(SCAN_BAD_DIR)/scan_input.v
	$(scan_script) break --fault bypass --netlist $(SCAN_NETLIST_hdb_partition) --chains $(SCAN_CHAINS_hdb_partition) --out $(SCAN_BAD_DIR)/bypass.v
	@if $(scan_script) structure $(call scan_inputs,hdb_partition,$(SCAN_BAD_DIR)/scan_input.v) \
	  --report $(SCAN_BAD_DIR)/scan_input/structure.txt > /dev/null; \
	then cat $(SCAN_BAD_DIR)/scan_input/structure.txt; echo "check-scan-bad: the structure check passed a broken chain"; exit 1; fi
	@if $(call scan_flush,hdb_partition,$(SCAN_BAD_DIR)/scan_input.v,$(SCAN_BAD_DIR)/scan_input,$(SCAN_BAD_DIR)/scan_input.v) > /dev/null; \
	then cat $(SCAN_BAD_DIR)/scan_input/flush.txt; echo "check-scan-bad: the flush passed a broken chain"; exit 1; fi
	@if $(call scan_flush,hdb_partition,$(SCAN_NETLIST_hdb_partition),$(SCAN_BAD_DIR)/bypass,$(SCAN_BAD_DIR)/bypass.v) > /dev/null; \
	then cat $(SCAN_BAD_DIR)/bypass/flush.txt; echo "check-scan-bad: the flush passed a reset without its test bypass"; exit 1; fi
	@grep -v '^PASS' $(SCAN_BAD_DIR)/scan_input/structure.txt $(SCAN_BAD_DIR)/scan_input/flush.txt $(SCAN_BAD_DIR)/bypass/flush.txt
	@echo "check-scan-bad: every broken netlist failed, as it must"
