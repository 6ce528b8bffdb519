source [file dirname [info script]]/setup.tcl
load_stage 3_place

# the kit's fanout limit of 8 binds the leaves as well; options that only
# one router takes, such as a bound on skew, come from its hook
set ::cts_options {}
flow_hook cts
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 80 {*}$::cts_options

detailed_placement

# port budgets count from the mean clock arrival, known only now
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $results/reports/4_cts_skew.rpt
report_clock_latency > $results/reports/4_cts_latency.rpt

# placement's wires read about 0.5 ns worse than the routed ones, so the
# margin is small here and larger at global route
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_stage 4_cts
flow_hook cts_done
save_stage 4_cts
