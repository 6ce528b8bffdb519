source [file dirname [info script]]/setup.tcl
load_stage 4_cts 1

# cell pins crowd Metal2 and Metal3, so the router keeps spare tracks there
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file $results/reports/5_congestion.rpt -verbose

# routed wires run longer than placement's estimate: a bank's address pin
# reached 0.79 ns of slew against its 0.595 ns limit, so slew and
# capacitance are repaired again on global-route parasitics with a margin
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
# sign-off read 0.1 to 0.2 ns more setup slack than global route did on
# most paths, but 0.08 to 0.13 ns less on long input wires and weak drivers
# of heavy nets (run record "Static drop of release 2.0"), so the margin
# covers the release 1.1 figure of +0.705 ns plus that shortfall
repair_timing -setup -setup_margin 0.85
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -congestion_report_file $results/reports/5_congestion.rpt

filler_placement $fill_masters
global_connect
detailed_route -output_drc $results/reports/5_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# the lockup latches of clk move up their clock branch (lockup_clock.tcl),
# and the nets that they leave and join are routed again
source [file dirname [info script]]/lockup_clock.tcl
global_route -start_incremental
set lockup_nets [lockup_clocks]
foreach net $lockup_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $results/reports/5_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
check_antennas -report_file $results/reports/5_antennas.rpt

flow_hook route
save_stage 5_route
write_def $results/final.def

extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $results/5_route.spef
read_spef $results/5_route.spef
report_stage 5_route
