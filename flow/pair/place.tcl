source [file dirname [info script]]/setup.tcl
load_stage 2_pdn

buffer_ports -inputs -outputs
global_placement -skip_io -density 0.5
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

report_stage 3_place
flow_hook place
save_stage 3_place
