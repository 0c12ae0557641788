PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/flow/common.mk

.PHONY: FORCE
FORCE:

# ==============================================================================
# FLOW
# Each stage runs again when the content of its inputs changes (see the stamps in flow/common.mk).
# Results go to build/hdb_partition and build/padma_hdb.

.PHONY: eco-top eco-top-skew eco-partition eco-partition-more eco-partition-shift useful-skew-list synth-partition synth-top place-partition place-top cts-partition cts-top abstract-partition \
  route-partition route-top final-partition final-top views-partition


synth-partition: $(PARTITION_NETLIST)
synth-top: $(TOP_NETLIST)
place-partition: $(PARTITION_BUILD)/place.def $(PARTITION_BUILD)/timing/place_func.txt
place-top: $(TOP_BUILD)/place.def $(TOP_BUILD)/timing/place_func.txt
cts-partition: $(PARTITION_BUILD)/timing/cts_func.txt
cts-top: $(TOP_BUILD)/timing/cts_func.txt
abstract-partition views-partition: $(PARTITION_VIEWS)/hdb_partition.lef
route-partition: $(PARTITION_BUILD)/results/5_route.odb
route-top: $(TOP_BUILD)/results/5_route.odb
final-partition: $(PARTITION_BUILD)/final/hdb_partition.gds
final-top: $(TOP_BUILD)/final/padma_hdb.gds

# The stock flow, with results in our own folders. The netlist and constraints come from our own
# synthesis, so the flow never makes them (-o). A stage keeps the results of the stage before it (-o,
# the second argument): the stock flow remakes by date, and in a checkout laid anew over a kept build
# it started again from the floorplan, without our own steps between its stages. Its stages run one at
# a time (-j1), since under make -j it looked for a floorplan's constraints before the stage that writes them.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
  WORK_HOME=$(BUILD_DIR)/$(1) RESULTS_DIR=$(BUILD_DIR)/$(1)/results LOG_DIR=$(BUILD_DIR)/$(1)/logs \
  REPORTS_DIR=$(BUILD_DIR)/$(1)/reports OBJECTS_DIR=$(BUILD_DIR)/$(1)/objects NUM_CORES=$(FLOW_THREADS) \
  -o $(BUILD_DIR)/$(1)/results/1_2_yosys.v -o $(BUILD_DIR)/$(1)/results/1_2_yosys.sdc \
  $(foreach stage,$(2),-o $(BUILD_DIR)/$(1)/results/$(stage).odb -o $(BUILD_DIR)/$(1)/results/$(stage).sdc)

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

$(PARTITION_BUILD)/%: export FLOW_RELEASE_NUMBER_BUDGET = $(PARTITION_RELEASE_NUMBER_AIM)
$(PARTITION_BUILD)/synth.stamp: FORCE
	$(call stamp,$@,$(PARTITION_RTL) $(PARTITION_SDC) $(SYNTH_SCRIPT),$(SYNTH_VERSION) $(PARTITION_RTL) $(PARTITION_RELEASE_NUMBER_AIM))

$(PARTITION_NETLIST): $(PARTITION_BUILD)/synth.stamp
	$(call synth_run,hdb_partition,$(PARTITION_RTL),,$(PARTITION_SDC),$(PARTITION_SYNTH_LIBS),$(PARTITION_SYNTH_LEFS),$(@D))

# The partition is a black box here: the top level places its hardened copies.
$(TOP_BUILD)/synth.stamp: FORCE
	$(call stamp,$@,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT),$(SYNTH_VERSION) $(TOP_RTL))

$(TOP_NETLIST): $(TOP_BUILD)/synth.stamp
	$(call synth_run,padma_hdb,$(TOP_RTL),hdb_partition,$(TOP_SDC),$(TOP_SYNTH_LIBS),$(TOP_SYNTH_LEFS),$(@D))

# EXTRACTION RULES OF THE SLOW CORNER
# The kit's extraction rules with every capacitance 12% up, as sign-off reads the slow corner (the
# factor of flow/common/corners.tcl). The layout's estimates follow them, and the timing ECO extracts
# with them. They are made in a second and carry no date into the stamps, which read their content.
SLOW_RULES := $(BUILD_DIR)/rules/slow.rules
export SLOW_RULES
$(SLOW_RULES): $(FLOW_DIR)/scale_rules.py $(PLATFORM_DIR)/IHP_rcx_patterns.rules
	mkdir -p $(@D)
	python3 $(FLOW_DIR)/scale_rules.py $(PLATFORM_DIR)/IHP_rcx_patterns.rules --factor 1.12 --out $@

# PLACEMENT
PARTITION_VIEW_FILES = $(addprefix $(PARTITION_VIEWS)/hdb_partition,.lef _slow.lib _fast.lib _typ.lib) \
  $(PARTITION_VIEWS)/core_clk_latency.txt
# Scripts that shape the layout up to routing; those that only report, write views or repair the routed
# database are left out (the routing stages name the latter).
REPORT_SCRIPTS := $(addprefix $(FLOW_DIR)/common/,views.tcl final.tcl final_report.tcl timing.tcl write_def.tcl check_constraints.tcl eco.tcl \
  route_clean.tcl clock_fanout.tcl skew_choice.tcl extract.tcl drive.tcl final_eco.tcl)
PARTITION_FLOW_FILES := $(filter-out $(REPORT_SCRIPTS),$(wildcard $(FLOW_DIR)/common/*.tcl)) $(FLOW_DIR)/common/repair.sdc \
  $(FLOW_DIR)/common.mk $(addprefix $(FLOW_DIR)/hdb_partition/,config.mk floorplan.tcl macros.tcl pins.tcl pdn.tcl rows.tcl bands.tcl)
TOP_FLOW_FILES := $(filter-out $(REPORT_SCRIPTS) %/abstract.tcl,$(wildcard $(FLOW_DIR)/common/*.tcl $(FLOW_DIR)/padma_hdb/*)) \
  $(FLOW_DIR)/common/repair.sdc $(FLOW_DIR)/common.mk $(FLOW_DIR)/common/clock_fanout.tcl

$(PARTITION_BUILD)/place.stamp: $(PARTITION_NETLIST) FORCE | $(SLOW_RULES)
	$(call stamp,$@,$(PARTITION_NETLIST) $(PARTITION_SDC) $(PARTITION_FLOW_FILES) $(SLOW_RULES) $(PNR_ESTIMATES),$(PNR_VERSION) $(PARTITION_RELEASE_NUMBER_AIM))

$(PARTITION_BUILD)/results/3_place.odb: $(PARTITION_BUILD)/place.stamp
	$(call orfs_start,hdb_partition,$(PARTITION_NETLIST),$(FLOW_DIR)/common/repair.sdc)
	$(call orfs,hdb_partition) place

$(TOP_BUILD)/place.stamp: $(TOP_NETLIST) $(PARTITION_VIEWS)/hdb_partition.lef FORCE | $(SLOW_RULES)
	$(call stamp,$@,$(TOP_NETLIST) $(TOP_SDC) $(TOP_FLOW_FILES) $(PARTITION_VIEW_FILES) $(SLOW_RULES) $(PNR_ESTIMATES),$(PNR_VERSION))

$(TOP_BUILD)/results/3_place.odb: $(TOP_BUILD)/place.stamp
	$(call orfs_start,padma_hdb,$(TOP_NETLIST),$(FLOW_DIR)/common/repair.sdc)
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
# After the trees, hold is repaired once more on the shift constraints, in which test_mode drives the
# pclk and rx_clk trees from core_clk (flow/common/shift_hold.tcl). The top reads the partition's
# shift-mode views there.
# Placement estimates read shift hold 0.11 ns better than sign-off did after routing: top run 21
# missed by 0.034 ns at three endpoints with a margin of 0.08 ns, which the partition meets with.
PARTITION_SHIFT_HOLD_MARGIN := 0.08
# The cut layers whose LEF resistance the partition's estimates take before routing, as ESTIMATE_VIA_LAYERS
# in its configuration
PARTITION_ESTIMATE_VIA_LAYERS := Cont Via1
TOP_SHIFT_HOLD_MARGIN := 0.15
TOP_SHIFT_SLOW_LIBS = $(TOP_SYNTH_LIBS) $(PARTITION_VIEWS)/hdb_partition_shift_slow.lib
TOP_SHIFT_FAST_LIBS = $(call stdcell_lib,fast) $(call sram_libs,$(TOP_SRAMS),$(SRAM_CORNER_fast)) \
  $(PARTITION_VIEWS)/hdb_partition_shift_fast.lib
shift_hold_run = SHIFT_DB=$(1)/results/4_cts.odb SHIFT_SDC=$(2) SHIFT_SLOW_LIBS="$(3)" SHIFT_FAST_LIBS="$(4)" \
  SHIFT_HOLD_MARGIN=$(5) ESTIMATE_VIA_LAYERS="$(6)" DONT_USE_CELLS="$(ECO_DONT_USE)" \
  $(call pnr_run,$(FLOW_DIR)/common/shift_hold.tcl,$(1)/logs/4_2_shift_hold.log)
$(PARTITION_BUILD)/cts.stamp: $(PARTITION_BUILD)/results/3_place.odb FORCE
	$(call stamp,$@,$< $(PARTITION_FLOW_FILES) $(FLOW_DIR)/common/post_cts.tcl $(FLOW_DIR)/common/useful_skew.tcl $(PARTITION_SKEW_LIST),$(PNR_VERSION) $(PARTITION_SHIFT_HOLD_MARGIN))

$(PARTITION_BUILD)/results/4_cts.odb: $(PARTITION_BUILD)/cts.stamp
	rm -f $(PARTITION_BUILD)/results/4_*
	$(call orfs,hdb_partition,3_place) cts
	$(call shift_hold_run,$(PARTITION_BUILD),$(PARTITION_SHIFT_SDC),$(PARTITION_SYNTH_LIBS),$(PARTITION_FAST_LIBS),$(PARTITION_SHIFT_HOLD_MARGIN),$(PARTITION_ESTIMATE_VIA_LAYERS))

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/results/3_place.odb FORCE
	$(call stamp,$@,$< $(TOP_FLOW_FILES) $(FLOW_DIR)/common/post_cts.tcl,$(PNR_VERSION) $(TOP_SHIFT_HOLD_MARGIN))

$(TOP_BUILD)/results/4_cts.odb: $(TOP_BUILD)/cts.stamp
	rm -f $(TOP_BUILD)/results/4_*
	$(call orfs,padma_hdb,3_place) cts
	$(call shift_hold_run,$(TOP_BUILD),$(TOP_SHIFT_SDC),$(TOP_SHIFT_SLOW_LIBS),$(TOP_SHIFT_FAST_LIBS),$(TOP_SHIFT_HOLD_MARGIN))

# ROUTING
# Global routing, detailed routing and fill cells, from the database with the trees. A timing ECO
# on the routed database then repairs against extracted parasitics, and takes the place of the
# stock result, so that the finishing stage starts from it.
# The kit's fanout limit, which clock nets keep too (flow/common/clock_fanout.tcl)
CLOCK_FANOUT_LIMIT := 8
# eco_pass: build, slow and fast libraries, routing scripts, top routing layer, rounds, effort,
# constraints, database in, database out, setup margin, hold margin, name of the pass
eco_pass = ESTIMATE_VIA_LAYERS= ECO_CLOCK_FANOUT=$(CLOCK_FANOUT_LIMIT) $(MACRO_DRIVE) ECO_ROUTE_SCRIPTS="$(4)" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=$(5) ECO_DB_IN=$(9) ECO_DB_OUT=$(10) ECO_SDC=$(8) \
  ECO_SLOW_LIBS="$(2)" ECO_FAST_LIBS="$(3)" ECO_SPEF=$(1)/results/$(13).spef ECO_DRC_REPORT=$(1)/reports/$(13)_drc.rpt \
  ECO_SETUP_MARGIN=$(11) ECO_HOLD_MARGIN=$(12) ECO_ROUNDS=$(6) ECO_EFFORT=$(7) ECO_TIME_LIMIT=$(ECO_TIME_LIMIT) ECO_CLEAN_PASSES=$(ECO_CLEAN_PASSES) DONT_USE_CELLS="$(ECO_DONT_USE)" FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
  $(call pnr_run,$(FLOW_DIR)/common/eco.tcl,$(1)/logs/$(13).log)
# Every pass gives the nets into SRAM pins whose slew at the slow corner is over MACRO_SLEW a strong
# buffer at their driver (flow/common/drive.tcl, macro_drive). The bound keeps the fast corner within
# the SRAMs' 0.38 ns there: on top run 44 an engine SRAM's write data read 0.759 ns slow and 0.558 ns
# fast, so a fast-corner slew within 0.38 ns asks for at most 0.52 ns at the slow corner.
MACRO_SLEW := 0.45
MACRO_DRIVE := ECO_MACRO_SLEW=$(MACRO_SLEW) ECO_MACRO_PATTERN=RM_IHPSG13_* ECO_MACRO_CELL=sg13g2_buf_8
# The partition's first two ECO passes begin with rounds of strong drive (flow/common/drive.tcl): on
# partition run 38's routed database, one round of 40 buffers and the repair took setup from -0.583 to
# -0.410 ns in the ECO's extraction, where the repair alone had stopped at -0.546 ns.
PARTITION_DRIVE := ECO_DRIVE_ROUNDS=2 ECO_DRIVE_SLEW=0.5 ECO_DRIVE_MARGIN=0.1 ECO_DRIVE_CELL=sg13g2_buf_8 ECO_DRIVE_COUNT=60
eco_run = $(call eco_pass,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(1)/results/5_route.sdc,$(1)/results/5_3_fillcell.odb,$(1)/results/5_4_eco.odb,$(ECO_SETUP_MARGIN),$(ECO_HOLD_MARGIN),5_4_eco) \
  && cp $(1)/results/5_4_eco.odb $(1)/results/5_route.odb
# The partition takes a second pass. Sign-off read setup 0.26 ns and hold 0.06 ns below the first
# pass's extraction on partition run 26 (-0.216 and -0.006 ns, against +0.042 and +0.064 ns), so it
# aims that much further.
PARTITION_ECO_SETUP_MARGIN := 0.35
PARTITION_ECO_HOLD_MARGIN := 0.15
partition_eco_more = $(PARTITION_DRIVE) $(PARTITION_BOUND) $(call eco_pass,$(PARTITION_BUILD),$(PARTITION_SYNTH_LIBS),$(PARTITION_FAST_LIBS),$(FLOW_DIR)/common/fastroute.tcl $(FLOW_DIR)/hdb_partition/bands.tcl,Metal5,$(PARTITION_ECO_ROUNDS),$(PARTITION_ECO_EFFORT),$(PARTITION_BUILD)/results/5_route.sdc,$(PARTITION_BUILD)/results/5_4_eco.odb,$(PARTITION_BUILD)/results/5_5_eco.odb,$(PARTITION_ECO_SETUP_MARGIN),$(PARTITION_ECO_HOLD_MARGIN),5_5_eco)
# The last pass repairs hold on the shift constraints, in which test_mode clocks the rx flops from
# core_clk, so that the lane's drop count (partition run 26: -0.020 ns at 8 endpoints at sign-off)
# reaches its synchronizer within one clock. A first try of it read 1,305 endpoints missing hold
# by up to 1.540 ns: its session read the constraints as before the tree, where the port budgets
# have no clock arrivals; the ECO now reads every constraint file with the tree built, and then
# matched sign-off's 8 endpoints.
SHIFT_ECO_HOLD_MARGIN := 0.05
# shift_eco: build, slow and fast libraries, routing scripts, top routing layer, constraints, database
# in, rounds
shift_eco = $(call eco_pass,$(1),$(2),$(3),$(4),$(5),$(8),normal,$(6),$(7),$(1)/results/5_7_eco_shift.odb,0,$(SHIFT_ECO_HOLD_MARGIN),5_7_eco_shift) \
  && cp $(1)/results/5_7_eco_shift.odb $(1)/results/5_route.odb
partition_eco_shift = $(call shift_eco,$(PARTITION_BUILD),$(PARTITION_SYNTH_LIBS),$(PARTITION_FAST_LIBS),$(FLOW_DIR)/common/fastroute.tcl $(FLOW_DIR)/hdb_partition/bands.tcl,Metal5,$(PARTITION_SHIFT_SDC),$(PARTITION_BUILD)/results/5_5_eco.odb,$(PARTITION_ECO_ROUNDS))
# The partition's last pass gives later clocks to the registers that still miss setup by
# PARTITION_SKEW_ECO_MARGIN on the partition's own budgets (its constraints without the flow's aim),
# where their onward paths, their hold at the fast corner (a delay cell keeps at most
# PARTITION_SKEW_FAST_SHARE of its slow-corner delay there) and the skew limit leave room
# (flow/common/useful_skew.tcl, late_clocks). Its extraction read the lookup ports' worst 0.04 ns below
# sign-off's on partition run 29. The router's edit step routes the changed clock nets.
PARTITION_SKEW_MAX := 0.48
# Every partition pass first bounds the planned cells' registers to PARTITION_SKEW_MAX after the earliest
# register (flow/common/useful_skew.tcl, bound_planned); the first two passes then repair what that costs.
PARTITION_BOUND = ECO_SKEW_BOUND=$(PARTITION_SKEW_MAX) ECO_SKEW_CLOCK=core_clk ECO_SKEW_CELLS="$(PARTITION_SKEW_CELLS)"
PARTITION_SKEW_ECO_MARGIN := 0.05
PARTITION_SKEW_FAST_SHARE := 0.6
# At most this many registers change, so that the edit stays small where many miss (as in the CI's
# layouts, which run no repair rounds).
PARTITION_SKEW_ECO_COUNT := 20
partition_eco_skew = FLOW_RELEASE_NUMBER_BUDGET= ECO_SKEW_MAX=$(PARTITION_SKEW_MAX) $(PARTITION_BOUND) \
  ECO_SKEW_MARGIN=$(PARTITION_SKEW_ECO_MARGIN) ECO_SKEW_FAST_SHARE=$(PARTITION_SKEW_FAST_SHARE) ECO_SKEW_COUNT=$(PARTITION_SKEW_ECO_COUNT) ECO_SKEW_CELLS="$(PARTITION_SKEW_CELLS)" \
  $(call eco_pass,$(PARTITION_BUILD),$(PARTITION_SYNTH_LIBS),$(PARTITION_FAST_LIBS),$(FLOW_DIR)/common/fastroute.tcl $(FLOW_DIR)/hdb_partition/bands.tcl,Metal5,0,normal,$(PARTITION_SDC),$(PARTITION_BUILD)/results/5_7_eco_shift.odb,$(PARTITION_BUILD)/results/5_8_eco_skew.odb,0,$(ECO_HOLD_MARGIN),5_8_eco_skew) \
  && cp $(PARTITION_BUILD)/results/5_8_eco_skew.odb $(PARTITION_BUILD)/results/5_route.odb
# The ECO's extraction, with the corner factors, read setup within 0.05 ns of sign-off's on partition
# run 13, so it repairs with a margin of twice that.
ECO_SETUP_MARGIN := 0.1
# Rounds of the router's repair at each level, and the wall time in seconds that their routing may
# take in all, which bounds the ECO's share of a run.
PARTITION_ECO_ROUNDS := 3
TOP_ECO_ROUNDS := 3
# In the partition, late nets go round the SRAM rows, and the repair's normal rounds stopped short
# (partition run 26: "too far from its target for new wires to pay"), so its ECO runs at high effort.
# The top's does too: on top run 22 it took setup from -0.086 to +0.135 ns, hold from +0.057 to +0.102 ns
# and the pins at or over a limit from 55 to 6.
PARTITION_ECO_EFFORT := high
TOP_ECO_EFFORT := high
ECO_TIME_LIMIT := 1800
# Clean-ups of the violations that an ECO's routing leaves (flow/common/route_clean.tcl), at most this
# many after each routing step.
ECO_CLEAN_PASSES := 2
# Sign-off read hold up to 0.09 ns below the ECO's own extraction at SRAM data inputs (partition run
# 25: +0.075 ns there, -0.013 ns at sign-off), so hold is repaired with a margin of 0.1 ns.
ECO_HOLD_MARGIN := 0.1
ECO_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap*
PARTITION_FAST_LIBS := $(call stdcell_lib,fast) $(call sram_libs,$(PARTITION_SRAMS),$(SRAM_CORNER_fast))
TOP_FAST_LIBS = $(call stdcell_lib,fast) $(call sram_libs,$(TOP_SRAMS),$(SRAM_CORNER_fast)) \
  $(PARTITION_VIEWS)/hdb_partition_fast.lib
$(PARTITION_BUILD)/route.stamp: $(PARTITION_BUILD)/results/4_cts.odb FORCE
	$(call stamp,$@,$< $(PARTITION_FLOW_FILES) $(FLOW_DIR)/common/eco.tcl $(FLOW_DIR)/common/route_clean.tcl $(FLOW_DIR)/common/clock_fanout.tcl $(FLOW_DIR)/common/useful_skew.tcl $(FLOW_DIR)/common/drive.tcl $(PNR_ECO),$(PNR_VERSION) $(PARTITION_DRIVE) $(ECO_CLEAN_PASSES) $(CLOCK_FANOUT_LIMIT) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(PARTITION_ECO_ROUNDS) $(PARTITION_ECO_EFFORT) $(PARTITION_ECO_SETUP_MARGIN) $(PARTITION_ECO_HOLD_MARGIN) $(SHIFT_ECO_HOLD_MARGIN) $(PARTITION_SKEW_MAX) $(PARTITION_SKEW_ECO_MARGIN) $(PARTITION_SKEW_FAST_SHARE) $(PARTITION_SKEW_ECO_COUNT) $(PARTITION_SKEW_CELLS) $(PARTITION_BOUND) $(MACRO_DRIVE))

$(PARTITION_BUILD)/results/5_route.odb: $(PARTITION_BUILD)/route.stamp
	rm -f $(PARTITION_BUILD)/results/5_* $(PARTITION_BUILD)/results/6_*
	$(call orfs,hdb_partition,4_cts) route
	$(PARTITION_DRIVE) $(PARTITION_BOUND) $(call eco_run,$(PARTITION_BUILD),$(PARTITION_SYNTH_LIBS),$(PARTITION_FAST_LIBS),$(FLOW_DIR)/common/fastroute.tcl $(FLOW_DIR)/hdb_partition/bands.tcl,Metal5,$(PARTITION_ECO_ROUNDS),$(PARTITION_ECO_EFFORT))
	$(partition_eco_more)
	$(partition_eco_shift)
	$(partition_eco_skew)

# The partition's timing ECO again, alone, on its routed database as it stood before the ECO. The
# finishing stage then starts from its result: make -o $(PARTITION_BUILD)/results/5_route.odb final-partition.
eco-partition-more: export FLOW_RELEASE_NUMBER_BUDGET = $(PARTITION_RELEASE_NUMBER_AIM)
eco-partition-more:
	rm -rf $(PARTITION_BUILD)/final $(PARTITION_VIEWS)
	$(partition_eco_more)
	$(partition_eco_shift)
	$(partition_eco_skew)

# The shift-hold pass alone, on the second pass's database
eco-partition-shift: export FLOW_RELEASE_NUMBER_BUDGET = $(PARTITION_RELEASE_NUMBER_AIM)
eco-partition-shift:
	rm -rf $(PARTITION_BUILD)/final $(PARTITION_VIEWS)
	$(partition_eco_shift)
	$(partition_eco_skew)

# The late-clock pass alone, on the shift pass's database
eco-partition-skew:
	rm -rf $(PARTITION_BUILD)/final $(PARTITION_VIEWS)
	$(partition_eco_skew)

# USEFUL SKEW
# The partition's configuration may name PARTITION_SKEW_LIST as USEFUL_SKEW_LIST: its tree then delays the
# clocks of the registers and SRAMs that the list names once it stands, ahead of timing repair
# (flow/common/skew_list.tcl). make useful-skew-list makes the list from the routed database after the
# ECO's second pass: for each register or SRAM whose data misses setup there and whose own paths have
# slack, a clock buffer or delay cell (their delays before one register's clock pin at the slow corner,
# measured on partition run 26: 0.117, 0.142, 0.173, 0.229 and 0.309 ns), within the partition's skew
# limit of 0.5 ns less 0.02 from its earliest register. The committed list was made from partition run
# 26's database (which run 28 keeps up to its shift pass), whose ECO stopped at -0.329 ns with the capture
# registers of its worst paths clocked up to 0.22 ns before their launching registers. Put in after
# routing, the same delays left routing that did not converge; put in at the tree (partition run 29, a
# trial in a clone), sign-off read -0.112 ns over 3 endpoints. The partition's configuration names the list.
PARTITION_SKEW_LIST := $(FLOW_DIR)/hdb_partition/useful_skew.txt
PARTITION_SKEW_CELLS := sg13g2_buf_1 0.12 sg13g2_buf_2 0.145 sg13g2_buf_4 0.175 sg13g2_dlygate4sd1_1 0.23 sg13g2_dlygate4sd2_1 0.31
# The deskew buffer's arrival number loads apart from the release input since partition run 36's
# layout, so its registers need no later clock.
PARTITION_SKEW_EXCLUDE := u_deskew.arrived_number_q*
useful-skew-list: export FLOW_RELEASE_NUMBER_BUDGET = $(PARTITION_RELEASE_NUMBER_AIM)
useful-skew-list:
	SKEW_DB=$(PARTITION_BUILD)/results/5_5_eco.odb SKEW_SDC=$(PARTITION_BUILD)/results/5_route.sdc SKEW_SPEF=$(PARTITION_BUILD)/results/skew_choice.spef \
	  SKEW_SOURCE="the partition's routed database after the ECO's second pass" SKEW_CLOCK=core_clk SKEW_MAX=$(PARTITION_SKEW_MAX) SKEW_MARGIN=$(ECO_SETUP_MARGIN) \
	  SKEW_CELLS="$(PARTITION_SKEW_CELLS)" SKEW_EXCLUDE="$(PARTITION_SKEW_EXCLUDE)" SKEW_LIST=$(PARTITION_SKEW_LIST) ECO_SLOW_LIBS="$(PARTITION_SYNTH_LIBS)" ECO_FAST_LIBS="$(PARTITION_FAST_LIBS)" \
	  ECO_ROUTE_SCRIPTS="$(FLOW_DIR)/common/fastroute.tcl $(FLOW_DIR)/hdb_partition/bands.tcl" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  DONT_USE_CELLS="$(ECO_DONT_USE)" ESTIMATE_VIA_LAYERS= $(call pnr_run,$(FLOW_DIR)/common/skew_choice.tcl,$(PARTITION_BUILD)/logs/skew_choice.log)

eco-partition: export FLOW_RELEASE_NUMBER_BUDGET = $(PARTITION_RELEASE_NUMBER_AIM)
eco-partition:
	rm -rf $(PARTITION_BUILD)/final $(PARTITION_VIEWS)
	$(PARTITION_DRIVE) $(PARTITION_BOUND) $(call eco_run,$(PARTITION_BUILD),$(PARTITION_SYNTH_LIBS),$(PARTITION_FAST_LIBS),$(FLOW_DIR)/common/fastroute.tcl $(FLOW_DIR)/hdb_partition/bands.tcl,Metal5,$(PARTITION_ECO_ROUNDS),$(PARTITION_ECO_EFFORT))
	$(partition_eco_more)
	$(partition_eco_shift)
	$(partition_eco_skew)

# The top's first ECO pass begins with rounds of strong drive, as the partition's do: on top run 30's
# routed database its repair alone stopped at -0.514 ns, the worst path through an engine's a22oi_1
# driving 137 fF at 1.77 ns of slew.
TOP_DRIVE := ECO_DRIVE_ROUNDS=2 ECO_DRIVE_SLEW=0.5 ECO_DRIVE_MARGIN=0.1 ECO_DRIVE_CELL=sg13g2_buf_8 ECO_DRIVE_COUNT=60
# Then the late-clock pass of the partition (flow/common/useful_skew.tcl), within 0.7 ns of the top
# level's earliest register, under the block's core_clk skew of 0.8 ns: on top run 31's database the
# repair left 0.234 ns at the road output's main register, whose onward paths had 1.4 ns and more.
# At most 80 registers: on top run 35 the pass stopped at its earlier bound of 40 with 56 read registers
# of two engine stores still missing, each SRAM's clock no longer ahead of its registers after routing.
# Registers that miss by 0.07 ns: the smallest cell of the list gives 0.12 ns and a move may ask at most
# 0.05 ns more than the miss, so that with the partition's 0.05 ns the last five misses of top run 37
# (-0.013 ns at sign-off, road_ready into engine 3's ring pointers) found no cell.
TOP_SKEW_MAX := 0.7
TOP_SKEW_ECO_COUNT := 80
TOP_SKEW_ECO_MARGIN := 0.07
top_eco = $(TOP_DRIVE) $(call eco_run,$(TOP_BUILD),$(TOP_TIMING_LIBS),$(TOP_FAST_LIBS),$(FLOW_DIR)/common/fastroute.tcl,TopMetal1,$(TOP_ECO_ROUNDS),$(TOP_ECO_EFFORT)) && \
  $(call shift_eco,$(TOP_BUILD),$(TOP_SHIFT_SLOW_LIBS),$(TOP_SHIFT_FAST_LIBS),$(FLOW_DIR)/common/fastroute.tcl,TopMetal1,$(TOP_SHIFT_SDC),$(TOP_BUILD)/results/5_4_eco.odb,$(TOP_ECO_ROUNDS)) && \
  $(top_eco_skew)
top_eco_skew = ECO_SKEW_MAX=$(TOP_SKEW_MAX) ECO_SKEW_CLOCK=core_clk \
  ECO_SKEW_MARGIN=$(TOP_SKEW_ECO_MARGIN) ECO_SKEW_FAST_SHARE=$(PARTITION_SKEW_FAST_SHARE) ECO_SKEW_COUNT=$(TOP_SKEW_ECO_COUNT) ECO_SKEW_CELLS="$(PARTITION_SKEW_CELLS)" \
  $(call eco_pass,$(TOP_BUILD),$(TOP_TIMING_LIBS),$(TOP_FAST_LIBS),$(FLOW_DIR)/common/fastroute.tcl,TopMetal1,0,normal,$(TOP_SDC),$(TOP_BUILD)/results/5_7_eco_shift.odb,$(TOP_BUILD)/results/5_8_eco_skew.odb,0,$(ECO_HOLD_MARGIN),5_8_eco_skew) \
  && cp $(TOP_BUILD)/results/5_8_eco_skew.odb $(TOP_BUILD)/results/5_route.odb

# The late-clock pass alone, on the top's shift pass's database
eco-top-skew:
	rm -rf $(TOP_BUILD)/final $(TOP_VIEWS)
	$(top_eco_skew)

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/results/4_cts.odb FORCE
	$(call stamp,$@,$< $(TOP_FLOW_FILES) $(FLOW_DIR)/common/eco.tcl $(FLOW_DIR)/common/route_clean.tcl $(FLOW_DIR)/common/clock_fanout.tcl $(FLOW_DIR)/common/drive.tcl $(FLOW_DIR)/common/useful_skew.tcl $(PNR_ECO),$(PNR_VERSION) $(TOP_DRIVE) $(ECO_CLEAN_PASSES) $(TOP_SKEW_MAX) $(TOP_SKEW_ECO_COUNT) $(TOP_SKEW_ECO_MARGIN) $(CLOCK_FANOUT_LIMIT) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(TOP_ECO_ROUNDS) $(TOP_ECO_EFFORT) $(SHIFT_ECO_HOLD_MARGIN) $(MACRO_DRIVE))

$(TOP_BUILD)/results/5_route.odb: $(TOP_BUILD)/route.stamp
	rm -f $(TOP_BUILD)/results/5_* $(TOP_BUILD)/results/6_*
	$(call orfs,padma_hdb,4_cts) route
	$(top_eco)

# FINAL ECO OF THE TOP
# On the timing ECO's result (5_8_eco_skew.odb), before the finishing stage: the buffers on the paths into
# the scan outputs with less than TOP_PORT_SLACK take buf_8, and the router's repair then meets what that
# costs (flow/common/final_eco.tcl). Its move of late clock gates up the tree (ECO_GATE_MOVE_SKEW) is
# left out: the tree's own step narrows the block's core clock spread before routing. Its result takes the place of 5_route.odb, whose stamp it reads as it stood
# before. The CI's layouts stop at routing and do not run it.
TOP_PORT_SLACK := 0.3
$(TOP_BUILD)/final_eco.stamp: $(TOP_BUILD)/results/5_route.odb FORCE
	$(call stamp,$@,$(TOP_BUILD)/results/5_8_eco_skew.odb $(FLOW_DIR)/common/final_eco.tcl $(FLOW_DIR)/common/route_clean.tcl $(FLOW_DIR)/common/useful_skew.tcl $(PNR_ECO),$(PNR_VERSION) $(TOP_SKEW_MAX) $(TOP_PORT_SLACK) $(TOP_ECO_ROUNDS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))

$(TOP_BUILD)/results/5_9_eco_final.odb: $(TOP_BUILD)/final_eco.stamp
	ESTIMATE_VIA_LAYERS= ECO_ROUTE_SCRIPTS="$(FLOW_DIR)/common/fastroute.tcl" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	  ECO_DB_IN=$(TOP_BUILD)/results/5_8_eco_skew.odb ECO_DB_OUT=$@ ECO_SDC=$(TOP_SDC) ECO_SLOW_LIBS="$(TOP_TIMING_LIBS)" ECO_FAST_LIBS="$(TOP_FAST_LIBS)" \
	  ECO_SPEF=$(TOP_BUILD)/results/5_9_eco_final.spef ECO_DRC_REPORT=$(TOP_BUILD)/reports/5_9_eco_final_drc.rpt ECO_TIME_LIMIT=$(ECO_TIME_LIMIT) \
	  ECO_SKEW_CLOCK=core_clk ECO_PORT_PATTERN="scan_out*" ECO_PORT_SLACK=$(TOP_PORT_SLACK) ECO_PORT_CELL=sg13g2_buf_8 \
	  ECO_ROUNDS=$(TOP_ECO_ROUNDS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  DONT_USE_CELLS="$(ECO_DONT_USE)" FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	  $(call pnr_run,$(FLOW_DIR)/common/final_eco.tcl,$(TOP_BUILD)/logs/5_9_eco_final.log)
	cp $@ $(TOP_BUILD)/results/5_route.odb

# The top's ECO passes alone, on the routed database
eco-top:
	rm -rf $(TOP_BUILD)/final $(TOP_VIEWS)
	$(top_eco)

# FINAL DATABASE AND HAND-OFF FILES
# The top's finishing stage merges the partition's GDS, which its configuration finds under
# PARTITION_BUILD; without it the merge looked for /final/hdb_partition.gds (top run 19).
export PARTITION_BUILD
# The stock finishing stage merges the GDS. The netlist, DEF and constraints then go to final/, and
# OpenROAD extracts each corner's parasitics from that DEF, as sign-off does (flow/common/extract.tcl).
EXTRACT_EXE ?= openroad
final_run = mkdir -p $(2) && FINAL_DB=$(1)/results/6_final.odb FINAL_DIR=$(2) FINAL_NAME=$(3) \
  FINAL_SDC=$(1)/results/6_final.sdc $(call pnr_run,$(FLOW_DIR)/common/final.tcl,$(2)/final.log) && \
  EXTRACT_DEF=$(2)/$(3).def EXTRACT_DIR=$(2) EXTRACT_NAME=$(3) EXTRACT_LEFS="$(4)" \
  $(EXTRACT_EXE) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_DIR)/common/extract.tcl > $(2)/extract.log 2>&1 || \
  { tail -20 $(2)/extract.log; exit 1; }

$(PARTITION_BUILD)/final/hdb_partition.gds: $(PARTITION_BUILD)/results/5_route.odb
	rm -rf $(@D) $(PARTITION_BUILD)/results/6_*
	PRE_FINAL_REPORT_TCL=$(FLOW_DIR)/common/final_report.tcl $(call orfs,hdb_partition,5_route) finish
	$(call final_run,$(PARTITION_BUILD),$(@D),hdb_partition,$(filter-out $(TECH_LEF),$(PARTITION_SYNTH_LEFS)))
	cp $(PARTITION_BUILD)/results/6_final.gds $@

$(TOP_BUILD)/final/padma_hdb.gds: $(TOP_BUILD)/results/5_9_eco_final.odb
	rm -rf $(@D) $(TOP_BUILD)/results/6_*
	PRE_FINAL_REPORT_TCL=$(FLOW_DIR)/common/final_report.tcl $(call orfs,padma_hdb,5_route) finish
	$(call final_run,$(TOP_BUILD),$(@D),padma_hdb,$(filter-out $(TECH_LEF),$(TOP_SYNTH_LEFS)) $(PARTITION_VIEWS)/hdb_partition.lef)
	cp $(TOP_BUILD)/results/6_final.gds $@

# PARTITION VIEWS
# The abstract, and one timing view for each corner, each written in a session of its own. They come
# from the routed database and its extracted parasitics.
PARTITION_FINAL := $(PARTITION_BUILD)/final
view_libs = $(call stdcell_lib,$(1)) $(call sram_libs,$(PARTITION_SRAMS),$(SRAM_CORNER_$(1)))
# Views and their constraints take the partition's own budgets, not the flow's aim.
view_run = FLOW_RELEASE_NUMBER_BUDGET= VIEW_DB=$(1) VIEW_SPEF=$(PARTITION_FINAL)/hdb_partition_$(2).spef VIEW_SDC=$(PARTITION_SDC) VIEW_CORNER=$(2) \
  VIEW_RESETS="rst_core_n rst_rx_n" \
  VIEW_NAME=hdb_partition VIEW_LIBS="$(call view_libs,$(2))" VIEW_LIB=$(PARTITION_VIEWS)/hdb_partition_$(2).lib \
  $(call pnr_run,$(FLOW_DIR)/common/views.tcl,$(PARTITION_VIEWS)/$(2).log)
# Views of the shift mode, in which the lane side runs on the core clock, for the top's shift constraints
shift_view_run = FLOW_RELEASE_NUMBER_BUDGET= VIEW_DB=$(1) VIEW_SPEF=$(PARTITION_FINAL)/hdb_partition_$(2).spef VIEW_SDC=$(PARTITION_SHIFT_SDC) \
  VIEW_CORNER=$(2) VIEW_NAME=hdb_partition VIEW_LIBS="$(call view_libs,$(2))" \
  VIEW_LIB=$(PARTITION_VIEWS)/hdb_partition_shift_$(2).lib $(call pnr_run,$(FLOW_DIR)/common/views.tcl,$(PARTITION_VIEWS)/shift_$(2).log)

$(PARTITION_VIEWS)/hdb_partition.lef: $(PARTITION_FINAL)/hdb_partition.gds
	rm -rf $(@D)
	mkdir -p $(@D)
	VIEW_SDC_OUT=$(@D)/hdb_partition_func.sdc $(call view_run,$(PARTITION_BUILD)/results/6_final.odb,slow)
	$(call view_run,$(PARTITION_BUILD)/results/6_final.odb,fast)
	$(call view_run,$(PARTITION_BUILD)/results/6_final.odb,typ)
	VIEW_SDC_OUT=$(@D)/hdb_partition_shift.sdc $(call shift_view_run,$(PARTITION_BUILD)/results/6_final.odb,slow)
	$(call shift_view_run,$(PARTITION_BUILD)/results/6_final.odb,fast)
	$(call shift_view_run,$(PARTITION_BUILD)/results/6_final.odb,typ)
	LATENCY_DB=$(PARTITION_BUILD)/results/6_final.odb LATENCY_SPEF=$(PARTITION_FINAL)/hdb_partition_slow.spef \
	  LATENCY_SDC=$(PARTITION_SDC) LATENCY_LIBS="$(call view_libs,slow)" LATENCY_CLOCK=core_clk \
	  LATENCY_REPORT=$(@D)/core_clk_latency.txt $(call pnr_run,$(FLOW_DIR)/hdb_partition/clock_latency.tcl,$(@D)/clock_latency.log)
	VIEW_DB=$(PARTITION_BUILD)/results/6_final.odb VIEW_LEF=$(@D)/hdb_partition_shapes.lef ABSTRACT_PIN_EDGE=2 \
	  $(call pnr_run,$(FLOW_DIR)/hdb_partition/abstract.tcl,$(@D)/abstract.log)
	# The top's router spaced its Metal5 0.22 um from the 2 um SRAM stripes in the bands, where the
	# kit's rule M5.e wants 0.24 um beside metal 0.39 um wide or more (top runs 19 and 21). It keeps
	# the minimum spacing from obstructions whatever their width, a design rule width in the abstract
	# included, so each wide Metal5 obstruction grows by the difference, 0.03 um.
	$(PYTHON) $(FLOW_DIR)/abstract_pins.py $(@D)/hdb_partition_shapes.lef --edge 2 --grow Metal5=0.39:0.03 --out $@

# EQUIVALENCE
include $(PROJECT_DIR)/tools/equiv.mk

# TOP VIEWS
# The same views of the whole block for the chip: abstract, and one timing view for each corner.
TOP_VIEWS := $(TOP_BUILD)/views
TOP_FINAL := $(TOP_BUILD)/final
top_view_libs = $(call stdcell_lib,$(1)) $(call sram_libs,$(TOP_SRAMS),$(SRAM_CORNER_$(1))) \
  $(PARTITION_VIEWS)/hdb_partition_$(1).lib
top_view_run = VIEW_DB=$(TOP_BUILD)/results/6_final.odb VIEW_SPEF=$(TOP_FINAL)/padma_hdb_$(1).spef VIEW_SDC=$(TOP_SDC) \
  VIEW_RESETS="rst_core_n rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n rst_apb_n" \
  VIEW_CORNER=$(1) VIEW_NAME=padma_hdb VIEW_LIBS="$(call top_view_libs,$(1))" VIEW_LIB=$(TOP_VIEWS)/padma_hdb_$(1).lib \
  $(call pnr_run,$(FLOW_DIR)/common/views.tcl,$(TOP_VIEWS)/$(1).log)

top_shift_view_libs = $(call stdcell_lib,$(1)) $(call sram_libs,$(TOP_SRAMS),$(SRAM_CORNER_$(1))) \
  $(PARTITION_VIEWS)/hdb_partition_shift_$(1).lib
top_shift_view_run = VIEW_DB=$(TOP_BUILD)/results/6_final.odb VIEW_SPEF=$(TOP_FINAL)/padma_hdb_$(1).spef \
  VIEW_SDC=$(TOP_SHIFT_SDC) VIEW_CORNER=$(1) VIEW_NAME=padma_hdb VIEW_LIBS="$(call top_shift_view_libs,$(1))" \
  VIEW_LIB=$(TOP_VIEWS)/padma_hdb_shift_$(1).lib $(call pnr_run,$(FLOW_DIR)/common/views.tcl,$(TOP_VIEWS)/shift_$(1).log)

$(TOP_VIEWS)/padma_hdb.lef: $(TOP_FINAL)/padma_hdb.gds
	rm -rf $(@D)
	mkdir -p $(@D)
	VIEW_SDC_OUT=$(@D)/padma_hdb_func.sdc $(call top_view_run,slow)
	$(call top_view_run,fast)
	$(call top_view_run,typ)
	VIEW_SDC_OUT=$(@D)/padma_hdb_shift.sdc $(call top_shift_view_run,slow)
	$(call top_shift_view_run,fast)
	$(call top_shift_view_run,typ)
	VIEW_DB=$(TOP_BUILD)/results/6_final.odb VIEW_LEF=$@ $(call pnr_run,$(FLOW_DIR)/padma_hdb/abstract.tcl,$(@D)/abstract.log)

# PICTURES
# Routed layouts for the documents, drawn from the GDS with the kit's layer colours. The files in
# doc/images are written by this target.
picture = $(PYTHON_EXE) $(FLOW_DIR)/picture.py --gds $(1) --layers $(PLATFORM_DIR)/sg13g2.lyp --width $(2) --height $(3) --out $(4)
.PHONY: pictures
pictures: $(PARTITION_FINAL)/hdb_partition.gds $(TOP_FINAL)/padma_hdb.gds
	$(call picture,$(PARTITION_FINAL)/hdb_partition.gds,600,640,$(PROJECT_DIR)/doc/images/hdb_partition_route.png)
	$(call picture,$(TOP_FINAL)/padma_hdb.gds,1200,230,$(PROJECT_DIR)/doc/images/padma_hdb_route.png)

# HAND-OFF
# GDS, abstract, timing views, netlist, parasitics and constraints of each level in one folder
HANDOFF := $(BUILD_DIR)/handoff
.PHONY: handoff
handoff: $(PARTITION_VIEWS)/hdb_partition.lef $(TOP_VIEWS)/padma_hdb.lef
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/hdb_partition $(HANDOFF)/padma_hdb
	cp $(PARTITION_FINAL)/hdb_partition.gds $(PARTITION_FINAL)/hdb_partition.v $(PARTITION_FINAL)/hdb_partition.pg.v $(PARTITION_FINAL)/*.spef \
	  $(PARTITION_VIEWS)/hdb_partition.lef $(PARTITION_VIEWS)/*.lib $(PARTITION_VIEWS)/*.sdc $(HANDOFF)/hdb_partition
	cp $(TOP_FINAL)/padma_hdb.gds $(TOP_FINAL)/padma_hdb.v $(TOP_FINAL)/padma_hdb.pg.v $(TOP_FINAL)/*.spef \
	  $(TOP_VIEWS)/*.lef $(TOP_VIEWS)/*.lib $(TOP_VIEWS)/*.sdc $(HANDOFF)/padma_hdb
	cd $(HANDOFF) && find . -type f | sort | xargs sha256sum > manifest.txt

# SIGN-OFF
# Every level from its sources to GDS and views, then the sign-off command at each level and the
# project's own checks. The partition's sign-off runs as soon as its views stand, beside the top's
# flow under make -j, and the top's after it, since the top's check of its levels reads it. Each step
# runs even when an earlier one fails: it leaves its result in build/signoff/status, and the target fails
# unless both levels end SIGNOFF PASS and every check passes. A level's result is the verdict that the
# sign-off command writes into its report.json, since the command exits 0 on OPEN and PARTIAL as well as
# on PASS; a missing report counts as a failure. SIGNOFF_ARGS passes options to the sign-off command: a release runs make -j3 signoff
# SIGNOFF_ARGS=--record, which writes the figures to runs/signoff.csv, and then make signoff-release,
# which applies the release bars in runs of their own, since the sign-off command compares a release's
# figures with the record and will not write both in one run.
SIGNOFF_CHECKS := check-flat-timing check-clock-tree check-gray-skew check-clock-slew check-utilization \
  check-topmetal2 check-reset-outputs check-scan four-lane-run check-exceptions-listed bench-engines bench-seed-holds \
  bench-number-check
SIGNOFF_ARGS ?=
SIGNOFF_STATUS ?= $(BUILD_DIR)/signoff/status
SIGNOFF_LEVELS := hdb_partition padma_hdb
.PHONY: signoff signoff-partition signoff-top signoff-checks signoff-release signoff-summary signoff-summary-bad

# signoff_verdict: level. Writes the verdict of the level's last run, or "missing".
signoff_verdict = $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
  $(BUILD_DIR)/signoff/$(1)/report.json > $(SIGNOFF_STATUS)/$(1) 2>/dev/null || echo missing > $(SIGNOFF_STATUS)/$(1)

signoff-partition: $(PARTITION_VIEWS)/hdb_partition.lef
	@mkdir -p $(SIGNOFF_STATUS)
	-signoff run signoff/hdb_partition.toml -j 6 $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff/hdb_partition
	@$(call signoff_verdict,hdb_partition)

signoff-top: handoff | signoff-partition
	@mkdir -p $(SIGNOFF_STATUS)
	-signoff run signoff/padma_hdb.toml -j 6 $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff/padma_hdb
	@$(call signoff_verdict,padma_hdb)

signoff-checks: handoff $(PARTITION_BUILD)/place.def $(TOP_BUILD)/place.def
	@mkdir -p $(SIGNOFF_STATUS)
	@for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check; echo $$? > $(SIGNOFF_STATUS)/$$check; \
	done

signoff-release:
	@status=0; for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml -j 6 --release --out $(BUILD_DIR)/signoff/release/$$level; \
	  verdict=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	    $(BUILD_DIR)/signoff/release/$$level/report.json 2>/dev/null || echo missing); \
	  echo "release $$level: $$verdict"; [ "$$verdict" = PASS ] || status=1; \
	done; exit $$status

signoff: signoff-partition signoff-top signoff-checks
	@$(MAKE) --no-print-directory signoff-summary

# Levels by their verdict (PASS, OPEN, PARTIAL or FAIL), checks by their exit status.
signoff-summary:
	@status=0; for level in $(SIGNOFF_LEVELS); do \
	  result=$$(cat $(SIGNOFF_STATUS)/$$level 2>/dev/null || echo missing); \
	  case "$$result" in \
	    PASS) echo "PASS $$level" ;; \
	    OPEN|PARTIAL|FAIL) echo "$$result $$level"; status=1 ;; \
	    *) echo "FAIL $$level (no verdict: $$result)"; status=1 ;; \
	  esac; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  result=$$(cat $(SIGNOFF_STATUS)/$$check 2>/dev/null || echo missing); \
	  if [ "$$result" = 0 ]; then echo "PASS $$check"; else echo "FAIL $$check ($$result)"; status=1; fi; \
	done; exit $$status

# Bad inputs: a top left OPEN, and a partition without a report, each with every check passed, must
# fail the summary; all PASS must pass it.
SIGNOFF_SUMMARY_BAD_DIR := $(BUILD_DIR)/signoff/summary_bad
signoff_summary_case = rm -rf $(SIGNOFF_SUMMARY_BAD_DIR)/$(1) && mkdir -p $(SIGNOFF_SUMMARY_BAD_DIR)/$(1) && \
  for check in $(SIGNOFF_CHECKS); do echo 0 > $(SIGNOFF_SUMMARY_BAD_DIR)/$(1)/$$check; done && \
  $(if $(2),echo $(2) > $(SIGNOFF_SUMMARY_BAD_DIR)/$(1)/hdb_partition &&) \
  echo $(3) > $(SIGNOFF_SUMMARY_BAD_DIR)/$(1)/padma_hdb && \
  $(MAKE) --no-print-directory signoff-summary SIGNOFF_STATUS=$(SIGNOFF_SUMMARY_BAD_DIR)/$(1) \
  > $(SIGNOFF_SUMMARY_BAD_DIR)/$(1).txt 2>&1

signoff-summary-bad:
	@$(call signoff_summary_case,good,PASS,PASS) || \
	  { cat $(SIGNOFF_SUMMARY_BAD_DIR)/good.txt; echo "signoff-summary-bad: all PASS failed"; exit 1; }
	@if $(call signoff_summary_case,open,PASS,OPEN); then \
	  echo "signoff-summary-bad: a top left OPEN passed"; exit 1; fi
	@grep -q '^OPEN padma_hdb' $(SIGNOFF_SUMMARY_BAD_DIR)/open.txt || \
	  { echo "signoff-summary-bad: the OPEN top was not reported"; exit 1; }
	@if $(call signoff_summary_case,missing,,PASS); then \
	  echo "signoff-summary-bad: a partition without a verdict passed"; exit 1; fi
	@grep -q '^FAIL hdb_partition (no verdict' $(SIGNOFF_SUMMARY_BAD_DIR)/missing.txt || \
	  { echo "signoff-summary-bad: the missing verdict was not reported"; exit 1; }
	@echo "signoff-summary-bad: all PASS passed and every bad input failed, as they must"

# ==============================================================================
# CHECKS
# Kept apart from the flow section above.

PYTHON ?= python3

include $(PROJECT_DIR)/flow/checks.mk
include $(PROJECT_DIR)/checks/layout.mk
include $(PROJECT_DIR)/checks/scan.mk
include $(PROJECT_DIR)/checks/timing.mk
include $(PROJECT_DIR)/checks/exceptions.mk
include $(PROJECT_DIR)/checks/four_lane.mk
include $(PROJECT_DIR)/checks/bench_engines.mk
include $(PROJECT_DIR)/checks/bench_seed_holds.mk
include $(PROJECT_DIR)/checks/bench_number_check.mk

.PHONY: help cases model formal formal-arrival formal-lookup formal-number-check ci
help:
	@echo "make ci          checks run by continuous integration"
	@echo "make cases       regenerate the testbench inputs in tests/cases"
	@echo "make model       protocol model checks (outside CI)"
	@echo "make four-lane-run  four-lane skew run on the RTL and the routed netlists (outside CI)"
	@echo "make bench-engines  the bench's latency, markers and store_walks runs at ENGINES = 2"
	@echo "make bench-seed-holds  the seed_holds run at ENGINES = 4 and 2"
	@echo "make bench-number-check  the markers run with a watch that shows a number check waiting for its release"
	@echo "make formal      proof of the deskew buffer's registered late flag (outside CI)"
	@echo "make formal-arrival  proof of the deskew buffer's arrival number loads (outside CI)"
	@echo "make formal-lookup  proof of the lookup port's bank select, window compare and pool request (outside CI)"
	@echo "make formal-number-check  proof that the deskew buffer's number check only adds mismatch pulses (outside CI)"

cases:
	$(PYTHON) model/generate_cases.py --out tests/cases

model:
	bash model/murphi/run.sh

formal:
	bash model/formal/run.sh

formal-arrival:
	bash model/formal/arrival_run.sh

formal-lookup:
	bash model/formal/lookup_run.sh

formal-number-check:
	bash model/formal/number_check_run.sh

ci:
	bash scripts/ci_checks.sh
