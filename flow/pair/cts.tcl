source [file dirname [info script]]/setup.tcl
load_stage 3_place

# each copy brings its own tree, so the pair drives two clock pins of each
# clock; options that only one router takes come from its hook
set ::cts_options {}
flow_hook cts
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {*}$::cts_options

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

report_stage 4_cts
flow_hook cts_done
save_stage 4_cts
