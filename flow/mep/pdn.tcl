source [file dirname [info script]]/setup.tcl
load_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
source [file dirname [info script]]/grid.tcl
supply_grid 0

check_power_grid -net VDD
check_power_grid -net VSS

flow_hook pdn
save_stage 2_pdn
