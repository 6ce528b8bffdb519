# modes
# Sign-off reads func and shift. The router times layout, the default, which
# is func with scan_en free, to have the shift paths and the crossings
# repaired for hold as well.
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
if {$sdc_mode eq "func"} {
  # functional operation holds scan shift and the reset bypass off
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  # shift selects the scan inputs of every register and bypasses the reset synchronizers
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
  # the tester holds both resets inactive through shift
  set_case_analysis 1 [get_ports {rst_n axi_rst_n}]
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

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival axi_clk]

# stream, south edge
set stream_ports [get_ports st_*]
set_input_delay {*}$core_clock -max 3.6 $stream_ports
set_input_delay {*}$core_clock -min 0.0 $stream_ports

# chain and timebase, west in and east out
set edge_inputs [get_ports {chain_in_active chain_in_valid chain_in_data[*] chain_in_first chain_in_last chain_out_ready tb_pps_in}]
set edge_outputs [get_ports {chain_in_ready chain_out_active chain_out_valid chain_out_data[*] chain_out_first chain_out_last tb_pps_out}]
set_input_delay {*}$core_clock -max 4.0 $edge_inputs
set_input_delay {*}$core_clock -min 0.0 $edge_inputs
set_output_delay {*}$core_clock -max 4.0 $edge_outputs
set_output_delay {*}$core_clock -min 0.0 $edge_outputs

# AXI4-Lite, north edge
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$register_clock -max 6.4 $axi_inputs
set_input_delay {*}$register_clock -min 0.0 $axi_inputs
set_output_delay {*}$register_clock -max 6.4 $axi_outputs
set_output_delay {*}$register_clock -min 0.0 $axi_outputs

# scan, north edge
# The tester takes 8.0 ns of the 20 ns shift period on each side. In the
# functional modes the chain ends get the 4.0 ns of the chain ports.
if {$sdc_mode eq "shift"} {
  set scan_budget 8.0
} else {
  set scan_budget 4.0
}
set_input_delay {*}$core_clock -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]
# shift enable, timed for the router only
if {$sdc_mode eq "layout"} {
  set_input_delay {*}$core_clock -max 2.0 [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
}

# resets
if {$sdc_mode ne "shift"} {
  # Both resets assert asynchronously and are released through a synchronizer
  # of their own clock. The ports need a bound but no hold check.
  set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
  set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
}

# crossings between clk and axi_clk
if {$sdc_mode ne "shift"} {
  # Every crossing enters a two-flop synchronizer or carries a request or
  # response word that stays stable through the handshake. One core period
  # bounds it.
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks axi_clk]
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks axi_clk] -to [get_clocks clk]
}
if {$sdc_mode eq "func"} {
  # the clocks have no phase relation in operation, and hold between them is
  # no real check
  set_false_path -hold -from [get_clocks clk] -to [get_clocks axi_clk]
  set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks clk]
}

# data inputs of the scan flip-flops of one clock
proc scan_data_pins {clock mode} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock $clock -data_pins] {
    if {[get_property $pin lib_pin_name] ne "D"} continue
    set cell [get_cells -of_objects $pin]
    if {![string match sg13g2_sdf* [get_property $cell ref_name]]} continue
    # the exception below holds only where scan_en reaches the enable
    if {$mode eq "shift" && [sta::pin_sim_logic_value [get_pins [get_full_name $cell]/SCE]] ne "1"} {
      error "scan enable of [get_full_name $cell] is not held at 1 in shift"
    }
    lappend pins $pin
  }
  return $pins
}

if {$sdc_mode ne "func"} {
  # In shift every scan flip-flop takes its scan input, since SCE is held at
  # 1, but the cell's hold check on D is not conditioned on SCE as its setup
  # check is. Hold between the clocks into D is then no real check, as in
  # operation. The router's mode drops it too, so that no crossing is padded
  # for hold at a data input, where the pad would slow the core's own paths.
  foreach {from to} {clk axi_clk axi_clk clk} {
    set pins [scan_data_pins $to $sdc_mode]
    if {[llength $pins]} {
      # no hold between the clocks into a data input, as above
      set_false_path -hold -from [get_clocks $from] -to $pins
    }
  }
}
