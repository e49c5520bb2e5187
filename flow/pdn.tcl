# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the block's supply pins. Metal5 carries signals too, so its straps are sparse and
# narrow, in the middle of a row. Wider ones (1.4 um and up need two cuts) left rails near them without vias.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -spacing 2.58 -pitch 102.06 -offset 50.43
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# Three Metal5 pairs a macro, placed symmetrically so that in R0 and MX alike one VDD strap crosses the
# periphery's VDD! pins (the 39 um next to the pin edge) and two cross VDDARRAY!.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -spacing 2.0 -pitch 84.57 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
