set view $::env(VIEW)
set out $::env(OUT_DIR)
set corners {slow fast}
set views {flat models}

# a model may stray from the flat timing by the 50 ps that the Addax-MEP
# integration manual, section Hand-off views, allows at each port
set tolerance 0.05

proc read_results {file} {
  set results {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 4} {
      lassign $line category group side slack
      dict set results [list $category $group $side] $slack
    }
  }
  close $channel
  return $results
}

if {$view eq "compare"} {
  set failed 0
  foreach corner $corners {
    foreach one $views {
      set file $out/${one}_$corner.txt
      if {![file exists $file]} {
        puts "FAIL $one timing at $corner: no results in $file"
        incr failed
        set results($one) {}
        continue
      }
      set results($one) [read_results $file]
      if {![dict size $results($one)]} {
        puts "FAIL $one timing at $corner: $file holds no slack"
        incr failed
      }
    }

    puts "\n$corner corner, slack in ns"
    puts [format "%-8s %-10s %-6s %9s %9s %9s" paths group check flat models models-flat]
    foreach key [lsort [dict keys $results(flat)]] {
      lassign $key category group side
      set flat [dict get $results(flat) $key]
      set verdict ""
      if {$flat < 0} {
        set verdict "flat timing fails"
      }
      if {[dict exists $results(models) $key]} {
        set models [dict get $results(models) $key]
        set apart [expr {$models - $flat}]
        if {abs($apart) > $tolerance} {
          set verdict [string trimleft "$verdict, models off by more than $tolerance ns" ", "]
        }
        puts [format "%-8s %-10s %-6s %9.3f %9.3f %9.3f %s" $category $group $side $flat $models $apart $verdict]
      } else {
        if {$category ne "all"} {
          set verdict [string trimleft "$verdict, no such paths in the models" ", "]
        }
        puts [format "%-8s %-10s %-6s %9.3f %9s %9s %s" $category $group $side $flat - - $verdict]
      }
      if {$verdict ne ""} {
        incr failed
      }
    }
    foreach key [lsort [dict keys $results(models)]] {
      if {![dict exists $results(flat) $key]} {
        puts "[join $key] appears in the models only"
        incr failed
      }
    }
  }
  puts ""
  if {$failed} {
    puts "FAIL flat timing of the pair: $failed faults"
    exit 1
  }
  puts "PASS flat timing of the pair"
  exit 0
}

set corner $::env(CORNER)

# a session that stops early leaves no results behind
file mkdir $out
file delete $out/${view}_$corner.txt

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views_dir $::env(VIEWS_DIR)
set mep $::env(MEP_PNR)
set pair $::env(PAIR_PNR)
set banks {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set corner_views {
  slow {1p08V_125C 1p08V_125C}
  fast {1p32V_m40C 1p32V_m55C}
}
lassign [dict get $corner_views $corner] cell_view bank_view

# the platform's copy of a bank view first, as the macro's flow reads it
proc bank_view {kind name} {
  foreach folder [list $::platform/$kind $::kit/sg13g2_sram/$kind] {
    if {[file exists $folder/$name]} {
      return $folder/$name
    }
  }
  error "no view $name"
}

# design, libraries and parasitics
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_${corner}_$cell_view.lib
if {$view eq "flat"} {
  foreach bank $banks {
    read_lef [bank_view lef $bank.lef]
    read_liberty [bank_view lib ${bank}_${corner}_$bank_view.lib]
  }
  read_verilog $mep/5_route.v
} else {
  read_lef $views_dir/addax_mep.lef
  read_liberty $views_dir/addax_mep_$corner.lib
}
read_verilog $pair/5_route.v
if {$view eq "flat"} {
  link_design -hier addax_pair
} else {
  link_design addax_pair
}

read_spef $pair/5_route.spef
if {$view eq "flat"} {
  read_spef -path u_west $::env(COPY_SPEF)
  read_spef -path u_east $::env(COPY_SPEF)
}

# the pair's functional constraints, behind the clock trees
set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The pair's constraints know no path between the clocks, since the models
# hide them. The macro bounds every crossing by one core period.
if {$view eq "flat"} {
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks axi_clk]
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks axi_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks axi_clk]
  set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks clk]
}

# worst slack by path group, from a report by endpoint
proc worst {side args} {
  with_output_to_variable text [list report_checks -path_delay $side -group_path_count 1 -format end -digits 3 {*}$args]
  set found {}
  set group ""
  foreach line [split $text \n] {
    if {[regexp {group (.+)$} $line -> group]} continue
    if {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
      dict set found $group $slack
      set group ""
    }
  }
  return $found
}

# the two copies' registers, or their models
proc registers {copy kind} {
  set pins {}
  foreach pin [all_registers -$kind] {
    if {[string match $copy/* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

set categories [dict create \
  inputs [list -from [all_inputs -no_clocks]] \
  outputs [list -to [all_outputs]] \
  west_east [list -from [registers u_west clock_pins] -to [registers u_east data_pins]] \
  east_west [list -from [registers u_east clock_pins] -to [registers u_west data_pins]]]
if {$view eq "flat"} {
  dict set categories all {}
}

set channel [open $out/${view}_$corner.txt w]
dict for {category filter} $categories {
  foreach {side check} {max setup min hold} {
    set found {}
    dict for {group slack} [worst $side {*}$filter] {
      # a reset meets a recovery check in the flat design and a setup arc in a model
      if {$category ne "all" && $group in {asynchronous {path delay}}} {
        set group reset
      }
      if {![dict exists $found $group] || $slack < [dict get $found $group]} {
        dict set found $group $slack
      }
    }
    dict for {group slack} $found {
      puts $channel [list $category $group $check $slack]
    }
  }
}
close $channel

# paths for the record
set report $out/${view}_$corner.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $report
dict for {category filter} $categories {
  puts "$view $corner $category"
  report_checks -path_delay max -format end {*}$filter
  report_checks -path_delay min -format end {*}$filter
}
