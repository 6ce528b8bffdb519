# A pin can be moved in a scratch copy of the routed database, to show that
# the pair check below fails on it.
if {[info exists ::env(MOVE_PIN)]} {
  lassign $::env(MOVE_PIN) name shift
  read_db $::env(RESULTS_DIR)/5_route.odb
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pinlist: no pin $name to move"
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set step [ord::microns_to_dbu $shift]
  set shape [list [$box xMin] [expr {[$box yMin] + $step}] [$box xMax] [expr {[$box yMax] + $step}]]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$shape
  $bpin setPlacementStatus PLACED
  file mkdir $::env(MOVED_RESULTS)
  write_db $::env(MOVED_RESULTS)/5_route.odb
  puts "pinlist: $name moved by $shift um into $::env(MOVED_RESULTS)/5_route.odb"
  exit
}

source [file dirname [info script]]/setup.tcl
set ::env(SDC_MODE) func
load_stage 5_route 1

set block [ord::get_db_block]
set die [$block getDieArea]
proc microns {value} {
  format %.3f [expr {double($value) / [$::block getDbUnitsPerMicron]}]
}

# pin shapes
set shapes {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supplies $name $boxes
  } elseif {[llength $boxes] != 1} {
    error "pinlist: $name has [llength $boxes] shapes, one expected"
  } else {
    dict set shapes $name [lindex $boxes 0]
  }
}

proc side {shape} {
  lassign $shape layer x0 y0 x1 y1
  if {$x0 == [$::die xMin]} {
    return west
  } elseif {$x1 == [$::die xMax]} {
    return east
  } elseif {$y0 == [$::die yMin]} {
    return south
  } elseif {$y1 == [$::die yMax]} {
    return north
  }
  return inside
}

# west and east pairs
# Abutted copies meet pin to pin, so every chain and timebase input must lie
# at exactly the height and on the layer of the output of the same name.
set pairs {}
foreach west [lsort -dictionary [dict keys $shapes]] {
  if {[string match chain_in_* $west] || $west eq "tb_pps_in"} {
    lappend pairs $west [regsub {_in(_|$)} $west {_out\1}]
  }
}
set failures 0
proc fail {message} {
  puts "pinlist: FAIL $message"
  incr ::failures
}
foreach {west east} $pairs {
  if {![dict exists $shapes $east]} {
    fail "$west has no east pin $east"
    continue
  }
  lassign [dict get $shapes $west] west_layer - west_y0 - west_y1
  lassign [dict get $shapes $east] east_layer - east_y0 - east_y1
  if {[side [dict get $shapes $west]] ne "west"} {
    fail "$west is on the [side [dict get $shapes $west]] edge, not the west edge"
  }
  if {[side [dict get $shapes $east]] ne "east"} {
    fail "$east is on the [side [dict get $shapes $east]] edge, not the east edge"
  }
  if {$west_layer ne $east_layer || $west_y0 != $east_y0 || $west_y1 != $east_y1} {
    fail "$west and $east differ: west y [microns $west_y0] to [microns $west_y1] um on $west_layer,\
      east y [microns $east_y0] to [microns $east_y1] um on $east_layer"
  }
}
foreach name [lsort -dictionary [dict keys $shapes]] {
  if {[side [dict get $shapes $name]] in {west east} && $name ni $pairs} {
    fail "$name is on the [side [dict get $shapes $name]] edge but belongs to no west-east pair"
  }
}
if {$failures} {
  puts "pinlist: FAIL at $failures of the west and east pin checks, no pin list written"
  exit 1
}
puts "pinlist: [expr {[llength $pairs] / 2}] west-east pairs at the same heights and layers"

# budgets as the timer holds them, written back out as SDC
close [file tempfile loaded .sdc]
write_sdc $loaded
set source [open $loaded]
set text [read $source]
close $source
file delete $loaded
regsub -all {\\\n\s*} $text { } text

set delays {}
set counted {}
set notes {}
proc ports_in {text} {
  set ports {}
  foreach {- list} [regexp -all -inline {get_ports \{([^\}]*)\}} $text] {
    lappend ports {*}$list
  }
  return $ports
}
foreach line [split $text \n] {
  set ports [ports_in $line]
  set sources [ports_in [regsub { -to .*} $line {}]]
  if {[regexp {^set_(?:input|output)_delay\s+(\S+)\s} $line -> value]} {
    if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $line -> clock]} {
      error "pinlist: a port delay without a clock: $line"
    }
    set edge [expr {[string match {* -clock_fall *} $line] ? "fall" : "rise"}]
    set bounds [lmap bound {min max} {expr {[string match "* -$bound *" $line] ? $bound : [continue]}}]
    if {![llength $bounds]} {
      set bounds {min max}
    }
    foreach port $ports {
      foreach bound $bounds {
        dict set delays $port $clock $edge $bound $value
      }
    }
    # at_mean_arrival puts the mean register clock at a register's clock pin
    if {[string match {* -reference_pin *} $line]} {
      foreach port $ports {
        dict set counted $port 1
      }
    }
  } elseif {[regexp {^set_case_analysis\s+(\S+)\s} $line -> value]} {
    foreach port $ports {
      dict lappend notes $port "held at $value by case analysis"
    }
  } elseif {[regexp {^set_max_delay\s.*\s(\S+)$} $line -> value]} {
    foreach port $sources {
      dict lappend notes $port "asynchronous with max delay [format %.3f $value] ns"
    }
  } elseif {[regexp {^set_false_path\s+-hold\s} $line]} {
    foreach port $sources {
      dict lappend notes $port "no hold check"
    }
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_name $clock]
    dict lappend notes [get_full_name $source] \
      "source of clock [get_name $clock] with period [format %.3f [get_property $clock period]] ns"
  }
}

# test ports, as the scan stitch names them
set roles {
  scan_in*  "scan chain input"
  scan_out* "scan chain output"
  scan_en   "scan shift enable"
  test_mode "test mode"
}

# one row a pin, bits apart
set output [open $::env(PINLIST) w]
puts $output "pin,direction,bit,side,layer,x_um,y_um,clock,edge,delay_max_ns,delay_min_ns,note"
foreach name [lsort -dictionary [dict keys $shapes]] {
  set direction [string tolower [[$block findBTerm $name] getIoType]]
  set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : ""}]
  lassign [dict get $shapes $name] layer x0 y0 x1 y1
  set x [microns [expr {($x0 + $x1) / 2.0 - [$die xMin]}]]
  set y [microns [expr {($y0 + $y1) / 2.0 - [$die yMin]}]]
  set clock ""
  set edge ""
  set max ""
  set min ""
  if {[dict exists $delays $name]} {
    set clocks [dict get $delays $name]
    if {[dict size $clocks] != 1 || [dict size [lindex $clocks 1]] != 1} {
      error "pinlist: $name has delays against several clocks or edges"
    }
    set clock [lindex $clocks 0]
    set edge [lindex $clocks 1 0]
    set budget [lindex $clocks 1 1]
    foreach bound {max min} {
      if {[dict exists $budget $bound]} {
        set $bound [format %.3f [dict get $budget $bound]]
      }
    }
  }
  if {[dict exists $clock_ports $name]} {
    set clock [dict get $clock_ports $name]
  }
  set role ""
  foreach {pattern text} $roles {
    if {[string match $pattern [regsub {\[\d+\]$} $name {}]]} {
      set role $text
    }
  }
  if {[dict exists $counted $name]} {
    dict lappend notes $name "counted from the mean clock arrival at the registers"
  }
  set note [expr {[dict exists $notes $name] ? [join [dict get $notes $name] " and "] : ""}]
  set note [string trim "$role $note"]
  if {$clock eq "" && $note eq ""} {
    set note "no constraint"
  }
  puts $output [join [list $name $direction $bit [side [dict get $shapes $name]] $layer $x $y $clock $edge $max $min $note] ,]
}

# supplies, whose straps are given in the abstract
dict for {name boxes} $supplies {
  set layers [lsort -unique [lmap box $boxes {lindex $box 0}]]
  set straps [llength [lmap box $boxes {
    expr {[lindex $box 2] == [$die yMin] && [lindex $box 4] == [$die yMax] ? 1 : [continue]}
  }]]
  set direction [string tolower [[$block findBTerm $name] getIoType]]
  puts $output "$name,$direction,,,[join $layers " "],,,,,,,supply with $straps straps over the full height"
}
close $output
puts "pinlist: [dict size $shapes] signal pins and [dict size $supplies] supplies written to $::env(PINLIST)"
