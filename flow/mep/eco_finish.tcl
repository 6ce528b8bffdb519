source [file dirname [info script]]/setup.tcl
read_def $results/final.def
save_stage 5_route

# timing of the spliced layout, with the ECO's constraints after the base's
set ::clock_tree_built 1
read_constraints
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $results/5_route.spef
read_spef $results/5_route.spef
report_stage 5_route

source $::env(EDITS)
set report $results/reports/5_eco.rpt
set output [open $report w]
close $output
set cells [lsort -unique [lmap edit $eco_edits {lindex $edit 0}]]
foreach name $cells {
  report_checks -through [get_pins -quiet $name/*] -path_delay max -corner slow >> $report
  report_checks -through [get_pins -quiet $name/*] -path_delay min -corner fast >> $report
}
with_output_to_variable setup {report_checks -through [get_pins -quiet [lmap name $cells {expr {"$name/*"}}]] -path_delay max -corner slow -format end}
with_output_to_variable hold {report_checks -through [get_pins -quiet [lmap name $cells {expr {"$name/*"}}]] -path_delay min -corner fast -format end}
puts "eco finish: paths through the edited cells"
puts $setup
puts $hold
