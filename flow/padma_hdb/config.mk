export DESIGN_NAME = padma_hdb
export DESIGN_NICKNAME = padma_hdb
export PLATFORM = ihp-sg13g2

export SDC_FILE = $(TOP_SDC)
export FUNC_SDC = $(TOP_SDC)
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)

# MACROS
# The kit's SRAMs, and the hardened partition by its abstract and timing views
export ADDITIONAL_LEFS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(PARTITION_VIEWS)/hdb_partition.lef
export ADDITIONAL_GDS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/gds/$(sram).gds) $(PARTITION_BUILD)/final/hdb_partition.gds
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
  $(PARTITION_VIEWS)/hdb_partition_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
  $(PARTITION_VIEWS)/hdb_partition_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
  $(PARTITION_VIEWS)/hdb_partition_typ.lib
export CORNERS = slow fast

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/padma_hdb/floorplan.tcl
export FLOORPLAN_UTILIZATION = 60
# The frozen die (doc/floorplan.rst). Between the partitions of each pair, the outer one's links
# climb to the Metal5 bands over the inner one, in a channel of at most 25 um on the 0.48 um grid
# (52 pitches). The channels beside the top logic keep 84 pitches.
export DIE_WIDTH = 5894.88
export PAIR_CHANNEL = 24.96
export PARTITION_CHANNEL = 40.32
export LINK_COLUMN_WIDTH = 100
# Placement keep-out along each partition's link edge (10 pitches)
export LINK_PIN_KEEPOUT = 4.8
# West of u_part0: the seed link's register slice, and a gap to the partition's edge
export SEED_COLUMN_WIDTH = 40
export SEED_COLUMN_GAP = 6
export MAKE_TRACKS = $(FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/common/fastroute.tcl
# Estimates with sign-off's corner capacitance and the LEF's via resistance
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/parasitics.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/padma_hdb/pins.tcl
export LANE_PIN_LAYER = Metal2
export SIDE_PIN_LAYER = Metal3
export NORTH_PIN_LAYER = Metal4
export NORTH_PIN_PITCH = 4

# MACRO PLACEMENT
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/padma_hdb/srams.tcl
# Keep-outs: 10 um on the SRAM's pin edge, which faces its pair's channel, for the wires into its pins,
# and on its west and east ends, where the channel's wires leave (with 2.2 um there, top run 42's
# estimates after its repairs had gcells up to 12 tracks short at the channels' west mouths, and top run
# 43's with 10 um up to 11); 2.2 um on its back edge, as in the partition (the kit's NWell spacing).
export SRAM_PIN_HALO = 10
export SRAM_END_HALO = $(SRAM_PIN_HALO)
export SRAM_HALO = 2.2
# An engine's channel carries about 1,070 wires out at its ends (run 12 at 80 um had 705 tracks)
export SRAM_CHANNEL = 125
export SRAM_BACK_GAP = 20
export MACRO_PLACE_HALO = $(SRAM_HALO) $(SRAM_HALO)
# Rows reach into the channels between the partitions, for the clock and reset buffers there.
export TAPCELL_TCL = $(FLOW_DIR)/common/rows.tcl
export ROW_HALO = 2

# SCAN
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export SCAN_CHAINS = 8
export SCAN_COLUMN_WIDTH = 20
export SCAN_START_SIDE = west

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/padma_hdb/pdn.tcl

# ROUTING
export MIN_ROUTING_LAYER = Metal2
# Detailed routing with a bound on its wall time, in seconds. With a bound the router spends the time
# on new starts while they gain: the CI trial's partition routed clean in 5 minutes and its top came to
# 1 violation in 10, where unbounded runs took 50 to 85 minutes (partition runs 14 and 15, top run 17).
export DETAILED_ROUTE_ARGS ?= -verbose 1 -drc_report_iter_step 5 -droute_time_limit 3600
export MAX_ROUTING_LAYER = TopMetal1

# GLOBAL ROUTING
# Overflow left after global routing is taken to detailed routing and failed by the route check.
# Timing is repaired after global routing, whose wires go round the candidate stores: in top run 14,
# without that repair, a net between two cells 210 um apart on either side of a store was routed
# 1,712 um long, and the routed top read -2.65 ns.
export SKIP_INCREMENTAL_REPAIR = 0
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion
# The step ends with a full route of the repaired netlist (flow/padma_hdb/global_route.tcl).
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/padma_hdb/global_route.tcl

# PLACEMENT
export PLACE_DENSITY = 0.66
export TNS_END_PERCENT = 100
# Hold into the SRAM inputs (up to 1.05 ns at the slow corner) is repaired with a margin.
export HOLD_SLACK_MARGIN = 0.1

# CLOCK TREES
# Leaves of eight sinks at most, for the kit's fanout limit of 8, which binds clock nets too. The tree
# builder spends skew on timing up to its bound: with 0.6 ns, top run 17's worst routed path (engine to
# road output, -1.219 ns) had its capture clock 0.64 ns ahead of its launch clock, and top run 16's own
# registers spread over 0.84 ns, which left the block's 0.8 ns no room for the partitions.
# Leaf clusters of at most 100 um and a slew aim at the register pins, since a gated engine slot's leaf
# spanned 450 um in top run 19 and gave two registers 210 ps of clock slew at the typical corner.
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 100 -max_sink_slew 0.19 -max_skew 0.3
# Core clock trunk: root at the pin, a branch to each partition, taps for the top's own tree
export PRE_CTS_TCL = $(FLOW_DIR)/padma_hdb/clock_trunk.tcl
export TRUNK_CLOCK_PORT = core_clk
export PARTITION_CLOCK_LATENCY = $(PARTITION_VIEWS)/core_clk_latency.txt
export TRUNK_BUFFER_CELL = sg13g2_buf_16
export TRUNK_DELAY_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2
export TRUNK_TOLERANCE = 0.04
export TRUNK_LATE_GATE = 0.2
export TRUNK_TAP_LAG = 0.1
export TRUNK_FANOUT = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/padma_hdb/post_cts.tcl
# After the tree, on a trial global route, every register of the block is brought to within
# CLOCK_SPREAD_AIM of the block's latest by delay cells in the trunk's branches and at clock gates
# (flow/padma_hdb/clock_spread_trial.tcl). The routed layout reads the spread wider than the trial route:
# on the committed flow's layout the top level's registers came 0.05 to 0.18 ns later after routing and
# the ECO (the road output's main register the most), and partition u_part0's pin 0.04 ns earlier.
export CLOCK_SPREAD_AIM = 0.5
export CLOCK_SPREAD_BUFFER = sg13g2_buf_4
export CLOCK_SPREAD_GATE_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export TRIAL_ROUTE_LAYERS = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)
# The kit's fanout limit, which clock nets keep too (flow/padma_hdb/post_cts.tcl)
export CLOCK_FANOUT_LIMIT = 8
# Read registers take their clock this long after their SRAM's (about 0.3 ns, with 0.1 ns of tolerance)
export SRAM_CLOCK_ADVANCE = 0.3
export SRAM_CLOCK_EARLY = 1
export SRAM_CLOCK_DELAY_CELL = sg13g2_dlygate4sd1_1
export FLOW_SDC = $(FLOW_DIR)/common/repair.sdc
# Port cells after the tree, as in the partition: each port's buffer beside its pin, outputs on buf_4,
# and an antenna diode at each input. Top run 29 left the held buffer of apb_prdata[3], a buf_1 that
# the placement's repair had put beside the APB bridge, 2.15 mm from its pin (373.5 fF at sign-off,
# limit 300 fF), where no later repair could touch it.
export PORT_OUTPUT_BUFFER = sg13g2_buf_4
export PORT_DIODE = sg13g2_antennanp

# FILL AND REPORTS
# The stock final report stops on a layout with shorts before the GDS is merged. Parasitics are
# extracted by the project's own final step instead, which reads such a layout too.
export RCX_RULES =
# Fill cells alone: the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
