# modes, as for the macro
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
} else {
  set sdc_mode layout
}
if {$sdc_mode ni {func shift layout}} {
  error "unknown constraint mode $sdc_mode"
}

# clocks
if {$sdc_mode eq "shift"} {
  create_clock -name clk -period 20.0 [get_ports clk]
  create_clock -name axi_clk -period 20.0 [get_ports axi_clk]
} else {
  create_clock -name clk -period 8.0 [get_ports clk]
  create_clock -name axi_clk -period 16.0 [get_ports axi_clk]
}
set_clock_uncertainty -setup 0.24 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk axi_clk}]

# test controls
set resets [get_ports {west_rst_n east_rst_n axi_rst_n}]
if {$sdc_mode eq "func"} {
  # functional operation holds scan shift and the reset bypass off
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  # shift selects the scan inputs of every register and bypasses the reset synchronizers
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
  # the tester holds every reset inactive through shift
  set_case_analysis 1 $resets
} else {
  # the layout is built for functional operation with the reset synchronizers in use
  set_case_analysis 0 [get_ports test_mode]
}

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every budget is the macro's own less 0.4 ns, which the port buffer and the
# wire across the margin ring may take before the macro pin.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival axi_clk]

# stream of each copy, south edge
set stream_ports [get_ports {west_st_* east_st_*}]
set_input_delay {*}$core_clock -max 3.2 $stream_ports
set_input_delay {*}$core_clock -min 0.0 $stream_ports

# chain and timebase, into u_west and out of u_east
set edge_inputs [get_ports {chain_in_active chain_in_valid chain_in_data[*] chain_in_first chain_in_last chain_out_ready tb_pps_in}]
set edge_outputs [get_ports {chain_in_ready chain_out_active chain_out_valid chain_out_data[*] chain_out_first chain_out_last tb_pps_out}]
set_input_delay {*}$core_clock -max 3.6 $edge_inputs
set_input_delay {*}$core_clock -min 0.0 $edge_inputs
set_output_delay {*}$core_clock -max 3.6 $edge_outputs
set_output_delay {*}$core_clock -min 0.0 $edge_outputs

# AXI4-Lite of each copy, north edge
set axi_inputs {}
set axi_outputs {}
foreach copy {west east} {
  foreach name {awvalid awaddr[*] awprot[*] wvalid wdata[*] wstrb[*] bready arvalid araddr[*] arprot[*] rready} {
    lappend axi_inputs ${copy}_s_axi_$name
  }
  foreach name {awready wready bvalid bresp[*] arready rvalid rdata[*] rresp[*]} {
    lappend axi_outputs ${copy}_s_axi_$name
  }
}
set axi_inputs [get_ports $axi_inputs]
set axi_outputs [get_ports $axi_outputs]
set_input_delay {*}$register_clock -max 6.0 $axi_inputs
set_input_delay {*}$register_clock -min 0.0 $axi_inputs
set_output_delay {*}$register_clock -max 6.0 $axi_outputs
set_output_delay {*}$register_clock -min 0.0 $axi_outputs

# scan of each copy, north edge
if {$sdc_mode eq "shift"} {
  set scan_budget 7.6
} else {
  set scan_budget 3.6
}
set scan_inputs [get_ports {west_scan_in[*] east_scan_in[*]}]
set scan_outputs [get_ports {west_scan_out[*] east_scan_out[*]}]
set_input_delay {*}$core_clock -max $scan_budget $scan_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_inputs
set_output_delay {*}$core_clock -max $scan_budget $scan_outputs
set_output_delay {*}$core_clock -min 0.0 $scan_outputs
# shift enable, timed for the router only
if {$sdc_mode eq "layout"} {
  set_input_delay {*}$core_clock -max 1.6 [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
}

# resets
if {$sdc_mode ne "shift"} {
  # Every reset asserts asynchronously and is released through a synchronizer
  # inside its copy. The ports need a bound but no hold check.
  set_max_delay 7.6 -ignore_clock_latency -from $resets
  set_false_path -hold -from $resets
}
