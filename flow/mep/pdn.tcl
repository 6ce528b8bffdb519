source [file dirname [info script]]/setup.tcl
load_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and the TopMetal1 straps that the chip grid meets from TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 15.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps across the banks, where VDD!, VDDARRAY! and VSS! stand upright
# on Metal4; VDD! reaches only the pin edge, so at least two VDD straps must
# cross that 47 um (ring) or 38.8 um (field) deep strip in either orientation
define_pdn_grid -name banks -macro -cells [list $ring_bank $field_bank] -starts_with POWER
add_pdn_stripe -grid banks -layer Metal5 -width 3.0 -pitch 30.0 -offset 5.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

flow_hook pdn
save_stage 2_pdn
