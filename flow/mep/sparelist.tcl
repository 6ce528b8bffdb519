set stage 5_route
if {[info exists ::env(SPARE_STAGE)]} {
  set stage $::env(SPARE_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]

proc microns {value} {
  format %.3f [expr {double($value) / [$::block getDbUnitsPerMicron]}]
}

# every spare cell with its master and its origin, by group and row order
set rows {}
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> group]} continue
  if {![$inst isFixed]} {
    error "sparelist: [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  lassign [$inst getLocation] x y
  lappend rows [list $group [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  dict incr groups $group
}
if {![llength $rows]} {
  error "sparelist: no spare cells in $stage"
}
set rows [lsort -dictionary -index 0 [lsort -integer -index 3 $rows]]

set list $::env(SPARELIST)
file mkdir [file dirname $list]
set out [open $list.new w]
puts $out "# written by flow/mep/sparelist.tcl from $stage.odb of [$block getName]"
puts $out "group,instance,master,x_um,y_um,orientation"
foreach row $rows {
  lassign $row group name master x y orient
  puts $out [join [list $group $name $master [microns $x] [microns $y] $orient] ,]
}
close $out
file rename -force $list.new $list
puts "sparelist: [dict size $groups] groups, [llength $rows] cells in $list"
