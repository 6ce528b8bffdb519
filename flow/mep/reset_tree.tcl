set block [ord::get_db_block]
set fanout_limit 8

# buffers by Liberty's capacitance limit (pF); a buffer gets at most an
# eighth of its limit, so that slew stays far inside the limit on the
# routed wires, which run longer than the estimate below
set reset_buffers {sg13g2_buf_2 0.6 sg13g2_buf_4 1.2 sg13g2_buf_8 2.4 sg13g2_buf_16 4.8}
set load_share 0.125
set wire_capacitance 1.73e-4

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a centre can fall on a bank between two clusters, so a cell goes to the
# place of the member nearest the centre
proc nearest_member {items} {
  set count [llength $items]
  set x [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double($count))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / double($count))}]
  set best ""
  foreach item $items {
    set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lrange $item 1 2]
      set best_distance $distance
    }
  }
  return $best
}

# split the loads into groups of at most the fan-out limit by recursive
# bisection across the wider side
proc partition {items groups} {
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set count [llength $items]
  set first [expr {$groups / 2}]
  set second [expr {$groups - $first}]
  set split [expr {round(double($count) * $first / $groups)}]
  set split [expr {min($split, $first * $::fanout_limit)}]
  set split [expr {max($split, $count - $second * $::fanout_limit)}]
  concat [partition [lrange $sorted 0 $split-1] $first] [partition [lrange $sorted $split end] $second]
}

proc place_at {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# distribution registers and their test mode muxes
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_rst_([a-z_]+)\.released} [string map {\\ {}} [$inst getName]] -> region]} {
    dict set registers $region $inst
  }
}
if {[dict size $registers] != 8} {
  error "reset tree: [dict size $registers] distribution registers found, [dict keys $registers]"
}

set tree_nets {}
set tree_cells {}
set fixed {}
set buffer_count 0
foreach region [lsort [dict keys $registers]] {
  set register [dict get $registers $region]
  set mux ""
  foreach iterm [[[$register findITerm Q] getNet] getITerms] {
    if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A0"} {
      set mux [$iterm getInst]
    }
  }
  if {$mux eq ""} {
    error "reset tree: no test mode mux behind [$register getName]"
  }
  set root [[$mux findITerm X] getNet]

  # loads of the mux with their places
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      error "reset tree: [$root getName] is already buffered by [$inst getName] ($master)"
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    lappend loads [list $pin {*}[centre $inst] [get_property [get_property $pin liberty_port] capacitance]]
  }
  set sink_count [llength $loads]
  set region_centre [nearest_member $loads]
  lappend tree_nets [$root getName]
  lappend tree_cells [$mux getName]

  # one level of buffers at the centres of the load clusters, until a
  # single root buffer beside the register drives the whole region
  set level 0
  set sizes {}
  while {[llength $loads] > 1} {
    incr level
    set next {}
    set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
    foreach group [partition $loads $groups] {
      set location [expr {$groups == 1 ? $region_centre : [nearest_member $group]}]
      lassign $location x y
      set wire 0
      set load 0.0
      foreach item $group {
        set wire [expr {$wire + abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
        set load [expr {$load + [lindex $item 3]}]
      }
      set load [expr {$load + [ord::dbu_to_microns $wire] * $wire_capacitance}]
      set cell sg13g2_buf_16
      foreach {candidate limit} $reset_buffers {
        if {$load <= $limit * $load_share} {
          set cell $candidate
          break
        }
      }
      dict incr sizes $cell

      set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap item $group {lindex $item 0}] \
        -buffer_name reset_${region}_${level}_ -net_name reset_${region}_${level}_ \
        -location [lmap value $location {ord::dbu_to_microns $value}]]
      set name [get_full_name $buffer]
      set buffer [$block findInst $name]
      place_at $buffer $location
      lappend tree_cells $name
      lappend tree_nets [[[$buffer findITerm X] getNet] getName]
      set pin [get_pins $name/A]
      lappend next [list $pin $x $y [get_property [get_property $pin liberty_port] capacitance]]
      incr buffer_count
    }
    set loads $next
  }

  # The register's output also feeds the next scan flip-flop, which lies
  # where the chain order put it. A buffer beside the register takes that
  # load, so that the repairs leave the short net to the mux alone and buffer
  # the scan wire behind it.
  set output [[$register findITerm Q] getNet]
  set scan_pins {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ne $mux} {
      lappend scan_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $scan_pins]} {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $scan_pins \
      -buffer_name reset_${region}_scan_ -net_name reset_${region}_scan_]
    set buffer [$block findInst [get_full_name $buffer]]
    place_at $buffer $region_centre
    lappend fixed $buffer
  }
  lappend tree_nets [$output getName]

  place_at $register $region_centre
  place_at $mux $region_centre
  lappend fixed $register $mux
  puts "reset tree: u_rst_$region, $sink_count sinks, $level buffers in series,\
    [join [lmap {cell count} $sizes {list $count $cell}] {, }]"
}

# the registers and the tree keep their places and cells through every later
# repair, which would otherwise buffer these nets again; odb's FIRM is the
# DEF's FIXED
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus FIRM
}
foreach name $tree_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells $tree_cells]
set_dont_touch [get_nets $tree_nets]
puts "reset tree: [dict size $registers] distribution registers, $buffer_count buffers"
