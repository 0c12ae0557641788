# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 straps run across the whole die and are the supply pins. They stay at most 5 um wide, so
# the wide-metal spacing rule of TopMetal2 (TM2.bR) never applies. TopMetal1 straps and Metal1 rails
# serve the top logic and the channels. The partitions close TopMetal1 over their own area.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 50.0 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITION GRID
# Each partition brings its supply pins on TopMetal1, and the TopMetal2 straps join them where they
# cross.
define_pdn_grid -name partition -macro -cells {hdb_partition} -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# SRAM GRID
# As in the partition: Metal5 stripes over the Metal4 supply pins, VDD first, so that they meet VDD!
# and VDDARRAY! in either orientation.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 40.0 -offset 10.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
