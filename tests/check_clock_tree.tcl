source [file dirname [info script]]/../flow/mep/setup.tcl
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_DIR)/addax_mep_$corner.spef
}

# latency is the tree's own delay, so the on-chip variation derates of the
# slack checks stay out of it
unset_timing_derate
set insertion_limit 3.0
set skew_limit 0.6
set block [ord::get_db_block]
set failed 0

proc verdict {ok item detail} {
  if {!$ok} {
    incr ::failed
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
}

# the nearest clock gate upstream of a clock net, empty for the clock port
proc gate_of {net} {
  if {[info exists ::gate_of_net($net)]} {
    return $::gate_of_net($net)
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match *lgcp_* $master]} {
      set gate [string map {\\ {}} [$driver getName]]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set gate [gate_of [[$driver findITerm A] getNet]]
    } else {
      set gate "a $master"
    }
  }
  set ::gate_of_net($net) $gate
  return $gate
}

# every clock pin of every macro must be a sink of the tree
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter is_register_clock] {
    dict set macro_pins [get_full_name $pin] "[[$inst getMaster] getName]/[get_name [get_property $pin liberty_port]]"
  }
}
set kinds {}
dict for {pin kind} $macro_pins {
  dict incr kinds $kind
}
verdict [expr {[dict size $macro_pins] > 0}] macro_pins \
  "[dict size $macro_pins] macro clock pins, [join [lmap {kind count} $kinds {list $count $kind}] {, }]"

# latency of each sink at each corner, with the sinks grouped by macro pin
# or by the clock gate in front of the register
set reached {}
set latencies {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sinks [all_registers -clock $clock -clock_pins]
  set groups {}
  set unclocked {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    if {[dict exists $macro_pins $name]} {
      set group [dict get $macro_pins $name]
    } else {
      set inst [$block findInst [get_name [get_property $pin instance]]]
      set kind [expr {[string match sg13g2_dl* [[$inst getMaster] getName]] ? "latches" : "flip-flops"}]
      set gate [gate_of [[$inst findITerm [get_name [get_property $pin liberty_port]]] getNet]]
      set group [expr {$gate eq "" ? "$kind on the root" : "$kind behind $gate"}]
    }
    foreach corner $corners {
      with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
      if {![regexp "\\($clock_name \\^\\) \[rf\] \[-0-9.\]+:(\[-0-9.\]+)" $text -> latency]} {
        lappend unclocked $name
        break
      }
      dict set latencies $clock_name $corner $name $latency
      lappend group_latencies($clock_name,$group,$corner) $latency
      dict set reached $name 1
      dict set groups $group 1
    }
  }
  verdict [expr {[llength $sinks] > 0 && [llength $unclocked] == 0}] sinks/$clock_name \
    "[llength $sinks] clock pins, [llength $unclocked] without an arrival [lrange $unclocked 0 4]"

  puts "sink groups of $clock_name, pins and latency (ns) at [join $corners {, }]:"
  foreach group [lsort -dictionary [dict keys $groups]] {
    set line [format "  %-64s" $group]
    foreach corner $corners {
      set values $group_latencies($clock_name,$group,$corner)
      append line [format "  %5d %6.3f to %6.3f" [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    puts $line
  }
}

set missing [lmap pin [dict keys $macro_pins] {expr {[dict exists $reached $pin] ? [continue] : $pin}}]
verdict [expr {[llength $missing] == 0}] macro_sinks \
  "[llength $missing] macro clock pins that no clock reaches [lrange $missing 0 4]"

# insertion at the slow corner, skew at every corner
verdict [expr {"slow" in $corners}] corners "timed at [join $corners {, }]"
dict for {clock_name by_corner} $latencies {
  dict for {corner pins} $by_corner {
    set ranked [lsort -real -stride 2 -index 1 $pins]
    lassign [lrange $ranked 0 1] early_pin earliest
    lassign [lrange $ranked end-1 end] late_pin latest
    if {$corner eq "slow"} {
      verdict [expr {$latest <= $insertion_limit}] insertion/$clock_name/$corner \
        [format {%.3f ns at %s, limit %.1f ns} $latest $late_pin $insertion_limit]
    }
    verdict [expr {$latest - $earliest <= $skew_limit}] skew/$clock_name/$corner \
      [format {%.3f ns, from %.3f at %s to %.3f at %s, limit %.1f ns} \
        [expr {$latest - $earliest}] $earliest $early_pin $latest $late_pin $skew_limit]
  }
}

if {$failed} {
  puts "$failed checks failed"
  exit 1
}
puts "all checks passed"
