export DESIGN_NAME = padma_hdb
export DESIGN_NICKNAME = padma_hdb
export PLATFORM = ihp-sg13g2

export SDC_FILE = $(TOP_SDC)
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)

# MACROS
# The kit's SRAMs, and the hardened partition by its abstract and timing views
export ADDITIONAL_LEFS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(PARTITION_VIEWS)/hdb_partition.lef
export ADDITIONAL_GDS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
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
export PARTITION_CHANNEL = 20
export LINK_COLUMN_WIDTH = 100
export MAKE_TRACKS = $(FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/common/fastroute.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/padma_hdb/pins.tcl
export LANE_PIN_LAYER = Metal2
export SIDE_PIN_LAYER = Metal3
export NORTH_PIN_LAYER = Metal4
export NORTH_PIN_PITCH = 4

# MACRO PLACEMENT
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/padma_hdb/srams.tcl
export SRAM_HALO = 10
export SRAM_CHANNEL = 80
export SRAM_BACK_GAP = 20
export MACRO_PLACE_HALO = $(SRAM_HALO) $(SRAM_HALO)
# Rows reach into the channels between the partitions, for the clock and reset buffers there.
export TAPCELL_TCL = $(FLOW_DIR)/common/rows.tcl
export ROW_HALO = 2

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/padma_hdb/pdn.tcl

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# PLACEMENT
export PLACE_DENSITY = 0.66
export TNS_END_PERCENT = 100
# Hold into the SRAM inputs (up to 1.05 ns at the slow corner) is repaired with a margin.
export HOLD_SLACK_MARGIN = 0.1

# CLOCK TREES
# Leaves of eight sinks at most, for the kit's fanout limit of 8, which binds clock nets too.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.6
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
export FLOW_SDC = $(TOP_SDC)
