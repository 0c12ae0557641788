export DESIGN_NAME = hdb_partition
export DESIGN_NICKNAME = hdb_partition
export PLATFORM = ihp-sg13g2

export SDC_FILE = $(PARTITION_SDC)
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
export FLOORPLAN_HEIGHT = $(PARTITION_HEIGHT)
export FLOORPLAN_MARGIN = 5
export FLOORPLAN_UTILIZATION = 62
export MAKE_TRACKS = $(FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/common/fastroute.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/hdb_partition/pins.tcl
export LANE_PIN_PITCH = 4
export LINK_PIN_LAYER = Metal3
export LANE_PIN_LAYER = Metal2

# MACRO PLACEMENT
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/hdb_partition/macros.tcl
export SRAM_HALO = 10
export SRAM_CHANNEL = 80
export SRAM_BACK_GAP = 10
export SRAM_COLUMN_GAP = 40
export LOOKUP_COLUMN_WIDTH = 230
export MACRO_PLACE_HALO = $(SRAM_HALO) $(SRAM_HALO)
export TAPCELL_TCL = $(FLOW_DIR)/common/rows.tcl
export ROW_HALO = $(SRAM_HALO)

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/hdb_partition/pdn.tcl

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hdb_partition/bands.tcl

# PLACEMENT
export PLACE_DENSITY = 0.68
export TNS_END_PERCENT = 100
# Hold into the SRAM inputs (up to 1.05 ns at the slow corner) is repaired with a margin.
export HOLD_SLACK_MARGIN = 0.1

# CLOCK TREES
# Leaves of eight sinks at most, for the kit's fanout limit of 8, which binds clock nets too.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.4
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
export FLOW_SDC = $(PARTITION_SDC)
