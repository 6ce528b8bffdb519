source [file dirname [info script]]/setup.tcl
load_stage 3_place

# the kit's fanout limit of 8 binds the leaves as well; options that only
# one router takes, such as a bound on skew, come from its hook
set ::cts_options {}
flow_hook cts
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 80 {*}$::cts_options

# the tree builder gives each bank a leaf of its own on a shorter branch than
# the registers' (1.47 to 1.62 ns against 1.86 to 2.08 ns at slow), and its
# skew bound counts only the registers: one buffer in front of each bank's
# clock pins brings them towards the registers. A two-port bank can have its
# two clock pins on different leaves, so each leaf net gets its own buffer.
set bank_index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set leaves [dict create]
  foreach port {A_CLK B_CLK} {
    set iterm [$inst findITerm $port]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict lappend leaves [[$iterm getNet] getName] [get_pins [$inst getName]/$port]
    }
  }
  dict for {leaf pins} $leaves {
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -buffer_name bank_clk_buf_$bank_index -net_name bank_clk_$bank_index
    incr bank_index
  }
}
detailed_placement

# port budgets count from the mean clock arrival, known only now
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $results/reports/4_cts_skew.rpt
report_clock_latency > $results/reports/4_cts_latency.rpt

repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_stage 4_cts
flow_hook cts_done
save_stage 4_cts
