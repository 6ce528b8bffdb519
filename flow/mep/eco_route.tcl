source [file dirname [info script]]/setup.tcl
read_def $::env(START_DEF)
source $::env(EDITS)
set block [ord::get_db_block]

# the edits
set created {}
foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco route: net $name is there already"
  }
  odb::dbNet_create $block $name
}
set losing {}
set gaining {}
foreach edit $eco_edits {
  lassign $edit cell_name pin old new
  set inst [$block findInst $cell_name]
  if {$inst eq "NULL"} {
    error "eco route: no cell $cell_name"
  }
  set iterm [$inst findITerm $pin]
  set now [$iterm getNet]
  set now_name [expr {$now eq "NULL" ? "" : [$now getName]}]
  if {$now_name ne $old} {
    error "eco route: $cell_name/$pin is on '$now_name', the edit list expects '$old'"
  }
  $iterm disconnect
  if {$new ne ""} {
    $iterm connect [$block findNet $new]
  }
  if {$old ne "" && $old ni $losing} {
    lappend losing $old
  }
  if {$new ne "" && $new ni $eco_new_nets && $new ni $gaining} {
    lappend gaining $new
  }
}
set gaining [lmap name $gaining {expr {$name in $losing ? [continue] : $name}}]
foreach name $eco_removed_nets {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] != 0} {
    error "eco route: $name still has pins"
  }
  odb::dbNet_destroy $net
  set losing [lsearch -all -inline -not -exact $losing $name]
}
puts "eco route: [llength $eco_edits] pin edits; nets: [llength $eco_new_nets] new, [llength $losing] losing a pin,\
  [llength $gaining] only gaining, [llength $eco_removed_nets] removed"

# a net that loses a pin is routed anew; one that only gains keeps its wire
foreach name $losing {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# a net's wire as a list of shapes: layer or via, box
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set found {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set level [[$via getTopLayer] getRoutingLevel]
      set name [$via getName]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
      set name [[$shape getTechLayer] getName]
    }
    lappend found [list $level $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort -unique $found]
}

proc upper_shapes {shapes} {
  lsearch -all -inline -integer -index 0 -not [lmap shape $shapes {expr {[lindex $shape 0] >= 4 ? $shape : [list 0]}}] 0
}

foreach name $gaining {
  set before($name) [wire_shapes [$block findNet $name]]
}

# every other net is held: its wire becomes special wire, which the router
# takes as fixed metal of that net
set routed [concat $eco_new_nets $losing $gaining]
set held 0
set held_shapes 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $routed} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: $held nets held as special wire, $held_shapes shapes"

# The ECO's wires stay below Via3. A top layer for the whole route would
# route anew every net that has wire above it, so the limit is set on the
# nets instead.
routing_layers
set_net_routing -layers $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER) [get_nets $routed]
global_route -allow_congestion
detailed_route -output_drc $::env(RESULTS_DIR)/reports/5_eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -no_timing
# A net that only gained a pin keeps every shape from Via3 up, and the
# other routed nets have none there. The router may still move a gaining
# net's lower wire, which is counted.
set moved 0
foreach name $routed {
  set after [wire_shapes [$block findNet $name]]
  set old_shapes [expr {[info exists before($name)] ? $before($name) : {}}]
  set old_upper [upper_shapes $old_shapes]
  set new_upper [upper_shapes $after]
  if {$old_upper ne $new_upper} {
    puts "eco route: $name lost [lmap shape $old_upper {expr {$shape in $new_upper ? [continue] : $shape}}]"
    puts "eco route: $name got [lmap shape $new_upper {expr {$shape in $old_upper ? [continue] : $shape}}]"
    error "eco route: the router changed the wiring of $name from Via3 up"
  }
  if {[info exists before($name)]} {
    set kept [llength [lmap shape $old_shapes {expr {$shape in $after ? $shape : [continue]}}]]
    puts "eco route: $name kept $kept of [llength $old_shapes] shapes, [llength $old_upper] of them from Via3 up,\
      and has [expr {[llength $after] - $kept}] new"
    incr moved [expr {[llength $old_shapes] - $kept}]
  } else {
    puts "eco route: $name routed anew, [llength $after] shapes"
  }
}
puts "eco route: [llength $routed] nets routed, $moved shapes of the gaining nets moved"

# the held nets' special wire goes, since only the routed nets are taken
# from this session
foreach net [$block getNets] {
  if {[$net getName] in $routed || [$net getSigType] in {POWER GROUND}} continue
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  if {[$net isSpecial]} {
    $net clearSpecial
  }
}

write_def $::env(ROUTED_DEF)
set listing [open $::env(ROUTED_NETS) w]
puts $listing [join $routed \n]
close $listing
