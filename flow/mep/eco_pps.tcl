source [file dirname [info script]]/setup.tcl
load_stage 5_route 1
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_DIR)/addax_mep_$corner.spef
}
source $::env(ECO_NETS)
set block [ord::get_db_block]
set edits_file $::env(EDITS)
set used_file $::env(USED_SPARES)

# the clock tree's own delay, as the clock tree check takes it
unset_timing_derate

set fanout_limit 8
set skew_limit 0.6
set insertion_limit 3.0
# a new clock pin and up to 100 um of stub on a leaf (about 25 ps at slow)
set leaf_allowance 0.03

proc eco_stop {message} {
  puts "eco pps: $message"
  error "eco pps: $message"
}

proc inst_named {pattern {master *df*}} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && [string match $master [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    eco_stop "[llength $found] cells match $pattern"
  }
  return [$::block findInst [lindex $found 0]]
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc inst_centre {inst} {
  centre [$inst getBBox]
}

proc net_centre {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [inst_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]
}

# the highest routing level that a net's wire reaches; vias count at their
# upper layer, so Via3 counts as Metal4
proc wire_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set level 0
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set level [expr {max($level, [[$via getTopLayer] getRoutingLevel])}]
    } else {
      set level [expr {max($level, [[$shape getTechLayer] getRoutingLevel])}]
    }
  }
  return $level
}
set held_level 4

# what drives a clock net through buffers and inverters: a port or a cell
proc clock_root {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return [lmap bterm [$net getBTerms] {$bterm getName}]
  }
  set inst [$driver getInst]
  if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
    return [clock_root [[$inst findITerm A] getNet]]
  }
  return [$inst getName]
}

proc latency {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp {\(clk \^\) [rf] [-0-9.]+:([-0-9.]+)} $text -> value]} {
    eco_stop "no clk arrival at [get_full_name $pin] at $corner"
  }
  return $value
}

# STATUS logic
set read_flop [inst_named {u_regs.rsp_rdata\\\[3\\\]$*}]
set status_point [inst_centre $read_flop]
puts "eco pps: STATUS read register [$read_flop getName] at [lmap value $status_point {ord::dbu_to_microns $value}] um"

# the window of clk arrivals over every register and bank clock pin
set clk_pins [all_registers -clock [get_clocks clk] -clock_pins]
foreach corner $corners {
  set arrivals [lmap pin $clk_pins {latency $pin $corner}]
  set earliest($corner) [tcl::mathfunc::min {*}$arrivals]
  set latest($corner) [tcl::mathfunc::max {*}$arrivals]
  puts [format "eco pps: clk at %s from %.3f to %.3f ns, skew %.3f ns over %d pins" $corner \
    $earliest($corner) $latest($corner) [expr {$latest($corner) - $earliest($corner)}] [llength $clk_pins]]
}

# clock: an ungated clk leaf with at most seven sinks, wired below Via3,
# whose latest sink with the new pin stays inside the skew limit at every
# corner, nearest the STATUS logic
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  set sinks [lsearch -all -inline -not [$net getITerms] $driver]
  if {[llength $sinks] == 0 || [llength $sinks] >= $fanout_limit} continue
  set flops [lmap iterm $sinks {expr {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]}}]
  if {[lsearch $flops 0] >= 0} continue
  lappend leaves [list [distance [net_centre $net] $status_point] $net]
}
set clock_net ""
foreach item [lsort -integer -index 0 $leaves] {
  set net [lindex $item 1]
  if {[clock_root $net] ne "clk"} continue
  if {[wire_level $net] >= $held_level} continue
  set fits 1
  set worst {}
  foreach corner $corners {
    set arrivals {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend arrivals [latency [get_pins [get_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]] $corner]
    }
    set late [expr {[tcl::mathfunc::max {*}$arrivals] + $leaf_allowance}]
    set skew [expr {max($late, $latest($corner)) - min([tcl::mathfunc::min {*}$arrivals], $earliest($corner))}]
    lappend worst [format "%s %.3f" $corner $skew]
    if {$skew > $skew_limit || ($corner eq "slow" && $late > $insertion_limit)} {
      set fits 0
    }
  }
  if {$fits} {
    set clock_net $net
    puts "eco pps: clock from [$net getName], [net_loads $net] sinks, skew with the new pin [join $worst {, }] ns"
    break
  }
}
if {$clock_net eq ""} {
  eco_stop "no ungated clk leaf with room and arrival for one more sink"
}

# reset: a net of the control region's distribution tree with at most
# seven loads, wired below Via3, nearest the clock leaf
set released [inst_named {u_rst_control.released$*}]
set tree {}
set frontier [list [[$released findITerm Q] getNet]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {$net in $tree} continue
  lappend tree $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv|mux2)_} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
}
set clock_point [net_centre $clock_net]
set reset_net ""
set reset_candidates {}
foreach net $tree {
  set resets [lsearch -all [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getName] eq "RESET_B"}}] 1]
  if {[llength $resets] == 0 || [net_loads $net] >= $fanout_limit} continue
  if {[wire_level $net] >= $held_level} continue
  lappend reset_candidates [list [distance [net_centre $net] $clock_point] $net]
}
if {[llength $reset_candidates] == 0} {
  eco_stop "no net of the control region's reset tree with room for one more load"
}
set reset_net [lindex [lsort -integer -index 0 $reset_candidates] 0 1]
puts "eco pps: reset from [$reset_net getName], [net_loads $reset_net] loads, [llength $tree] nets in the control region's tree"

# the spare group nearest both
set reset_point [net_centre $reset_net]
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+_[0-9]+)_flop$} [$inst getName] -> prefix]} {
    set here [inst_centre $inst]
    lappend groups [list [expr {[distance $here $clock_point] + [distance $here $reset_point]}] $prefix]
  }
}
if {[llength $groups] == 0} {
  eco_stop "no spare group"
}
set group [lindex [lsort -integer -index 0 $groups] 0 1]
set group_point [inst_centre [$block findInst ${group}_flop]]
puts "eco pps: spare group $group at [lmap value $group_point {ord::dbu_to_microns $value}] um"

# nets of the function, each found by its logic function; of the equal
# nets the nearest with room for the new loads is taken
proc function_net {name candidates added} {
  set ranked {}
  foreach net_name $candidates {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
      eco_stop "no net $net_name for $name"
    }
    puts [format "eco pps:   %s candidate %s, %d loads, wired up to level %d, %.1f um away" $name $net_name [net_loads $net] \
      [wire_level $net] [ord::dbu_to_microns [distance [net_centre $net] $::group_point]]]
    if {[net_loads $net] + $added > $::fanout_limit} continue
    lappend ranked [list [expr {[wire_level $net] * 1000000000 + [distance [net_centre $net] $::group_point]}] $net]
  }
  if {[llength $ranked] == 0} {
    eco_stop "no net with the function $name has room for $added more loads"
  }
  set net [lindex [lsort -integer -index 0 $ranked] 0 1]
  puts "eco pps: $name from [$net getName], [net_loads $net] loads, wired up to level [wire_level $net]"
  return $net
}

set word_net [function_net word $eco_equal(word) 1]
set write_net [function_net start_write $eco_equal(start_write) 1]
set wdata_net [function_net wdata_3 $eco_equal(wdata_3) 1]

# the pulse where the timebase's logic takes it: a net equal to tb_pps_in
# that drives more than buffers and inverters. The base has no delay cell
# on this input; its repairs left a chain of buffers and inverters there.
proc drives_logic {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set pulse_candidates [lmap name $eco_equal(pps) {expr {[drives_logic [$block findNet $name]] ? $name : [continue]}}]
if {[llength $pulse_candidates] == 0} {
  eco_stop "no net equal to tb_pps_in drives the timebase's logic"
}
set pulse_net [function_net pps $pulse_candidates 1]

# the read value's OR tree of bit 3: one term of one load, wired below Via3
set terms {}
foreach item $eco_read_terms {
  lassign $item net_name polarity
  set net [$block findNet $net_name]
  if {[wire_level $net] >= $held_level} continue
  lappend terms [list [distance [net_centre $net] $group_point] $net $polarity]
}
if {[llength $terms] == 0} {
  eco_stop "no term of the read value of bit 3 is wired below Via3"
}
lassign [lindex [lsort -integer -index 0 $terms] 0] term_distance term_net term_polarity
puts "eco pps: read-back into [$term_net getName] ($term_polarity term), [net_loads $term_net] load"

# the edits
set edits {}
set new_nets {}
proc cell {suffix} {
  set inst [$::block findInst ${::group}_$suffix]
  if {$inst eq "NULL"} {
    eco_stop "no spare ${::group}_$suffix"
  }
  return $inst
}
proc join_net {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "" : [$old getName]}]
  lappend ::edits [list [$inst getName] $pin $old_name $net]
}
proc new_net {name} {
  lappend ::new_nets $name
  return $name
}

# PPS_SEEN: D = pulse | (q & ~(write_status & wdata[3])), from
# ws = write & word (mux2), clear_n = nand (ws, wdata[3]),
# hold_n = nand (q, clear_n), D = o21ai (~pulse, 0, hold_n)
set seen [new_net eco_pps_seen]
set status_write [new_net eco_pps_status_write]
set clear_n [new_net eco_pps_clear_n]
set hold_n [new_net eco_pps_hold_n]
set pulse_n [new_net eco_pps_pulse_n]
set seen_next [new_net eco_pps_seen_next]
join_net [cell mux2] S [$write_net getName]
join_net [cell mux2] A1 [$word_net getName]
join_net [cell mux2] X $status_write
join_net [cell nand2_0] A $status_write
join_net [cell nand2_0] B [$wdata_net getName]
join_net [cell nand2_0] Y $clear_n
join_net [cell nand2_1] A $seen
join_net [cell nand2_1] B $clear_n
join_net [cell nand2_1] Y $hold_n
join_net [cell inv_0] A [$pulse_net getName]
join_net [cell inv_0] Y $pulse_n
join_net [cell o21ai] A1 $pulse_n
join_net [cell o21ai] B1 $hold_n
join_net [cell o21ai] Y $seen_next
join_net [cell flop] D $seen_next
join_net [cell flop] CLK [$clock_net getName]
join_net [cell flop] RESET_B [$reset_net getName]
join_net [cell flop] Q $seen

# read-back: the term takes (word & q) in its own polarity
set term_load [lindex [lmap iterm [$term_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}] 0]
set read_term [new_net eco_pps_read_term]
set read_value [new_net eco_pps_read_value]
join_net [cell a21oi] A1 [$word_net getName]
join_net [cell a21oi] A2 $seen
if {$term_polarity eq "true"} {
  # N | (word & q) = ~a21oi (word, q, N)
  join_net [cell a21oi] B1 [$term_net getName]
  join_net [cell a21oi] Y $read_term
  join_net [cell inv_1] A $read_term
  join_net [cell inv_1] Y $read_value
} else {
  # N & ~(word & q) = a21oi (word, q, ~N)
  join_net [cell inv_1] A [$term_net getName]
  join_net [cell inv_1] Y $read_term
  join_net [cell a21oi] B1 $read_term
  join_net [cell a21oi] Y $read_value
}
join_net [$term_load getInst] [[$term_load getMTerm] getName] $read_value

# A tie cell that loses every load keeps its net, with no load, since
# a tie cell without any net reads as a removed cell.
set emptied {}
foreach tie {high low_0 low_1} {
  set tie_net [$block findNet ${group}_$tie]
  if {[llength [lsearch -all -index 2 -exact $edits [$tie_net getName]]] == [net_loads $tie_net]} {
    lappend emptied [$tie_net getName]
  }
}

# the edit list, applied here to time it and by the routing session
set output [open $edits_file w]
puts $output "# cell, pin, old net, new net; written by eco_pps.tcl"
puts $output "set eco_new_nets {$new_nets}"
puts $output "set eco_removed_nets {}"
puts $output "set eco_edits {"
foreach edit $edits {
  puts $output "  {$edit}"
}
puts $output "}"
close $output

set touched {}
foreach edit $edits {
  lassign $edit cell_name pin old new
  foreach name [list $old $new] {
    if {$name ne "" && $name ni $touched} {
      lappend touched $name
    }
  }
}
puts "eco pps: [llength $edits] pin edits, [llength $new_nets] new nets, [llength $touched] nets touched\
  ([expr {[llength $touched] - [llength $new_nets]}] existing, of them [llength $emptied] left with no load)"

# the spare cells that the ECO uses, with their function
set uses {
  mux2 "STATUS write from the write strobe and word"
  nand2_0 "PPS_SEEN clear inverted"
  nand2_1 "PPS_SEEN hold inverted"
  inv_0 "pulse inverted"
  o21ai "PPS_SEEN next state"
  flop "PPS_SEEN register"
  a21oi "STATUS bit 3 read-back"
  inv_1 "STATUS bit 3 read-back term inverted"
}
set output [open $used_file w]
puts $output "instance,master,use"
foreach {suffix use} $uses {
  set inst [cell $suffix]
  puts $output "[$inst getName],[[$inst getMaster] getName],$use"
}
foreach name $emptied {
  set tie [cell tie_[string range $name [string length ${group}_] end]]
  puts $output "[$tie getName],[[$tie getMaster] getName],tie cell left without loads"
}
close $output
