set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_north [ord::dbu_to_microns [$core yMax]]

# banks by master, and the field banks by the unit that owns them
set ring {}
set profile {}
set history {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $ring_bank} {
    lappend ring [$inst getName]
  } elseif {$master eq $field_bank} {
    if {[regexp {(^|[./])u_history[./]} [$inst getName]]} {
      lappend history [$inst getName]
    } else {
      lappend profile [$inst getName]
    }
  }
}
set ring [lsort -dictionary $ring]
set profile [lsort -dictionary $profile]
set history [lsort -dictionary $history]
if {[llength $ring] != 6 || [llength $profile] != 2 || [llength $history] != 2} {
  error "macros: expected 6 ring, 2 profile and 2 history banks, found\
    [llength $ring], [llength $profile] and [llength $history]"
}

proc on_sites {x} {
  expr {$::core_west + 0.48 * ceil(($x - $::core_west) / 0.48 - 1e-6)}
}
proc on_tracks {y} {
  expr {0.42 * ceil($y / 0.42 - 1e-6)}
}

set ring_master [[ord::get_db] findMaster $ring_bank]
set field_master [[ord::get_db] findMaster $field_bank]
set ring_width [ord::dbu_to_microns [$ring_master getWidth]]
set ring_height [ord::dbu_to_microns [$ring_master getHeight]]
set field_width [ord::dbu_to_microns [$field_master getWidth]]
set field_height [ord::dbu_to_microns [$field_master getHeight]]

# columns: west edge, east of the spine, east edge
set west $core_west
set spine_west [expr {$core_west + $field_width}]
set spine_east [on_sites [expr {$spine_west + $::env(SPINE_WIDTH)}]]
set field_east [on_sites [expr {$core_east - $field_width - 0.48}]]

# bands, south to north; the ring logic band is 280 um and the lanes take
# 940 of every 1,436 um left between the ring and the history row
set row1 [on_tracks $core_south]
set row2 [on_tracks [expr {$row1 + $ring_height + 280.0}]]
# Back to back, the banks' edge wells stood closer than the kit's 1.8 um
# PWell width between NWells of different nets (NW.b1), so a 2.52 um gap
# parts them.
set row3 [on_tracks [expr {$row2 + $ring_height + 2.52}]]
set lanes_south [expr {$row3 + $ring_height}]
set history_row [expr {0.42 * floor(($core_north - $field_height) / 0.42)}]
set lanes_height [expr {($history_row - $lanes_south - $field_height) * 940.0 / 1436.0}]
set profile_row [on_tracks [expr {$lanes_south + $lanes_height}]]

# pin edges: R0 faces south, MX faces north
set placements [list \
  [lindex $ring 0] $west $row1 MX \
  [lindex $ring 1] $spine_east $row1 MX \
  [lindex $ring 2] $west $row2 R0 \
  [lindex $ring 3] $spine_east $row2 R0 \
  [lindex $ring 4] $west $row3 MX \
  [lindex $ring 5] $spine_east $row3 MX \
  [lindex $profile 0] $west $profile_row MX \
  [lindex $profile 1] $field_east $profile_row MX \
  [lindex $history 0] $west $history_row R0 \
  [lindex $history 1] $field_east $history_row R0]

foreach {name x y orient} $placements {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus LOCKED
  puts "macros: $name at [format {%.2f %.2f} $x $y] $orient"
}

# each read data register sits in a strip just outside the halo of its pin
# edge, because the bank's clock-to-output leaves under 1 ns for the wire
set depth 24.0
set halo $::env(MACRO_HALO)
set index 0
foreach {name x y orient} $placements {
  set inst [$block findInst $name]
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend registers [$load getInst]
      }
    }
  }
  if {![llength $registers]} continue

  set box [$inst getBBox]
  if {$orient eq "R0"} {
    set north [expr {[$box yMin] - [ord::microns_to_dbu $halo]}]
    set south [expr {$north - [ord::microns_to_dbu $depth]}]
  } else {
    set south [expr {[$box yMax] + [ord::microns_to_dbu $halo]}]
    set north [expr {$south + [ord::microns_to_dbu $depth]}]
  }
  set region [odb::dbRegion_create $block read_registers_$index]
  odb::dbBox_create $region [$box xMin] $south [$box xMax] $north
  set group [odb::dbGroup_create $region read_registers_$index]
  foreach register $registers {
    $group addInst $register
  }
  puts "macros: [llength $registers] read data registers of $name held beside its pins"
  incr index
}
