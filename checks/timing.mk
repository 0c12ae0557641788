.PHONY: check-timing check-flat-timing check-flat-timing-bad check-clock-tree check-clock-tree-bad \
  check-gray-skew check-gray-skew-bad check-clock-slew check-clock-slew-bad

# TIMING SESSIONS
# One session per level (the partition alone, and the top with the partition linked into every copy),
# corner and mode. The four checks below read what the sessions write.
TIMING_CHECK_DIR := $(BUILD_DIR)/checks
TIMING_CHECK_THREADS ?= 2
TIMING_CHECK_TIMEOUT ?= 1800
TIMING_CHECK_COPIES := u_part0 u_part1 u_part2 u_part3
TIMING_CHECK_SYNC_PATTERN := *stage1_q*

# final: the routed layouts with extracted parasitics. cts: the databases with the clock trees, with
# wires estimated from the placement, until the levels are routed.
TIMING_CHECK_STAGE ?= final
TIMING_CHECK_SESSIONS = $(TIMING_CHECK_DIR)/flat_timing/$(TIMING_CHECK_STAGE)
TIMING_CHECK_ESTIMATES = $(TIMING_CHECK_DIR)/flat_timing/cts/inputs
ifeq ($(TIMING_CHECK_STAGE),cts)
timing_check_netlist = $(TIMING_CHECK_ESTIMATES)/$(1).v
timing_check_spef = $(TIMING_CHECK_ESTIMATES)/$(1).spef
TIMING_CHECK_LABEL := clock tree databases, wires estimated from the placement (estimates)
else
timing_check_netlist = $(BUILD_DIR)/$(1)/final/$(1).v
timing_check_spef = $(BUILD_DIR)/$(1)/final/$(1)_$(2).spef
TIMING_CHECK_LABEL := routed layouts with extracted parasitics
endif

# Inputs of each level: netlists, parasitics, block parasitics, block instances, constraints
timing_check_libs = $(call stdcell_lib,$(1)) $(call sram_libs,$(PARTITION_SRAMS) $(TOP_SRAMS),$(SRAM_CORNER_$(1)))
TIMING_CHECK_EXTRA_func := $(addprefix $(PROJECT_DIR)/checks/,clock_tree.tcl gray_skew.tcl clock_slew.tcl)
TIMING_CHECK_EXTRA_shift := $(PROJECT_DIR)/checks/clock_slew.tcl
TIMING_CHECK_NETLISTS_partition = $(call timing_check_netlist,hdb_partition)
TIMING_CHECK_NETLISTS_flat = $(call timing_check_netlist,hdb_partition) $(call timing_check_netlist,padma_hdb)
TIMING_CHECK_TOP_partition := hdb_partition
TIMING_CHECK_TOP_flat := padma_hdb
TIMING_CHECK_SPEF_partition = $(call timing_check_spef,hdb_partition,$(1))
TIMING_CHECK_SPEF_flat = $(call timing_check_spef,padma_hdb,$(1))
TIMING_CHECK_BLOCK_SPEF_partition :=
TIMING_CHECK_BLOCK_SPEF_flat = $(call timing_check_spef,hdb_partition,$(1))
TIMING_CHECK_INSTANCES_partition :=
TIMING_CHECK_INSTANCES_flat := $(TIMING_CHECK_COPIES)
TIMING_CHECK_SDC_partition_func = $(PARTITION_SDC)
TIMING_CHECK_SDC_partition_shift = $(PARTITION_SHIFT_SDC)
TIMING_CHECK_SDC_flat_func = $(TOP_SDC) $(PROJECT_DIR)/checks/flat_timing.sdc
TIMING_CHECK_SDC_flat_shift = $(TOP_SHIFT_SDC)

# timing_check_session: level, corner, mode, constraints, output folder
timing_check_session = mkdir -p $(5) && TIMING_OUT=$(5) TIMING_LIBS="$(call timing_check_libs,$(2))" \
  TIMING_NETLISTS="$(TIMING_CHECK_NETLISTS_$(1))" TIMING_TOP=$(TIMING_CHECK_TOP_$(1)) \
  TIMING_SPEF=$(call TIMING_CHECK_SPEF_$(1),$(2)) TIMING_BLOCK_SPEF="$(call TIMING_CHECK_BLOCK_SPEF_$(1),$(2))" \
  TIMING_BLOCK_INSTANCES="$(TIMING_CHECK_INSTANCES_$(1))" TIMING_SDC="$(4)" \
  TIMING_EXTRA_SCRIPTS="$(TIMING_CHECK_EXTRA_$(3))" TIMING_SRAM_CELLS="$(PARTITION_SRAMS) $(TOP_SRAMS)" \
  TIMING_SYNC_PATTERN='$(TIMING_CHECK_SYNC_PATTERN)' $(call pnr_run,$(PROJECT_DIR)/checks/flat_timing.tcl,$(5).log)

# The sessions run at every call and never build the layouts that they read. A session that fails
# leaves no marker, and the check that reads it reports it as failed.
timing_check_inputs = $(TIMING_CHECK_NETLISTS_$(1)) $(call TIMING_CHECK_SPEF_$(1),$(2)) $(call TIMING_CHECK_BLOCK_SPEF_$(1),$(2))

TIMING_CHECK_PREPARE = $(if $(filter cts,$(TIMING_CHECK_STAGE)),timing-check-estimates)

define timing_check_session_rule
$$(TIMING_CHECK_SESSIONS)/$(1)_$(2)_$(3)/done: $$(TIMING_CHECK_PREPARE) FORCE
	-rm -rf $$(@D) && $$(call timing_check_present,$$(call timing_check_inputs,$(1),$(2))) && \
	  $$(call timing_check_session,$(1),$(2),$(3),$$(TIMING_CHECK_SDC_$(1)_$(3)),$$(@D))
endef
$(foreach level,partition flat,$(foreach corner,slow fast,$(foreach mode,func shift,\
  $(eval $(call timing_check_session_rule,$(level),$(corner),$(mode))))))

# Threads and a time limit for the router runs of the checks alone
$(TIMING_CHECK_DIR)/flat_timing/% timing-check-estimates check-flat-timing-bad: private FLOW_THREADS = $(TIMING_CHECK_THREADS)
$(TIMING_CHECK_DIR)/flat_timing/% timing-check-estimates check-flat-timing-bad: private PNR_EXE := timeout $(TIMING_CHECK_TIMEOUT) $(PNR_EXE)

# timing_check_sessions: levels, modes
timing_check_sessions = $(foreach level,$(1),$(foreach corner,slow fast,$(foreach mode,$(2),\
  $(TIMING_CHECK_SESSIONS)/$(level)_$(corner)_$(mode)/done)))

# timing_check_present: files. Fails with the first that is missing.
timing_check_present = for file in $(1); do test -f $$file || { echo "missing input $$file"; exit 1; }; done

# ESTIMATED INPUTS
# Netlist and parasitics of each level's clock tree database, for both corners alike
timing_check_estimate = rm -f $(TIMING_CHECK_ESTIMATES)/$(1).* && $(call timing_check_present,$(2) $(3)) && \
  ESTIMATE_DB=$(2) ESTIMATE_LIBS="$(4)" ESTIMATE_SDC=$(3) ESTIMATE_RC=$(PLATFORM_DIR)/setRC.tcl \
  ESTIMATE_SPEF=$(TIMING_CHECK_ESTIMATES)/$(1).spef ESTIMATE_NETLIST=$(TIMING_CHECK_ESTIMATES)/$(1).v \
  $(call pnr_run,$(PROJECT_DIR)/checks/flat_timing_cts.tcl,$(TIMING_CHECK_ESTIMATES)/$(1).log)

.PHONY: timing-check-estimates
timing-check-estimates:
	mkdir -p $(TIMING_CHECK_ESTIMATES)
	-$(call timing_check_estimate,hdb_partition,$(PARTITION_BUILD)/results/4_cts.odb,$(PARTITION_SDC),$(PARTITION_SYNTH_LIBS))
	-$(call timing_check_estimate,padma_hdb,$(TOP_BUILD)/results/4_cts.odb,$(TOP_SDC),$(TOP_TIMING_LIBS))

# timing_check_report: script and options, report file. The report is printed, and its status kept.
timing_check_report = mkdir -p $(dir $(2)) && status=0 && $(PYTHON) $(PROJECT_DIR)/checks/$(1) > $(2) || status=1; \
  cat $(2); exit $$status

# timing_check_bad: script and options, report file. The check must fail on its bad input.
timing_check_bad = mkdir -p $(dir $(2)) && if $(PYTHON) $(PROJECT_DIR)/checks/$(1) > $(2); \
  then cat $(2); echo "$@: the check passed a bad input"; exit 1; fi; cat $(2); echo "$@: the check failed, as it must"

check-timing: check-flat-timing check-clock-tree check-gray-skew check-clock-slew

# FLAT TIMING
# Endpoint patterns of misses that are accepted, each with its reason in signoff/pending
FLAT_TIMING_ACCEPT ?=
FLAT_TIMING_DIR := $(TIMING_CHECK_DIR)/flat_timing

check-flat-timing: $(call timing_check_sessions,flat,func shift)
	@$(call timing_check_report,flat_timing.py --sessions $(TIMING_CHECK_SESSIONS) --stage "$(TIMING_CHECK_LABEL)" \
	  --accept $(FLAT_TIMING_ACCEPT),$(FLAT_TIMING_DIR)/report_$(TIMING_CHECK_STAGE).txt)

# core_clk at a quarter of its period, in one session
check-flat-timing-bad: $(TIMING_CHECK_PREPARE)
	@mkdir -p $(FLAT_TIMING_DIR)/bad
	sed 's/-period 6.25 /-period 1.5 /' $(TOP_SDC) > $(FLAT_TIMING_DIR)/bad/padma_hdb_func.sdc
	grep -q -- '-period 1.5 ' $(FLAT_TIMING_DIR)/bad/padma_hdb_func.sdc
	-rm -rf $(FLAT_TIMING_DIR)/bad/flat_slow_func && $(call timing_check_present,$(call timing_check_inputs,flat,slow)) && \
	  $(call timing_check_session,flat,slow,func,$(FLAT_TIMING_DIR)/bad/padma_hdb_func.sdc $(PROJECT_DIR)/checks/flat_timing.sdc,$(FLAT_TIMING_DIR)/bad/flat_slow_func)
	@$(call timing_check_bad,flat_timing.py --sessions $(FLAT_TIMING_DIR)/bad --corners slow --modes func \
	  --stage "$(TIMING_CHECK_LABEL) with core_clk at 1.5 ns",$(FLAT_TIMING_DIR)/bad/report.txt)

# CLOCK TREES
CLOCK_TREE_DIR := $(TIMING_CHECK_DIR)/clock_tree

check-clock-tree: $(call timing_check_sessions,partition flat,func)
	@$(call timing_check_report,clock_tree.py --sessions $(TIMING_CHECK_SESSIONS) --stage "$(TIMING_CHECK_LABEL)",$(CLOCK_TREE_DIR)/report_$(TIMING_CHECK_STAGE).txt)

# One register of the partition clocked 0.6 ns late, and one rx flop of u_part2 1.6 ns late
check-clock-tree-bad: $(call timing_check_sessions,partition flat,func)
	@rm -rf $(CLOCK_TREE_DIR)/bad
	@mkdir -p $(CLOCK_TREE_DIR)/bad
	cp -r $(TIMING_CHECK_SESSIONS)/partition_slow_func $(TIMING_CHECK_SESSIONS)/partition_fast_func \
	  $(TIMING_CHECK_SESSIONS)/flat_slow_func $(TIMING_CHECK_SESSIONS)/flat_fast_func $(CLOCK_TREE_DIR)/bad
	awk -F '\t' -v OFS='\t' '$$3 == "core_clk" && !done { $$4 += 0.6; done = 1 } 1' \
	  $(TIMING_CHECK_SESSIONS)/partition_slow_func/clock_pins.tsv > $(CLOCK_TREE_DIR)/bad/partition_slow_func/clock_pins.tsv
	awk -F '\t' -v OFS='\t' '$$3 == "rx_clk2" && !done { $$4 += 1.6; done = 1 } 1' \
	  $(TIMING_CHECK_SESSIONS)/flat_slow_func/clock_pins.tsv > $(CLOCK_TREE_DIR)/bad/flat_slow_func/clock_pins.tsv
	@$(call timing_check_bad,clock_tree.py --sessions $(CLOCK_TREE_DIR)/bad --stage "$(TIMING_CHECK_LABEL) with two late registers",$(CLOCK_TREE_DIR)/bad/report.txt)

# GRAY BUSES
GRAY_SKEW_DIR := $(TIMING_CHECK_DIR)/gray_skew
gray_skew_options = --design $(PROJECT_DIR)/designs/padma_hdb.json --partition hdb_partition --synchronizer hdb_synchronizer

check-gray-skew: $(call timing_check_sessions,partition flat,func)
	@mkdir -p $(GRAY_SKEW_DIR)
	@$(call timing_check_report,gray_skew.py --sessions $(TIMING_CHECK_SESSIONS) --stage "$(TIMING_CHECK_LABEL)" \
	  $(gray_skew_options) --buses $(GRAY_SKEW_DIR)/buses.tsv,$(GRAY_SKEW_DIR)/report_$(TIMING_CHECK_STAGE).txt)

# The partition's drop count bus missing, and bit 2 of u_part1's write pointer 0.7 ns late
check-gray-skew-bad: $(call timing_check_sessions,partition flat,func)
	@rm -rf $(GRAY_SKEW_DIR)/bad
	@mkdir -p $(GRAY_SKEW_DIR)/bad
	cp -r $(TIMING_CHECK_SESSIONS)/partition_slow_func $(TIMING_CHECK_SESSIONS)/partition_fast_func \
	  $(TIMING_CHECK_SESSIONS)/flat_slow_func $(TIMING_CHECK_SESSIONS)/flat_fast_func $(GRAY_SKEW_DIR)/bad
	grep -v 'u_drop_count_sync' $(TIMING_CHECK_SESSIONS)/partition_slow_func/synchronizers.tsv \
	  > $(GRAY_SKEW_DIR)/bad/partition_slow_func/synchronizers.tsv
	awk -F '\t' -v OFS='\t' 'index($$1, "u_part1/u_elastic_buffer.u_write_pointer_sync.stage1_q[2]") { $$4 += 0.7 } 1' \
	  $(TIMING_CHECK_SESSIONS)/flat_slow_func/synchronizers.tsv > $(GRAY_SKEW_DIR)/bad/flat_slow_func/synchronizers.tsv
	@$(call timing_check_bad,gray_skew.py --sessions $(GRAY_SKEW_DIR)/bad --stage "$(TIMING_CHECK_LABEL) with a bus missing and a late bit" \
	  $(gray_skew_options),$(GRAY_SKEW_DIR)/bad/report.txt)

# CLOCK-PATH SLEW
# The limit is what the constraints set for clock paths (set_max_transition -clock_path), and each
# pin's library limit where they set none.
CLOCK_SLEW_DIR := $(TIMING_CHECK_DIR)/clock_slew
TIMING_CHECK_COMMA := ,
clock_slew_constraints = --sdc partition_func=$(1)$(PARTITION_SDC) --sdc partition_shift=$(1)$(PARTITION_SHIFT_SDC) \
  --sdc flat_func=$(1)$(TOP_SDC),$(PROJECT_DIR)/checks/flat_timing.sdc --sdc flat_shift=$(1)$(TOP_SHIFT_SDC)

check-clock-slew: $(call timing_check_sessions,partition flat,func shift)
	@$(call timing_check_report,clock_slew.py --sessions $(TIMING_CHECK_SESSIONS) --stage "$(TIMING_CHECK_LABEL)" \
	  $(call clock_slew_constraints,),$(CLOCK_SLEW_DIR)/report_$(TIMING_CHECK_STAGE).txt)

# A clock-path limit of 50 ps added to every level's and mode's constraints
check-clock-slew-bad: $(call timing_check_sessions,partition flat,func shift)
	@mkdir -p $(CLOCK_SLEW_DIR)/bad
	echo 'set_max_transition -clock_path 0.05 [all_clocks]' > $(CLOCK_SLEW_DIR)/bad/limit.sdc
	@$(call timing_check_bad,clock_slew.py --sessions $(TIMING_CHECK_SESSIONS) --stage "$(TIMING_CHECK_LABEL) with a 50 ps limit" \
	  $(call clock_slew_constraints,$(CLOCK_SLEW_DIR)/bad/limit.sdc$(TIMING_CHECK_COMMA)),$(CLOCK_SLEW_DIR)/bad/report.txt)
