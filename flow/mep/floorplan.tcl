source [file dirname [info script]]/setup.tcl

read_verilog $::env(NETLIST)
link_design addax_mep
flow_hook link

# swap before the constraints are read, so that they bind to the scan
# twins, and before the outline is sized, so that it holds their area
source $flow_dir/scan_swap.tcl
read_constraints

# outline from the cell area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set keepout $::env(KEEPOUT_SIZE)
set keepout_core [expr {($keepout - $margin) ** 2}]
set needed [expr {($cell_area + $macro_area) / $utilization + $keepout_core}]

# (width - 2 margin) (aspect width - 2 margin) = needed
set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $needed}]
set width [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# the east ring bank of the first row must stay west of the keep-out
set spine_west [expr {$margin + [ord::dbu_to_microns [[[ord::get_db] findMaster $field_bank] getWidth]]}]
set spine_east [expr {$spine_west + $::env(SPINE_WIDTH)}]
set ring_width [ord::dbu_to_microns [[[ord::get_db] findMaster $ring_bank] getWidth]]
set narrowest [expr {$spine_east + $ring_width + $keepout}]
if {$width < $narrowest} {
  puts "floorplan: the cells fill a [format %.0f $width] um wide outline, widened to [format %.0f $narrowest] um for the ring banks"
  set width $narrowest
}

# steps of 2.4 um keep the width on the 0.48 um site grid and the height,
# 1.4 times that, on the 0.42 um track grid
set width [expr {2.4 * ceil($width / 2.4)}]
set height [expr {$aspect * $width}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
routing_layers

source $flow_dir/macros.tcl
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# south-east keep-out for the slot's process monitor
set tech [[ord::get_db] getTech]
set keepout_box [list [ord::microns_to_dbu [expr {$width - $keepout}]] 0 \
  [ord::microns_to_dbu $width] [ord::microns_to_dbu $keepout]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_box
}

# rows stop 1 um short of the keep-out, since a rail any closer to its
# Metal1 blockage gets no vias and leaves the cells on it unpowered
set clearance [ord::microns_to_dbu 1.0]
set keepout_west [expr {[lindex $keepout_box 0] - $clearance}]
set keepout_north [expr {[lindex $keepout_box 3] + $clearance}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_north || [$box xMax] <= $keepout_west} continue
  set site [$row getSite]
  set origin [$row getOrigin]
  set sites [expr {($keepout_west - [lindex $origin 0]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}

source $flow_dir/pins.tcl

set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - $keepout_core}]
puts "floorplan: die [format %.2f $width] x [format %.2f $height] um, cells [format %.0f $cell_area] um2,\
  macros [format %.0f $macro_area] um2, utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]%"

flow_hook floorplan
save_stage 1_floorplan
