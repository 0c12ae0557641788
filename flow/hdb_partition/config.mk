export DESIGN_NAME = hdb_partition
export DESIGN_NICKNAME = hdb_partition
export PLATFORM = ihp-sg13g2

export SDC_FILE = $(PARTITION_SDC)
export FUNC_SDC = $(PARTITION_SDC)
export SYNTH_NETLIST_FILES = $(PARTITION_NETLIST)

# MACROS
export ADDITIONAL_LEFS = $(foreach sram,$(PARTITION_SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(PARTITION_SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(PARTITION_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(PARTITION_SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(PARTITION_SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/hdb_partition/floorplan.tcl
# The frozen outline (doc/floorplan.rst)
export DIE_WIDTH = 1054.56
export FLOORPLAN_HEIGHT = $(PARTITION_HEIGHT)
export FLOORPLAN_MARGIN = 5
export FLOORPLAN_UTILIZATION = 62
export MAKE_TRACKS = $(FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/common/fastroute.tcl
# Estimates with sign-off's corner capacitance and the LEF's via resistance
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/parasitics.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/hdb_partition/pins.tcl
export LANE_PIN_PITCH = 4
export LINK_PIN_LAYER = Metal3
export LANE_PIN_LAYER = Metal2

# MACRO PLACEMENT
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/hdb_partition/macros.tcl
# Keep-outs: 10 um on the SRAM's pin edge, for the channel's wires into its pins; 2.2 um on its other
# edges. The SRAM's NWell reaches its edges, and a row's NWell reaches 0.39 um past the row, so 2.2 um
# keeps the kit's 1.8 um between NWells of different nets (NW.b1). Metal needs less.
export SRAM_PIN_HALO = 10
export SRAM_END_HALO = $(SRAM_HALO)
export SRAM_HALO = 2.2
# A channel carries about 190 wires of its SRAM out at its east end, on Metal3 and Metal5.
export SRAM_CHANNEL = 100
# Logic on both sides of the SRAM rows, so that every channel opens at both ends
export SRAM_WEST_GAP = 120
export SRAM_READ_DEPTH = 24
export LOOKUP_COLUMN_WIDTH = 120
export MACRO_PLACE_HALO = $(SRAM_HALO) $(SRAM_HALO)
export TAPCELL_TCL = $(FLOW_DIR)/common/rows.tcl
export ROW_HALO = $(SRAM_HALO)

# SCAN
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export SCAN_CHAINS = 2
export SCAN_COLUMN_WIDTH = 20
export SCAN_START_SIDE = east

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/hdb_partition/pdn.tcl

# ROUTING
export MIN_ROUTING_LAYER = Metal2
# Detailed routing with a bound on its wall time, in seconds. With a bound the router spends the time
# on new starts while they gain: the CI trial's partition routed clean in 5 minutes and its top came to
# 1 violation in 10, where unbounded runs took 50 to 85 minutes (partition runs 14 and 15, top run 17).
export DETAILED_ROUTE_ARGS ?= -verbose 1 -drc_report_iter_step 5 -droute_time_limit 3600
# Before routing, the partition's estimates take the LEF's resistance of Cont and Via1 only, and the
# platform's for the upper vias, as the flow did up to partition run 26. With every via counted, the
# repairs before routing crowded the channels' ends (230 gcell edges short after global routing), and
# detailed routing stopped at 75 violations in two CI trials. The ECO, the final extraction and the
# views count every via. Keep in step with PARTITION_ESTIMATE_VIA_LAYERS in the Makefile.
export ESTIMATE_VIA_LAYERS = Cont Via1
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hdb_partition/bands.tcl
# A few gcells stay a track short after global routing, which detailed routing resolves. Overflow
# left at the end is failed by the route check.
# Setup and hold are repaired after the clock tree, and again after global routing, with the routes'
# own parasitics. Nets between channels go round the SRAM rows' ends, which only the global routes
# show: in partition run 23 a bank read register drove 508 fF extracted where placement estimated a
# fraction of that, and setup came to -2.007 ns. With the repair after global routing, run 24 read
# -0.854 ns there and -0.794 ns extracted, with no gcell edge short of tracks.
export SKIP_INCREMENTAL_REPAIR = 0
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion

# PLACEMENT
export PLACE_DENSITY = 0.68
export TNS_END_PERCENT = 100
# Hold into the SRAM inputs (up to 1.05 ns at the slow corner) is repaired with a margin.
export HOLD_SLACK_MARGIN = 0.1

# CLOCK TREES
# Leaves of eight sinks at most, for the kit's fanout limit of 8, which binds clock nets too. A leaf
# spans at most 100 um, less than an SRAM row with its halos: in partition run 25 a leaf took sinks
# on both sides of bank 0's row, and its wire round the row's end left 182 ps of slew at typical.
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 100 -max_skew 0.4
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
# Clock delays planned from a routed layout (make useful-skew-list), put in once the tree stands when this
# names the list; empty, none are. The committed list was made from partition run 36's routed database,
# the current RTL but for the deskew buffer's arrival number, whose registers it leaves out.
export USEFUL_SKEW_LIST = $(FLOW_DIR)/hdb_partition/useful_skew.txt
# Each register's clock stays within 0.32 ns of the earliest register's on the tree that the layout
# builds, read on a trial global route of the tree. The trial route reads a planned branch early where
# its routed wires go round an SRAM row: on partition run 47 it read lookup port 1's planned registers
# 0.26 ns before the routed layout and the earliest registers 0.10 ns before, so the bound leaves 0.16 ns
# for that and 0.02 ns to the partition's skew limit of 0.5 ns. After routing, the ECO bounds the planned
# registers again (PARTITION_SKEW_MAX in the Makefile). The cells' delays are their slow-corner delays
# before one register's clock pin, as the make flow's PARTITION_SKEW_CELLS gives them.
export USEFUL_SKEW_MAX = 0.32
export USEFUL_SKEW_CELLS = sg13g2_buf_1 0.12 sg13g2_buf_2 0.145 sg13g2_buf_4 0.175 sg13g2_dlygate4sd1_1 0.23 sg13g2_dlygate4sd2_1 0.31
# Then clock gates whose registers come more than CLOCK_GATE_SKEW before the latest register, and
# before every free one, get a cell of that list at their output. Both bounds read the core_clk
# arrivals on a trial global route with the routing stage's settings (flow/common/clock_balance.tcl).
export CLOCK_GATE_SKEW = 0.37
export CLOCK_TRIAL_CLOCK = core_clk
export TRIAL_ROUTE_LAYERS = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)
export TRIAL_ROUTE_SCRIPTS = $(FASTROUTE_TCL) $(PRE_GLOBAL_ROUTE_TCL)
# Port cells after the tree: each port's buffer beside its pin, outputs on buf_4 (1.2 pF, against the
# 345 fF that top run 19 hung on a partition pin), and an antenna diode at each input.
export PORT_OUTPUT_BUFFER = sg13g2_buf_4
export PORT_DIODE = sg13g2_antennanp
# Read registers take their clock this long after their SRAM's (about 0.3 ns, with 0.1 ns of tolerance)
export SRAM_CLOCK_ADVANCE = 0.3
export SRAM_CLOCK_DELAY_CELL = sg13g2_dlygate4sd1_1
export FLOW_SDC = $(FLOW_DIR)/common/repair.sdc

# FILL AND REPORTS
# Fill cells alone: the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
