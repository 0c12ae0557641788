# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails and TopMetal1 straps, which are also the supply pins that the top level joins from
# TopMetal2. The core grid has no Metal5 straps: they run parallel to the rails and block the stacked
# vias from the rails to TopMetal1, and the TopMetal2 straps of the top level spread the
# current across the partition instead. Metal5 carries only the SRAM stripes below.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM supply pins run upright on Metal4: VDD! over the lowest 38.8 um of the macro, VDDARRAY!
# over its upper part from 45.5 um and VSS! over the full height. VDD stripes at 10 um and every 40 um
# from the macro's edge meet both VDD parts in either orientation, for the 64.36 um macros too.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 40.0 -offset 10.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
