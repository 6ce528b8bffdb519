source [file dirname [info script]]/setup.tcl

# start: the routed database of release 1.0
read_db $::env(START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
routing_layers
flow_hook load
set block [ord::get_db_block]
set db [ord::get_db]

report_worst_slack -max
report_worst_slack -min
proc count_cells {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {![string match FILLER_* [$inst getName]]} {
      incr count
    }
  }
  return $count
}
set start_cells [count_cells]

global_route -start_incremental

# edits, written by eco_cone.py in the database's own names
proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_instance {name master near} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation {*}[[$::block findInst $near] getLocation]
  $inst setPlacementStatus PLACED
}

proc eco_connect {inst pin net} {
  [[$::block findInst $inst] findITerm $pin] connect [$::block findNet $net]
}

proc eco_disconnect {inst pin} {
  [[$::block findInst $inst] findITerm $pin] disconnect
}

proc eco_remove {inst} {
  odb::dbInst_destroy [$::block findInst $inst]
}

proc eco_remove_net {net} {
  odb::dbNet_destroy [$::block findNet $net]
}

source $::env(EDITS)
global_connect

# new cells start at the middle of the pins that they join
foreach name $eco_added {
  set inst [$block findInst $name]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lassign [[$other getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] > 0} {
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  }
}

# placement: every start cell locked, so that only the new cells move;
# fillers make way and fill the rows again behind them
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_added [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
filler_placement $fill_masters
global_connect

# routing: the nets whose pins changed lose their wires and are routed again
foreach name $eco_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $results/reports/5_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
check_antennas -report_file $results/reports/5_eco_antennas.rpt

puts "eco: [llength $eco_added] cells added, [expr {[count_cells] - $start_cells}] more in all without fillers, [llength $eco_nets] nets routed again"

flow_hook route
save_stage 5_route
write_def $results/final.def

extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $results/5_route.spef
read_spef $results/5_route.spef
report_stage 5_route
foreach name $eco_added {
  report_checks -through [get_pins $name/*] -path_delay max -corner slow >> $results/reports/5_eco.rpt
  report_checks -through [get_pins $name/*] -path_delay min -corner fast >> $results/reports/5_eco.rpt
}
