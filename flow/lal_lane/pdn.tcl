# supplies, SRAM pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rows: Metal1 rails stacked straight up to TopMetal1 stripes, which
# are also the lane's supply pins for the top's TopMetal2
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_connect -grid lane -layers {Metal1 TopMetal1}

# SRAMs: horizontal Metal5 straps across the upright Metal4 pins of VDD!,
# VDDARRAY! and VSS!, joined to the TopMetal1 stripes above. The pitch
# puts six pairs over the 137 um height, so the VDDARRAY! pins, which
# cover only 84 um of it, still meet four.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_256x(32|16)_c2_bm_bist} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 21.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
