# release 2.1, read after the base constraints in shift

# The PPS seen register is a spare flip-flop, found as the one whose clock
# pin is not tied. It sits in no scan chain, and its one load, the read-back
# into rsp_rdata[3], is not captured while scan_en is 1. Its clear comes
# from axi_clk registers, and the base constraints drop hold between the
# clocks only into scan flip-flops, so in shift, where both clocks run in
# phase, hold from axi_clk into its data input is no real check either.
set pps_seen_data {}
foreach cell [get_cells -quiet spare_*_flop] {
  if {[sta::pin_sim_logic_value [get_pins [get_full_name $cell]/CLK]] ni {0 1}} {
    lappend pps_seen_data [get_pins [get_full_name $cell]/D]
  }
}
if {[llength $pps_seen_data] != 1} {
  error "[llength $pps_seen_data] spare flip-flops are clocked, one is expected"
}
if {$sdc_mode eq "shift"} {
  set_false_path -hold -from [get_clocks axi_clk] -to $pps_seen_data
}
