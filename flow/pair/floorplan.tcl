source [file dirname [info script]]/setup.tcl

read_verilog $::env(NETLIST)
link_design addax_pair
read_constraints

# two copies abutted west to east inside a margin ring for the port buffers
set block [ord::get_db_block]
set copy [[ord::get_db] findMaster addax_mep]
set copy_width [ord::dbu_to_microns [$copy getWidth]]
set copy_height [ord::dbu_to_microns [$copy getHeight]]
set margin $::env(PAIR_MARGIN)
set width [expr {2 * $copy_width + 2 * $margin}]
set height [expr {$copy_height + 2 * $margin}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
routing_layers

foreach {name x} [list u_west $margin u_east [expr {$margin + $copy_width}]] {
  place_macro -macro_name $name -location [list $x $margin] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus LOCKED
}
cut_rows -halo_width_x 4 -halo_width_y 4

# each port faces the copy pin that it serves, on the same layer; ports
# that both copies take sit midway between their two pins
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  set xs {}
  set ys {}
  set sides {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] ne $copy} continue
    set box [$iterm getBBox]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    set inst_box [[$iterm getInst] getBBox]
    if {[$box yMin] == [$inst_box yMin]} {
      lappend sides south
    } elseif {[$box yMax] == [$inst_box yMax]} {
      lappend sides north
    } elseif {[$box xMin] == [$inst_box xMin]} {
      lappend sides west
    } else {
      lappend sides east
    }
  }
  if {![llength $xs]} continue
  set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
  set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  switch [lindex $sides 0] {
    south {set location [list $x 0]}
    north {set location [list $x $height]}
    west {set location [list 0 $y]}
    east {set location [list $width $y]}
  }
  place_pin -pin_name [$bterm getName] -layer $layer -location $location -force_to_die_boundary
}

flow_hook floorplan
save_stage 1_floorplan
