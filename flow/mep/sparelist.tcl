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

# each group's region is the reset region of the function flip-flop nearest it
set flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match *df* [[$inst getMaster] getName]]} continue
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
  if {[regexp {^reset_(.+)_[0-9]+_[0-9]+$} [[$reset getNet] getName] -> region]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $region]
  }
}
if {![llength $flops]} {
  error "sparelist: no flip-flop on a reset tree"
}
set group_region {}
foreach row $rows {
  lassign $row group name master x y
  if {[dict exists $group_region $group]} continue
  set best Inf
  foreach flop $flops {
    lassign $flop fx fy region
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best} {
      set best $distance
      dict set group_region $group $region
    }
  }
}

# the spares that an ECO has used, from its list
set used {}
if {[info exists ::env(USED_SPARES)]} {
  set source [open $::env(USED_SPARES)]
  gets $source
  while {[gets $source line] >= 0} {
    if {[string trim $line] eq ""} continue
    dict set used [lindex [split $line ,] 0] 1
  }
  close $source
}

set list $::env(SPARELIST)
file mkdir [file dirname $list]
set out [open $list.new w]
puts $out "# written by flow/mep/sparelist.tcl from $stage.odb of [$block getName]"
puts $out "group,instance,master,x_um,y_um,orientation,region,state"
foreach row $rows {
  lassign $row group name master x y orient
  set state [expr {[dict exists $used $name] ? "used" : "free"}]
  puts $out [join [list $group $name $master [microns $x] [microns $y] $orient [dict get $group_region $group] $state] ,]
}
close $out
file rename -force $list.new $list
puts "sparelist: [dict size $groups] groups, [llength $rows] cells, [dict size $used] used, in $list"
