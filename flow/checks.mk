.PHONY: check-floorplan-partition check-floorplan-top check-floorplan-bad check-constraints-partition \
  check-constraints-top check-constraints-bad check-route-partition check-route-top check-route-bad

# INPUTS
# The checks read what the flow left in build/<level> and start no flow stage, so a missing input
# fails the check.
LAYOUT_CHECKS_DIR ?= $(BUILD_DIR)/layout_checks
PYTHON ?= python3

CHECK_PARTITION_NETLIST ?= $(PARTITION_NETLIST)
CHECK_TOP_NETLIST ?= $(TOP_NETLIST)
CHECK_PARTITION_LEF ?= $(PARTITION_VIEWS)/hdb_partition.lef
CHECK_PARTITION_RESULTS ?= $(PARTITION_BUILD)
CHECK_TOP_RESULTS ?= $(TOP_BUILD)
CHECK_PARTITION_LEFS = $(TECH_LEFS) $(call sram_lefs,$(PARTITION_SRAMS))
CHECK_TOP_LEFS = $(TECH_LEFS) $(call sram_lefs,$(TOP_SRAMS)) $(CHECK_PARTITION_LEF)

# FLOORPLAN AND SCAN
# Utilization may exceed its target by 2 points. The floorplan counts the SRAMs' keep-outs as whole
# rectangles, but where an SRAM meets the core's edge part of its keep-out lies outside the core, and
# the rows end short of the core's edge. Together that was 1.6 points in the partition and 0.4 at the
# top. Both outlines are frozen, so a level below its target has area to spare, which passes.
FLOORPLAN_TOLERANCE := 2

# floorplan_run: level, DEF, chain table, netlist, LEF files, target, chains, top signal layer,
# top supply layer, report
floorplan_run = $(PYTHON) $(FLOW_DIR)/check_floorplan.py --level $(1) --def $(2) --chains $(3) --netlist $(4) \
  $(addprefix --lef ,$(5)) --settings $(FLOW_DIR)/common.mk --settings $(FLOW_DIR)/$(1)/config.mk \
  --scan-twins $(FLOW_DIR)/common/scan.tcl --utilization $(6) --tolerance $(FLOORPLAN_TOLERANCE) \
  --scan-chains $(7) --min-layer Metal2 --max-layer $(8) --supply-layer $(9) > $(10)

floorplan_partition = $(call floorplan_run,hdb_partition,$(1),$(2),$(CHECK_PARTITION_NETLIST),$(CHECK_PARTITION_LEFS),62,2,Metal5,TopMetal1,$(3))
floorplan_top = $(call floorplan_run,padma_hdb,$(1),$(2),$(CHECK_TOP_NETLIST),$(CHECK_TOP_LEFS),60,8,TopMetal1,TopMetal2,$(3))

check-floorplan-partition:
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	@status=0; $(call floorplan_partition,$(CHECK_PARTITION_RESULTS)/place.def,$(CHECK_PARTITION_RESULTS)/scan_chains.tsv,$(LAYOUT_CHECKS_DIR)/floorplan_partition.txt) || status=1; \
	cat $(LAYOUT_CHECKS_DIR)/floorplan_partition.txt; exit $$status

check-floorplan-top:
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	@status=0; $(call floorplan_top,$(CHECK_TOP_RESULTS)/place.def,$(CHECK_TOP_RESULTS)/scan_chains.tsv,$(LAYOUT_CHECKS_DIR)/floorplan_top.txt) || status=1; \
	cat $(LAYOUT_CHECKS_DIR)/floorplan_top.txt; exit $$status

# Copies of the placed partition with its SRAM keep-outs replaced by one over the south 200 um, its
# first SRAM turned over, a lane pin moved to the west edge on TopMetal2, and a flop taken out of its
# chain. Each check must fail.
FLOORPLAN_BAD_DIR := $(LAYOUT_CHECKS_DIR)/bad/floorplan
FLOORPLAN_CHECKS := utilization keep_outs pin_sides macro_orientation scan_chains routing_layers

check-floorplan-bad:
	@mkdir -p $(FLOORPLAN_BAD_DIR)
	sed -e 's/^    - PLACEMENT RECT .*/    - PLACEMENT RECT ( 0 0 ) ( 1054560 200000 ) ;/' -e '0,/ RM_IHPSG13_/s/ ) [NFS]* ;$$/ ) S ;/' \
	  -e '/^    - lane_valid + NET/,/FIXED/{s/LAYER Metal2/LAYER TopMetal2/;s/FIXED ( [0-9]* [0-9]* )/FIXED ( 100 500000 )/}' \
	  $(CHECK_PARTITION_RESULTS)/place.def > $(FLOORPLAN_BAD_DIR)/place.def
	sed '10d' $(CHECK_PARTITION_RESULTS)/scan_chains.tsv > $(FLOORPLAN_BAD_DIR)/scan_chains.tsv
	@if $(call floorplan_partition,$(FLOORPLAN_BAD_DIR)/place.def,$(FLOORPLAN_BAD_DIR)/scan_chains.tsv,$(FLOORPLAN_BAD_DIR)/report.txt); \
	then cat $(FLOORPLAN_BAD_DIR)/report.txt; echo "check-floorplan-bad: the bad floorplan passed"; exit 1; fi
	@cat $(FLOORPLAN_BAD_DIR)/report.txt
	@for check in $(FLOORPLAN_CHECKS); do grep -q "^FAIL $$check " $(FLOORPLAN_BAD_DIR)/report.txt || \
	  { echo "check-floorplan-bad: $$check did not fail"; exit 1; }; done
	@echo "check-floorplan-bad: every check failed on the bad floorplan, as it must"

# CONSTRAINTS
# Each mode's constraints on the placed database, with the slow corner's timing views
CHECK_PARTITION_LIBS = $(call stdcell_lib,slow) $(call sram_libs,$(PARTITION_SRAMS),$(SRAM_CORNER_slow))
CHECK_TOP_LIBS = $(call stdcell_lib,slow) $(call sram_libs,$(TOP_SRAMS),$(SRAM_CORNER_slow)) \
  $(PARTITION_VIEWS)/hdb_partition_slow.lib
CHECK_TOP_SHIFT_LIBS = $(call stdcell_lib,slow) $(call sram_libs,$(TOP_SRAMS),$(SRAM_CORNER_slow)) \
  $(PARTITION_VIEWS)/hdb_partition_shift_slow.lib

# constraints_run: database, constraints, Liberty files, LEF files (for a DEF), report. It runs in a
# subshell of its own, so that a failed session leaves the next one to run.
constraints_run = ( CHECK_DB=$(1) CHECK_SDC=$(2) CHECK_LIBS="$(3)" CHECK_LEFS="$(4)" CHECK_REPORT=$(5) \
  CHECK_PENDING=$(PROJECT_DIR)/signoff/pending \
  $(call pnr_run,$(FLOW_DIR)/common/check_constraints.tcl,$(basename $(5)).log) )

check-constraints-partition:
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	@rm -f $(LAYOUT_CHECKS_DIR)/constraints_partition_*.txt
	@status=0; \
	$(call constraints_run,$(CHECK_PARTITION_RESULTS)/results/3_place.odb,$(PARTITION_SDC),$(CHECK_PARTITION_LIBS),,$(LAYOUT_CHECKS_DIR)/constraints_partition_func.txt) || status=1; \
	$(call constraints_run,$(CHECK_PARTITION_RESULTS)/results/3_place.odb,$(PARTITION_SHIFT_SDC),$(CHECK_PARTITION_LIBS),,$(LAYOUT_CHECKS_DIR)/constraints_partition_shift.txt) || status=1; \
	cat $(LAYOUT_CHECKS_DIR)/constraints_partition_*.txt; exit $$status

check-constraints-top:
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	@rm -f $(LAYOUT_CHECKS_DIR)/constraints_top_*.txt
	@status=0; \
	$(call constraints_run,$(CHECK_TOP_RESULTS)/results/3_place.odb,$(TOP_SDC),$(CHECK_TOP_LIBS),,$(LAYOUT_CHECKS_DIR)/constraints_top_func.txt) || status=1; \
	$(call constraints_run,$(CHECK_TOP_RESULTS)/results/3_place.odb,$(TOP_SHIFT_SDC),$(CHECK_TOP_SHIFT_LIBS),,$(LAYOUT_CHECKS_DIR)/constraints_top_shift.txt) || status=1; \
	cat $(LAYOUT_CHECKS_DIR)/constraints_top_*.txt; exit $$status

# The partition's functional constraints with a port pattern that matches nothing and without the
# output delays of its links, on a copy of its placed DEF with bank 1 moved onto bank 0 and the
# SRAMs' array supply cut off. Each check must fail.
CONSTRAINTS_BAD_DIR := $(LAYOUT_CHECKS_DIR)/bad/constraints
CONSTRAINTS_CHECKS := queries unconstrained supplies macros

check-constraints-bad:
	@mkdir -p $(CONSTRAINTS_BAD_DIR)
	@rm -f $(CONSTRAINTS_BAD_DIR)/report.txt
	sed '/set_output_delay .* $$core_outputs/d' $(PARTITION_SDC) > $(CONSTRAINTS_BAD_DIR)/constraints.sdc
	echo 'set_load 0.020 [get_ports {no_such_port lkp_res_valid*}]' >> $(CONSTRAINTS_BAD_DIR)/constraints.sdc
	bank0=$$(sed -n 's/^    - u_bank0.u_macro RM_IHPSG13_\S* + FIXED ( \([0-9]* [0-9]*\) ).*/\1/p' $(CHECK_PARTITION_RESULTS)/place.def); \
	sed -e "s/^\(    - u_bank1.u_macro RM_IHPSG13_\S* + FIXED ( \)[0-9]* [0-9]*/\1$$bank0/" \
	  -e 's/ ( [^ ]* VDDARRAY! )//' $(CHECK_PARTITION_RESULTS)/place.def > $(CONSTRAINTS_BAD_DIR)/place.def
	@if $(call constraints_run,$(CONSTRAINTS_BAD_DIR)/place.def,$(CONSTRAINTS_BAD_DIR)/constraints.sdc,$(CHECK_PARTITION_LIBS),$(CHECK_PARTITION_LEFS),$(CONSTRAINTS_BAD_DIR)/report.txt); \
	then cat $(CONSTRAINTS_BAD_DIR)/report.txt; echo "check-constraints-bad: the bad constraints and layout passed"; exit 1; fi
	@cat $(CONSTRAINTS_BAD_DIR)/report.txt
	@for check in $(CONSTRAINTS_CHECKS); do grep -q "^FAIL $$check " $(CONSTRAINTS_BAD_DIR)/report.txt || \
	  { echo "check-constraints-bad: $$check did not fail"; exit 1; }; done
	@grep -q 'VDDARRAY!' $(CONSTRAINTS_BAD_DIR)/report.txt || { echo "check-constraints-bad: the SRAMs' supply was not missed"; exit 1; }
	@echo "check-constraints-bad: every check failed on the bad inputs, as it must"

# ROUTING
# The router's logs, a DEF of the routed database for unrouted nets, and setup and hold at both
# corners in both modes. The timing sessions are the flow's, which estimate the wires from the
# placement. A session that fails leaves its report missing, which the check then fails on.
CHECK_PARTITION_FAST_LIBS = $(call stdcell_lib,fast) $(call sram_libs,$(PARTITION_SRAMS),$(SRAM_CORNER_fast))
CHECK_TOP_FAST_LIBS = $(call stdcell_lib,fast) $(call sram_libs,$(TOP_SRAMS),$(SRAM_CORNER_fast)) \
  $(PARTITION_VIEWS)/hdb_partition_fast.lib

# route_reports: results folder, functional and shift constraints, slow and fast Liberty files, report folder
route_reports = rm -rf $(6) && mkdir -p $(6) && \
  if [ -f $(1)/results/5_route.odb ]; then \
    ( LAYOUT_DB=$(1)/results/5_route.odb LAYOUT_DEF=$(6)/route.def LAYOUT_DRC=$(6)/route_drc.rpt \
      $(call pnr_run,$(FLOW_DIR)/common/write_def.tcl,$(6)/write_def.log) ); \
    $(foreach mode,func shift,$(foreach corner,slow fast,( $(call timing_run,$(1)/results/5_route.odb,$(if $(filter func,$(mode)),$(2),$(3)),$(if $(filter slow,$(corner)),$(4),$(5)),$(6)/$(mode)_$(corner).txt,propagated) );)) \
  else echo "no routed database $(1)/results/5_route.odb"; fi

# route_check: level, results folder, report folder, pending list. The violations are those of the rule
# check that the report session runs on the routed database, after every step that routed it.
route_check = $(PYTHON) $(FLOW_DIR)/check_route.py --level $(1) --global-route-log $(2)/logs/5_1_grt.log \
  --detailed-route-log $(3)/write_def.log --def $(3)/route.def --pending $(4) \
  $(foreach mode,func shift,$(foreach corner,slow fast,--timing $(corner):$(mode):$(3)/$(mode)_$(corner).txt)) \
  > $(3)/report.txt

check-route-partition:
	@$(call route_reports,$(CHECK_PARTITION_RESULTS),$(PARTITION_SDC),$(PARTITION_SHIFT_SDC),$(CHECK_PARTITION_LIBS),$(CHECK_PARTITION_FAST_LIBS),$(LAYOUT_CHECKS_DIR)/route_partition)
	@status=0; $(call route_check,hdb_partition,$(CHECK_PARTITION_RESULTS),$(LAYOUT_CHECKS_DIR)/route_partition,$(PROJECT_DIR)/signoff/pending) || status=1; \
	cat $(LAYOUT_CHECKS_DIR)/route_partition/report.txt; exit $$status

check-route-top:
	@$(call route_reports,$(CHECK_TOP_RESULTS),$(TOP_SDC),$(TOP_SHIFT_SDC),$(CHECK_TOP_LIBS),$(CHECK_TOP_FAST_LIBS),$(LAYOUT_CHECKS_DIR)/route_top)
	@status=0; $(call route_check,padma_hdb,$(CHECK_TOP_RESULTS),$(LAYOUT_CHECKS_DIR)/route_top,$(PROJECT_DIR)/signoff/pending) || status=1; \
	cat $(LAYOUT_CHECKS_DIR)/route_top/report.txt; exit $$status

# Small routed results with one miss of each kind and the shift reports missing. The pending list
# bounds the violations and the setup miss within their figures, so they stand as pending; it bounds
# the overflow and the hold miss short of their figures and lists the unrouted net without a bound,
# so those fail with the missing reports.
ROUTE_BAD_DIR := $(LAYOUT_CHECKS_DIR)/bad/route

check-route-bad:
	@rm -rf $(ROUTE_BAD_DIR)
	@mkdir -p $(ROUTE_BAD_DIR)/logs
	@printf '%s\n' 'Final congestion report:' \
	  'Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow' \
	  'Metal2              100            90           90.00%             0 /  2 /  12' \
	  'Total               100            90           90.00%             0 /  2 /  12' > $(ROUTE_BAD_DIR)/logs/5_1_grt.log
	@printf '%s\n' 'Number of violations = 40.' 'Number of violations = 3.' > $(ROUTE_BAD_DIR)/write_def.log
	@printf '%s\n' 'NETS 2 ;' '    - lane_valid ( PIN lane_valid ) ( input1 A ) + USE SIGNAL ;' \
	  '    - net1 ( input1 X ) ( u1 A ) + USE SIGNAL' '      + ROUTED Metal2 ( 100 100 ) ( 100 500 ) ;' \
	  'END NETS' > $(ROUTE_BAD_DIR)/route.def
	@printf '%s\n' 'wns max -0.250' 'worst slack min 0.020' > $(ROUTE_BAD_DIR)/func_slow.txt
	@printf '%s\n' 'wns max 0.000' 'worst slack min -0.015' > $(ROUTE_BAD_DIR)/func_fast.txt
	@printf '%s\n' 'route_drc_hdb_partition   at most 5 violations (bad case)' \
	  'route_overflow_hdb_partition   at most 10 (bad case, below the figure)' \
	  'route_unrouted_hdb_partition   one net (bad case, no bound)' \
	  'route_setup_slow_func_hdb_partition   at least -0.3 ns (bad case)' \
	  'route_hold_fast_func_hdb_partition   at least -0.010 ns (bad case, above the figure)' > $(ROUTE_BAD_DIR)/pending
	@if $(call route_check,hdb_partition,$(ROUTE_BAD_DIR),$(ROUTE_BAD_DIR),$(ROUTE_BAD_DIR)/pending); \
	then cat $(ROUTE_BAD_DIR)/report.txt; echo "check-route-bad: the bad routed results passed"; exit 1; fi
	@cat $(ROUTE_BAD_DIR)/report.txt
	@grep -q '^PENDING route_drc_' $(ROUTE_BAD_DIR)/report.txt || { echo "check-route-bad: the listed count did not stand"; exit 1; }
	@grep -q '^PENDING route_setup_slow_func_' $(ROUTE_BAD_DIR)/report.txt || { echo "check-route-bad: the listed setup did not stand"; exit 1; }
	@grep -q '^FAIL    route_hold_fast_func_.*beyond the bound' $(ROUTE_BAD_DIR)/report.txt || { echo "check-route-bad: the hold miss beyond its bound did not fail"; exit 1; }
	@grep -q '^FAIL    route_overflow_.*beyond the bound' $(ROUTE_BAD_DIR)/report.txt || { echo "check-route-bad: the miss beyond its bound did not fail"; exit 1; }
	@grep -q '^FAIL    route_unrouted_.*states no bound' $(ROUTE_BAD_DIR)/report.txt || { echo "check-route-bad: the row without a bound did not fail"; exit 1; }
	@test $$(grep -c '^FAIL' $(ROUTE_BAD_DIR)/report.txt) -eq 5 || { echo "check-route-bad: not every other figure failed"; exit 1; }
	@echo "check-route-bad: the misses within their bounds stood as pending and every other figure failed, as they must"
	@# The same results with a global routing log whose updates first keep every crowded edge within its free
	@# tracks and whose last update ends congested without a count: its own report (two edges) counts.
	@rm -rf $(ROUTE_BAD_DIR)_last && cp -r $(ROUTE_BAD_DIR) $(ROUTE_BAD_DIR)_last
	@printf '%s\n' 'global_route -congestion_report_file first.rpt -allow_congestion' \
	  '[INFO GRT-9010] 40 gcell edges exceed the adjusted capacity by 50 tracks; all have free tracks.' \
	  'global_route -start_incremental' \
	  'global_route -end_incremental -congestion_report_file $(ROUTE_BAD_DIR)_last/last.rpt' \
	  '[WARNING GRT-0115] Global routing finished with congestion.' > $(ROUTE_BAD_DIR)_last/logs/5_1_grt.log
	@printf '%s\n' 'violation type: Horizontal congestion' 'violation type: Vertical congestion' > $(ROUTE_BAD_DIR)_last/last.rpt
	@sed -i 's/^route_overflow_hdb_partition .*/route_overflow_hdb_partition   at most 1 (bad case, below the figure)/' $(ROUTE_BAD_DIR)_last/pending
	@$(call route_check,hdb_partition,$(ROUTE_BAD_DIR)_last,$(ROUTE_BAD_DIR)_last,$(ROUTE_BAD_DIR)_last/pending) || true
	@grep '^FAIL    route_overflow_' $(ROUTE_BAD_DIR)_last/report.txt | grep -q 'total overflow 2 ' || \
	  { cat $(ROUTE_BAD_DIR)_last/report.txt; echo "check-route-bad: the last global route's congestion was not the figure"; exit 1; }
	@echo "check-route-bad: the last global route's own congestion report is the figure, as it must be"
