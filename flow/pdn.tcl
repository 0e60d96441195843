# Power grid: Metal1 rails, Metal5 straps over the SRAMs, TopMetal1 straps up

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The TopMetal1 straps are the block's supply pins, so the chip grid on
# TopMetal2 can drop onto them anywhere along the block.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 75.6 -spacing 34.8 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The macros bring VDD!, VDDARRAY! and VSS! up on Metal4 columns, VDD! only
# within 38.8 um of the pin edge. Metal5 straps 15.12 um apart cross every
# column several times and carry it up to TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -halo {2 2} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 15.12 -spacing 5.76 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
