source [file dirname [info script]]/../flow/mep/setup.tcl
if {[llength $corners] != 1} {
  error "check_reset_tree: one corner a session, not $corners"
}
set corner [lindex $corners 0]
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SPEF_FILE)

set series_limit 6
set block [ord::get_db_block]
set failed 0

# the distribution registers, or the registers named in RESET_ROOTS, from
# which an older layout is measured
set roots {}
foreach region {ring lanes_low lanes_high profile control history west east} {
  lappend roots u_rst_$region.released
}
if {[info exists ::env(RESET_ROOTS)]} {
  set roots $::env(RESET_ROOTS)
}

proc verdict {ok item detail} {
  if {!$ok} {
    incr ::failed
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
}

# a pin's property as a number, empty where it is untimed
proc timing_value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    if {$value in {INF -INF}} {
      return ""
    }
    error "check_reset_tree: $property of [get_full_name $pin] reads '$value'"
  }
  if {abs($value) >= 1e20} {
    return ""
  }
  return $value
}

proc latest_arrival {pin} {
  set rise [timing_value $pin arrival_max_rise]
  set fall [timing_value $pin arrival_max_fall]
  if {$rise eq "" || $fall eq ""} {
    return ""
  }
  expr {max($rise, $fall)}
}

set register_names {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_DFF_[A-Z0-9]+_$} [string map {\\ {}} [$inst getName]] -> name]} {
    dict set register_names $name $inst
  }
}

foreach root $roots {
  if {![dict exists $register_names $root]} {
    verdict 0 $root "no such register in [file tail $::env(DEF_FILE)]"
    continue
  }
  set register [dict get $register_names $root]
  set output [get_pins [$register getName]/Q]
  set start [latest_arrival $output]

  # walk the fan-out through buffers, inverters and the test mode mux;
  # scan data pins and lockup latches are counted apart
  set pending [list [list [[$register findITerm Q] getNet] 0]]
  set buffers {}
  set muxes {}
  set sinks {}
  set scan_loads 0
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net depth
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set port [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        dict set buffers [$inst getName] 1
        lappend pending [list [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet] [expr {$depth + 1}]]
      } elseif {[string match sg13g2_mux2_* $master] && $port in {A0 A1}} {
        dict set muxes [$inst getName] 1
        lappend pending [list [[$inst findITerm X] getNet] $depth]
      } elseif {$port eq "SCD" || [string match sg13g2_dl* $master]} {
        incr scan_loads
      } else {
        lappend sinks [list [get_pins [$inst getName]/$port] $port $depth]
      }
    }
  }
  if {![llength $sinks]} {
    verdict 0 $root "no sinks behind the register"
    continue
  }

  # buffers in series, tree delay, recovery and removal on the reset pins
  set series 0
  set latest ""
  set recovery ""
  set removal ""
  set reset_pins 0
  set untimed {}
  set data_pins {}
  foreach sink $sinks {
    lassign $sink pin port depth
    set series [expr {max($series, $depth)}]
    set arrival [latest_arrival $pin]
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    set setup [timing_value $pin slack_max]
    set hold [timing_value $pin slack_min]
    if {$port ne "RESET_B"} {
      lappend data_pins [list [get_full_name $pin] $setup $hold]
      continue
    }
    incr reset_pins
    if {$setup eq "" || $hold eq ""} {
      lappend untimed [get_full_name $pin]
      continue
    }
    if {$recovery eq "" || $setup < $recovery} {
      set recovery $setup
      set recovery_pin [get_full_name $pin]
    }
    if {$removal eq "" || $hold < $removal} {
      set removal $hold
      set removal_pin [get_full_name $pin]
    }
  }

  puts [format "%s at %s: %d sinks (%d reset pins, %d data pins), %d scan loads, %d muxes, %d buffers in the fan-out" \
    $root $corner [llength $sinks] $reset_pins [llength $data_pins] $scan_loads [dict size $muxes] [dict size $buffers]]
  verdict [expr {$series <= $series_limit}] series/$root "$series buffers in series, limit $series_limit"
  if {$start eq "" || $latest eq ""} {
    verdict 0 delay/$root "no arrival at [get_full_name $output] or at the sinks"
  } else {
    puts [format "  tree delay %.3f ns, from %.3f at the register output to %.3f at %s" \
      [expr {$latest - $start}] $start $latest $latest_pin]
  }

  # a data pin behind the register needs a setup check, and its hold check
  # may be cut where it crosses into axi_clk
  foreach data_pin $data_pins {
    lassign $data_pin name setup hold
    set ok [expr {$setup ne "" && $setup >= 0 && ($hold eq "" || $hold >= 0)}]
    set text [lmap value [list $setup $hold] {expr {$value eq "" ? "untimed" : "[format %+.3f $value] ns"}}]
    verdict $ok data/$name "setup [lindex $text 0], hold [lindex $text 1]"
  }
  if {$reset_pins == 0} continue
  verdict [expr {[llength $untimed] == 0}] timed/$root \
    "[llength $untimed] reset pins without recovery or removal check [lrange $untimed 0 4]"
  if {$recovery eq ""} {
    verdict 0 slack/$root "no recovery or removal slack"
    continue
  }
  verdict [expr {$recovery >= 0}] recovery/$root [format "%+.3f ns at %s" $recovery $recovery_pin]
  verdict [expr {$removal >= 0}] removal/$root [format "%+.3f ns at %s" $removal $removal_pin]
}

if {$failed} {
  puts "$failed checks failed"
  exit 1
}
puts "all checks passed"
