source [file dirname [info script]]/setup.tcl
load_stage 2_pdn

# spare cells take their fixed places before any other cell
source $flow_dir/spares.tcl

# a first placement by wire length orders the scan chains and the reset tree
global_placement -skip_io -density $::env(PLACE_DENSITY)
source $flow_dir/scan_stitch.tcl
source $flow_dir/reset_tree.tcl
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
source $flow_dir/pins.tcl

# ports and the shift enable get their own drivers before timing placement
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  if {[llength [$net getITerms]] > 1} {
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -buffer_name ${port}_root
  }
}

# the placer's trial buffers are dropped, because kept they put dozens of
# inverters on every scan chain; the repairs below buffer instead
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage 3_place
flow_hook place
save_stage 3_place
