source [file dirname [info script]]/setup.tcl
load_stage 5_route 1
set corner [lindex $corners 0]
set views $::env(VIEWS_DIR)
file mkdir $views

# a driving cell on the ports would be counted into every arc of the model
set_input_transition 0 [all_inputs]
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $results/6_views_$corner.spef
read_spef $results/6_views_$corner.spef
write_timing_model -corner $corner -library_name addax_mep_$corner $views/addax_mep_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/addax_mep.lef
}
