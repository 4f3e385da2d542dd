# supply nets
# The SRAMs' array supply VDDARRAY! joins VDD; the partition has one supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell grid: Metal1 rails under TopMetal1 straps, which are the block pins
# Metal1 and Metal5 both run horizontally, so the rails take their vias straight from TopMetal1.
# Metal5 straps between the TopMetal1 pins would only join pins that the top already joins,
# so Metal5 stays free for signals outside the macros.
define_pdn_grid -name stripe -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid stripe -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid stripe -layer TopMetal1 -width 4.0 -pitch 50.16 -offset 12.0 -spacing 21.08
add_pdn_connect -grid stripe -layers {Metal1 TopMetal1}

# SRAM grid: the macros' supply pins run upright on Metal4, so Metal5 straps cross them
# Each Metal5 pair spans 18.9 um, five rows, and repeats every ten rows.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -voltage_domains CORE -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 37.8 -offset 2.68 -spacing 16.7
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
