.PHONY: four-lane-run four-lane-run-bad

# FOUR-LANE RUN
# The bench's skew case with each lane clock at a phase of its own, on the RTL and on the routed top with the
# routed partition in its four copies, from four states with the cells' timing off. A monitor bound into the
# bench and into each partition follows every lane word from its pins to the insert queue.
FOUR_LANE_DIR := $(BUILD_DIR)/checks/four_lane
FOUR_LANE_TIMEOUT := 900
FOUR_LANE_TOP_NETLIST ?= $(TOP_BUILD)/final/padma_hdb.v
FOUR_LANE_PARTITION_NETLIST ?= $(PARTITION_BUILD)/final/hdb_partition.v
FOUR_LANE_NETLIST_NAME ?= the routed netlists of the build folder
FOUR_LANE_NOTE ?=
FOUR_LANE_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/,sg13g2_stdcell/verilog/sg13g2_udp.v \
  sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v) \
  $(foreach sram,$(PARTITION_SRAMS) $(TOP_SRAMS),$(SRAM_DIR)/verilog/$(sram).v)
FOUR_LANE_BENCH := $(addprefix $(PROJECT_DIR)/tb/,hdb_lane_driver.sv padma_hdb_tb.sv lane_monitor.sv)
FOUR_LANE_RTL = $(TOP_RTL)
FOUR_LANE_NETLISTS = $(PROJECT_DIR)/rtl/hdb_pkg.sv $(FOUR_LANE_TOP_NETLIST) $(FOUR_LANE_PARTITION_NETLIST)
FOUR_LANE_PLUSARGS := +test=skew +cases=$(PROJECT_DIR)/tests/cases +period_ns=6.25

# Phases of rx_clk0 to rx_clk3 in ns. The case puts lane 1 twelve words behind lane 0 in timeslices 1, 2 and 6,
# lane 0 twelve behind lane 1 in timeslice 3 and lane 3 twelve behind lane 2 in timeslice 4. In the first set
# lanes 1 and 3 also lag in phase, in the second lane 0 does, so each set takes some timeslice past 12 words.
FOUR_LANE_PHASES_a := 1.1,6.4,3.3,7.7
FOUR_LANE_PHASES_b := 7.9,0.6,5.6,2.2

# four_lane_sim: folder, run name, design files, bind file, phases, more plusargs. The exit status goes to a
# file, which the script reads, so that a failed run still reaches the report.
four_lane_sim = printf '%s\n' $(FOUR_LANE_MODELS) $(3) $(FOUR_LANE_BENCH) $(PROJECT_DIR)/tb/$(4) > $(1)/$(2).f; \
  timeout $(FOUR_LANE_TIMEOUT) sh -c \
  '$(call sim_run,$(1)/$(2).f,padma_hdb_tb,$(1)/$(2).log,$(FOUR_LANE_PLUSARGS) +rx_phase_ns=$(5) $(6))' \
  > /dev/null; echo $$? > $(1)/$(2).status

four_lane_check = $(PYTHON) $(PROJECT_DIR)/checks/four_lane.py --spec $(PROJECT_DIR)/doc/specification.rst
four_lane_runs = $(foreach run,$(2),--run $(run) $(1) $(FOUR_LANE_DIR)/$(run).log $(FOUR_LANE_DIR)/$(run).status)

four-lane-run:
	@rm -rf $(FOUR_LANE_DIR)
	@mkdir -p $(FOUR_LANE_DIR)
	@$(call four_lane_sim,$(FOUR_LANE_DIR),rtl_a,$(FOUR_LANE_RTL),lane_monitor_rtl.sv,$(FOUR_LANE_PHASES_a))
	@$(call four_lane_sim,$(FOUR_LANE_DIR),rtl_b,$(FOUR_LANE_RTL),lane_monitor_rtl.sv,$(FOUR_LANE_PHASES_b))
	@$(call four_lane_sim,$(FOUR_LANE_DIR),netlist_a,$(FOUR_LANE_NETLISTS),lane_monitor_netlist.sv,$(FOUR_LANE_PHASES_a))
	@$(call four_lane_sim,$(FOUR_LANE_DIR),netlist_b,$(FOUR_LANE_NETLISTS),lane_monitor_netlist.sv,$(FOUR_LANE_PHASES_b))
	@status=0; \
	$(four_lane_check) $(call four_lane_runs,rtl,rtl_a rtl_b) $(call four_lane_runs,netlist,netlist_a netlist_b) \
	  --netlist $(FOUR_LANE_TOP_NETLIST) --netlist $(FOUR_LANE_PARTITION_NETLIST) \
	  --netlist-name "$(FOUR_LANE_NETLIST_NAME)" --note "$(FOUR_LANE_NOTE)" --record $(FOUR_LANE_DIR)/four_lane.rst \
	  > $(FOUR_LANE_DIR)/report.txt || status=1; \
	cat $(FOUR_LANE_DIR)/report.txt; echo "record: $(FOUR_LANE_DIR)/four_lane.rst"; exit $$status

# Three bad inputs, each of which must fail: the RTL with lane 1 ten more words behind, past the timeout, so
# that its partition misses releases and loses words; and two copies of a good run's log, one with a
# misaligned word in partition 2 and one without the buffer figures of partition 3. The good run must pass.
FOUR_LANE_BAD_DIR := $(FOUR_LANE_DIR)/bad
FOUR_LANE_LATE_LANE := +lane_delay=0,10,0,0 +error_limit=100000
FOUR_LANE_BAD_LOST := ^FAIL late_lane partition 1 lost words [1-9]
FOUR_LANE_BAD_MISALIGNED := ^FAIL misaligned partition 2 misaligned words 1
FOUR_LANE_BAD_MISSING := ^FAIL missing partition 3 figures missing: deskew_peak

# four_lane_bad: run name, log, status file, expected failure (a pattern of the report)
four_lane_bad = if $(four_lane_check) --require rtl --run $(1) rtl $(2) $(3) > $(FOUR_LANE_BAD_DIR)/$(1).txt; \
  then cat $(FOUR_LANE_BAD_DIR)/$(1).txt; echo "four-lane-run-bad: $(1) passed"; exit 1; fi; \
  grep '^FAIL' $(FOUR_LANE_BAD_DIR)/$(1).txt; \
  grep -q '$(4)' $(FOUR_LANE_BAD_DIR)/$(1).txt || { echo "four-lane-run-bad: $(1) did not fail on $(4)"; exit 1; }

four-lane-run-bad:
	@rm -rf $(FOUR_LANE_BAD_DIR)
	@mkdir -p $(FOUR_LANE_BAD_DIR)
	@$(call four_lane_sim,$(FOUR_LANE_BAD_DIR),good,$(FOUR_LANE_RTL),lane_monitor_rtl.sv,$(FOUR_LANE_PHASES_a))
	@$(call four_lane_sim,$(FOUR_LANE_BAD_DIR),late_lane,$(FOUR_LANE_RTL),lane_monitor_rtl.sv,$(FOUR_LANE_PHASES_a),$(FOUR_LANE_LATE_LANE))
	@$(four_lane_check) --require rtl --run good rtl $(FOUR_LANE_BAD_DIR)/good.log $(FOUR_LANE_BAD_DIR)/good.status \
	  > $(FOUR_LANE_BAD_DIR)/good.txt || \
	  { cat $(FOUR_LANE_BAD_DIR)/good.txt; echo "four-lane-run-bad: the good run failed"; exit 1; }
	@$(call four_lane_bad,late_lane,$(FOUR_LANE_BAD_DIR)/late_lane.log,$(FOUR_LANE_BAD_DIR)/late_lane.status,$(FOUR_LANE_BAD_LOST))
	@sed '/^FOUR_LANE partition=2 words=/s/misaligned=0/misaligned=1/' $(FOUR_LANE_BAD_DIR)/good.log \
	  > $(FOUR_LANE_BAD_DIR)/misaligned.log
	@$(call four_lane_bad,misaligned,$(FOUR_LANE_BAD_DIR)/misaligned.log,$(FOUR_LANE_BAD_DIR)/good.status,$(FOUR_LANE_BAD_MISALIGNED))
	@sed '/^FOUR_LANE partition=3 deskew_peak=/d' $(FOUR_LANE_BAD_DIR)/good.log > $(FOUR_LANE_BAD_DIR)/missing.log
	@$(call four_lane_bad,missing,$(FOUR_LANE_BAD_DIR)/missing.log,$(FOUR_LANE_BAD_DIR)/good.status,$(FOUR_LANE_BAD_MISSING))
	@echo "four-lane-run-bad: the good run passed and every bad input failed, as they must"
