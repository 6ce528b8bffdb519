source [file dirname [info script]]/../flow/mep/setup.tcl
set corner [lindex $corners 0]
set views $::env(VIEWS_DIR)
set limit 0.050
set failed 0

proc verdict {ok item detail} {
  if {!$ok} {
    incr ::failed
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
}

# Both sides are timed as a top times the macro: its own constraints with
# their drivers, loads and derates, every data port at delay 0 against every
# clock, no uncertainty, and no setup bound from a port or a clock. Such a
# bound ignores clock latency, which the model holds inside its arcs.
proc port_context {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
  set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
  unset_clock_uncertainty [all_clocks]
  unset_path_exceptions -setup -from [all_inputs]
  unset_path_exceptions -setup -from [all_clocks]
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
    set_input_delay 0.0 -clock $clock -add_delay $inputs
    set_output_delay 0.0 -clock $clock -add_delay [all_outputs]
  }
}

# worst setup and hold slack through each data port
proc port_slacks {} {
  set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
  set slacks {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name ni $clock_ports} {
      dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
    }
  }
  return $slacks
}

# Earliest and latest arrival of each clock at its sinks, without derates,
# since the model's clock tree arcs leave them to the top as its delay arcs do.
proc clock_latencies {args} {
  unset_timing_derate
  set latencies {}
  foreach clock [all_clocks] {
    with_output_to_variable text {report_clock_latency -clock $clock -digits 4 {*}$args}
    if {[regexp {rise -> rise.*?-+\s+(\S+)\s+(\S+)\s+latency} $text -> early late]} {
      dict set latencies [get_full_name [lindex [get_property $clock sources] 0]] [list $early $late]
    }
  }
  return $latencies
}

# the routed macro
read_def $::env(DEF_FILE)
port_context
read_spef $views/addax_mep_$corner.spef
set layout [port_slacks]
set layout_latency [clock_latencies]

# a top that holds the model alone, each port wired to the pin of its name
set buses {}
set wires {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set wires $base $direction
  } else {
    dict set wires $name $direction
  }
}
set declarations {}
dict for {name direction} $wires {
  if {[dict exists $buses $name]} {
    set bits [lsort -integer [dict get $buses $name]]
    lappend declarations "  $direction \[[lindex $bits end]:[lindex $bits 0]\] $name;"
  } else {
    lappend declarations "  $direction $name;"
  }
}
set names [dict keys $wires]
file mkdir $::env(CHECK_DIR)
set top $::env(CHECK_DIR)/model_top_$corner.v
set output [open $top w]
puts $output "module model_top ([join $names {, }]);"
puts $output [join $declarations \n]
puts $output "  addax_mep u_macro ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $output "endmodule"
close $output

read_lef $views/addax_mep.lef
read_liberty $views/addax_mep_$corner.lib
read_verilog $top
link_design model_top
port_context
set model [port_slacks]
set model_latency [clock_latencies -include_internal_latency]

# INF when only one side has the check
proc difference {layout model} {
  if {$layout eq "INF" && $model eq "INF"} {
    return 0.0
  } elseif {$layout eq "INF" || $model eq "INF"} {
    return INF
  }
  expr {$model - $layout}
}

# each port's difference, largest first
set rows {}
set missing {}
dict for {port pair} $layout {
  if {![dict exists $model $port]} {
    lappend missing $port
    continue
  }
  foreach check {setup hold} layout_slack $pair model_slack [dict get $model $port] {
    set delta [difference $layout_slack $model_slack]
    set size [expr {$delta eq "INF" ? 1e9 : abs($delta)}]
    lappend rows [list $size $port $check $layout_slack $model_slack $delta]
  }
}
dict for {port pair} $layout_latency {
  set model_pair {INF INF}
  if {[dict exists $model_latency $port]} {
    set model_pair [dict get $model_latency $port]
  }
  foreach check {early late} layout_value $pair model_value $model_pair {
    set delta [difference $layout_value $model_value]
    set size [expr {$delta eq "INF" ? 1e9 : abs($delta)}]
    lappend rows [list $size $port $check $layout_value $model_value $delta]
  }
}
verdict [expr {[llength $missing] == 0 && [dict size $model] == [dict size $layout]}] ports/$corner \
  "[dict size $layout] data ports in the layout, [dict size $model] at the model, [llength $missing] missing there [lrange $missing 0 4]"

proc shown {value format} {
  if {$value eq "INF"} {
    return none
  }
  format $format $value
}

set rows [lsort -real -decreasing -index 0 $rows]
puts "at $corner, in the layout, at the model and the difference (ns): the slack through each data port with the port delay at 0, the early and late latency at each clock port"
set untimed {}
foreach row $rows {
  lassign $row size port check layout_slack model_slack delta
  if {$layout_slack eq "INF" && $model_slack eq "INF"} {
    lappend untimed "$port $check"
    continue
  }
  puts [format "  %-22s %-5s %9s %9s %9s" $port $check \
    [shown $layout_slack %.3f] [shown $model_slack %.3f] [shown $delta %+.3f]]
}
puts "no path on either side: [join $untimed {, }]"

lassign [lindex $rows 0] size port check layout_slack model_slack delta
set worst [shown $delta "%+.3f ns"]
if {$delta eq "INF"} {
  set worst "a check on one side only"
}
verdict [expr {[llength $rows] > [llength $untimed] && $size <= $limit}] arcs/$corner \
  [format {worst difference %s at %s (%s), limit %.3f ns} $worst $port $check $limit]

if {$failed} {
  puts "$failed checks failed"
  exit 1
}
puts "all checks passed"
