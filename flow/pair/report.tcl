source [file dirname [info script]]/setup.tcl

# the routed pair at one corner, with its extracted parasitics
read_db $results/5_route.odb
read_spef $results/5_route.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
routing_layers

report_stage 5_route_[lindex $corners 0]
