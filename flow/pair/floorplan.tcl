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
# rows stop 2.4 um inside the die, so that no rail, well or via of a cell
# reaches past the outline
set inset 2.4
initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] \
  -core_area [list $inset $inset [expr {$width - $inset}] [expr {$height - $inset}]]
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

# chain and timebase pass between the copies by abutment alone, so every
# pin of u_west on a portless net of u_east must end where its partner begins
set west [$block findInst u_west]
set east [$block findInst u_east]
set joined 0
set faults {}
foreach iterm [$west getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
  set partner ""
  foreach other [$net getITerms] {
    if {[$other getInst] eq $east} {
      set partner $other
    }
  }
  if {$partner eq ""} continue
  lassign [pin_shape $iterm] west_layer west_box
  lassign [pin_shape $partner] east_layer east_box
  set name [[$iterm getMTerm] getName]
  if {[llength [$net getITerms]] != 2} {
    lappend faults "$name has more than the two copies on its net"
  } elseif {$west_layer ne $east_layer} {
    lappend faults "$name on $west_layer meets its partner on $east_layer"
  } elseif {[$west_box xMax] != [$east_box xMin] || [$west_box yMin] != [$east_box yMin] || [$west_box yMax] != [$east_box yMax]} {
    lappend faults "$name at [$west_box xMax] [$west_box yMin] [$west_box yMax] misses its partner at [$east_box xMin] [$east_box yMin] [$east_box yMax]"
  }
  incr joined
}
puts "floorplan: $joined nets pass between the copies by abutment"
if {[llength $faults]} {
  error "floorplan: [llength $faults] pins between the copies do not abut: [lrange $faults 0 4]"
}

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
    lassign [pin_shape $iterm] layer box
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend sides [copy_edge $iterm]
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
