source [file dirname [info script]]/setup.tcl
load_stage 3_place

# Metal2 straps join the via stacks of each TopMetal1 column (grid.tcl). They
# go in after placement, where the fixed cells (spares, the reset tree) are
# known, and the placer then moves the cells whose pins they cover before the
# tree is built.
source [file dirname [info script]]/grid.tcl
stitch_columns 1.0
detailed_placement
check_placement -verbose

# the kit's fanout limit of 8 binds the leaves as well; options that only
# one router takes, such as a bound on skew, come from its hook
set ::cts_options {}
# The banks' clock pins are built 0.35 ns ahead of the registers' clock,
# which the router's hook has the tree build as skew: a bank's read data
# (about 7 ns at slow) reaches its read register in the same cycle, and
# without the lead the tree put some banks later than the registers that
# read them (run record "Static drop of release 2.0")
set bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach port {A_CLK B_CLK} {
    if {[$inst findITerm $port] ne "NULL"} { lappend bank_clock_pins [get_pins [$inst getName]/$port] }
  }
}
puts "tree: [llength $bank_clock_pins] bank clock pins 0.35 ns ahead"
set_clock_latency -0.35 $bank_clock_pins
set ::pin_latencies_built 1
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
