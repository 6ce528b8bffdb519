source [file dirname [info script]]/setup.tcl
load_stage 4_cts 1

global_route -congestion_report_file $results/reports/5_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement

# A net across a copy's edge can break the antenna rule in the stream while
# the router's check passes, since the abstract leaves some copy inputs
# without a gate area. A diode stands beside each copy input that a wire of
# the pair reaches, and beside each gate that a copy output drives. The nets
# between the copies join by abutment and need none.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach copy [list [$block findInst u_west] [$block findInst u_east]] {
  foreach iterm [$copy getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set gates {}
    set wired 0
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if {[$master isBlock]} continue
      set wired 1
      if {[$iterm isOutputSignal] && [$other isInputSignal]} {
        lappend gates $other
      }
    }
    if {!$wired} continue

    if {[$iterm isInputSignal]} {
      set box [lindex [pin_shape $iterm] 1]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set copy_box [$copy getBBox]
      set clearance [ord::microns_to_dbu 6.0]
      switch [copy_edge $iterm] {
        south {set y [expr {[$copy_box yMin] - $clearance - [$diode getHeight]}]}
        north {set y [expr {[$copy_box yMax] + $clearance}]}
        west {set x [expr {[$copy_box xMin] - $clearance - [$diode getWidth]}]}
        east {set x [expr {[$copy_box xMax] + $clearance}]}
      }
      set places [list [list $x $y]]
    } else {
      set places [lmap gate $gates {[$gate getInst] getLocation}]
    }

    foreach place $places {
      set name [regsub -all {[^A-Za-z0-9_]} "antenna_[$copy getName]_[[$iterm getMTerm] getName]_$diodes" _]
      set inst [odb::dbInst_create $block $diode $name]
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      incr diodes
    }
  }
}
puts "route: $diodes antenna diodes beside the copies"
global_connect
detailed_placement
check_placement -verbose
global_route -congestion_report_file $results/reports/5_congestion.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $results/reports/5_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
check_antennas -report_file $results/reports/5_antennas.rpt

# The chain and timebase nets join the copies where their pins abut. Each
# gets a wire of its pins' layer from one pin's centre to the other's, which
# lies inside the two pin shapes and adds no metal to the stream, so that
# the nets carry extracted parasitics like every other.
set abutted 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [$net getWire] ne "NULL"} continue
  if {![[[[lindex $iterms 0] getInst] getMaster] isBlock] ||
      ![[[[lindex $iterms 1] getInst] getMaster] isBlock]} continue
  lassign [pin_shape [lindex $iterms 0]] layer_a box_a
  lassign [pin_shape [lindex $iterms 1]] layer_b box_b
  set y_a [expr {([$box_a yMin] + [$box_a yMax]) / 2}]
  set y_b [expr {([$box_b yMin] + [$box_b yMax]) / 2}]
  if {$layer_a ne $layer_b || $y_a != $y_b || [$box_a xMax] != [$box_b xMin]} {
    error "route: [$net getName] joins the copies without abutting pins"
  }
  set layer [[$block getTech] findLayer $layer_a]
  if {[$layer getWidth] > [$box_a dy]} {
    error "route: [$net getName] has pins narrower than a wire of $layer_a"
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint [expr {([$box_a xMin] + [$box_a xMax]) / 2}] $y_a
  $encoder addITerm [lindex $iterms 0]
  $encoder addPoint [expr {([$box_b xMin] + [$box_b xMax]) / 2}] $y_b
  $encoder addITerm [lindex $iterms 1]
  $encoder end
  incr abutted
}
puts "route: $abutted nets joined by abutment carry a wire inside their pins"

flow_hook route
save_stage 5_route
write_def $results/final.def

extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $results/5_route.spef
read_spef $results/5_route.spef
report_stage 5_route
