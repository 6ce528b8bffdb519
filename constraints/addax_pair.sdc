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
set ::early_derate 0.95
set ::late_derate 1.05
set_timing_derate -early $::early_derate -cell_delay
set_timing_derate -late $::late_derate -cell_delay
set_timing_derate -early $::early_derate -net_delay
set_timing_derate -late $::late_derate -net_delay

# port budgets
# Every budget is the macro's own less 0.4 ns, which the port buffer and the
# wire across the margin ring may take before the macro pin.
source /opt/signoff/sdc.tcl

# The pair has no register of its own, and the helper leaves the copies out
# of the mean arrival. Behind the tree, budgets count from the copy's clock
# pin plus the copy's own mean arrival at its registers, which the macro's
# views give beside each model, derated as the pair's own tree is. With ideal
# clocks the timer already puts the copies' registers at the edge.
proc copy_clock_file {clock kind} {
  set views build/addax_mep/views
  if {[info exists ::env(VIEWS_DIR)]} {
    set views $::env(VIEWS_DIR)
  }
  set files {}
  set libraries [sta::liberty_library_iterator]
  while {[$libraries has_next]} {
    set library [$libraries next]
    if {[string match addax_mep_* [$library name]]} {
      lappend files $views/[$library name].clocks
    }
  }
  $libraries finish
  # the tree inside a copy differs by corner, and a delay has one value
  if {[llength $files] != 1} {
    error "the copies' clock arrival needs one model of addax_mep, not [llength $files]: time one corner a session"
  }
  set channel [open [lindex $files 0]]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {[string match #* $line]} continue
    if {$kind eq "mean" && [llength $line] == 2 && [lindex $line 0] eq $clock} {
      return [lindex $line 1]
    }
    if {$kind eq "reset" && [llength $line] == 3 && [lindex $line 0] eq "reset" && [lindex $line 1] eq $clock} {
      return [lindex $line 2]
    }
  }
  error "no $kind arrival of $clock in [lindex $files 0]"
}
proc copy_mean_arrival {clock} {
  return [copy_clock_file $clock mean]
}

array unset ::copy_clocks
proc copy_clock {clock copy} {
  if {[info exists ::copy_clocks($clock,$copy)]} {
    return $::copy_clocks($clock,$copy)
  }
  set words [at_mean_arrival $clock]
  set inside 0.0
  if {[llength $words] == 2 && [[lindex [get_clocks $clock] 0] is_propagated]} {
    set inside [copy_mean_arrival $clock]
    lappend words -reference_pin [get_pins $copy/$clock]
  }
  set ::copy_clocks($clock,$copy) [list $words $inside]
}

proc budget {way clock copy ports delay} {
  lassign [copy_clock $clock $copy] words inside
  set early_inside [expr {$inside * $::early_derate}]
  set late_inside [expr {$inside * $::late_derate}]
  if {$way eq "input"} {
    set_input_delay {*}$words -max [expr {$late_inside + $delay}] $ports
    set_input_delay {*}$words -min $early_inside $ports
  } else {
    set_output_delay {*}$words -max [expr {$delay - $early_inside}] $ports
    set_output_delay {*}$words -min [expr {-$late_inside}] $ports
  }
}

# stream of each copy, south edge
foreach copy {west east} {
  budget input clk u_$copy [get_ports ${copy}_st_*] 3.2
}

# chain and timebase, into u_west and out of u_east
budget input clk u_west [get_ports {chain_in_active chain_in_valid chain_in_data[*] chain_in_first chain_in_last tb_pps_in}] 3.6
budget output clk u_west [get_ports chain_in_ready] 3.6
budget input clk u_east [get_ports chain_out_ready] 3.6
budget output clk u_east [get_ports {chain_out_active chain_out_valid chain_out_data[*] chain_out_first chain_out_last tb_pps_out}] 3.6

# AXI4-Lite of each copy, north edge
foreach copy {west east} {
  set inputs {}
  foreach name {awvalid awaddr[*] awprot[*] wvalid wdata[*] wstrb[*] bready arvalid araddr[*] arprot[*] rready} {
    lappend inputs ${copy}_s_axi_$name
  }
  set outputs {}
  foreach name {awready wready bvalid bresp[*] arready rvalid rdata[*] rresp[*]} {
    lappend outputs ${copy}_s_axi_$name
  }
  budget input axi_clk u_$copy [get_ports $inputs] 6.0
  budget output axi_clk u_$copy [get_ports $outputs] 6.0
}

# scan of each copy, north edge
if {$sdc_mode eq "shift"} {
  set scan_budget 7.6
} else {
  set scan_budget 3.6
}
foreach copy {west east} {
  budget input clk u_$copy [get_ports ${copy}_scan_in*] $scan_budget
  budget output clk u_$copy [get_ports ${copy}_scan_out*] $scan_budget
}
# shift enable, timed for the router only
if {$sdc_mode eq "layout"} {
  budget input clk u_west [get_ports scan_en] 1.6
}

# resets
if {$sdc_mode ne "shift"} {
  # Every reset asserts asynchronously and is released through synchronizers
  # of both clocks inside its copy. The ports need a bound but no hold check.
  # A model keeps the tree inside the copy in its arcs, where
  # -ignore_clock_latency does not reach, so each clock's bound is cut by the
  # early clock arrival at the synchronizer that binds the arc, which the
  # views give beside the mean. Flat, or with ideal clocks, nothing is cut.
  foreach clock {clk axi_clk} {
    set cut 0.0
    if {[lindex [copy_clock $clock u_west] 1] != 0.0} {
      set cut [copy_clock_file $clock reset]
    }
    set_max_delay [expr {7.6 - $cut}] -ignore_clock_latency -from $resets -to [get_clocks $clock]
  }
  set_false_path -hold -from $resets
}
