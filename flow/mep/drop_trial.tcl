# Static drop trial: the routed macro's supply grid is rebuilt as a variant
# and one net is solved, each cell drawing the power that a table gives. It
# compares grid and fill variants and gives no verdict: the drop that counts
# is the sign-off command's.
#
#   openroad -exit -no_init flow/mep/drop_trial.tcl, with the environment
#   LAYOUT   OpenROAD database of the routed macro
#   POWER    tab-separated table with a header line, the instance in the
#            first column and its watts in the last
#   NET      VDD or VSS
#   STITCH   width in um of the Metal2 straps of flow/mep/grid.tcl, 0 for none;
#            the tree stage builds them 1.0 um wide
#   AS_FILL  decap masters swapped for the fill cell of the same size, or empty
#   OUT      voltage file (csv) that the solver writes
foreach name {LAYOUT POWER NET STITCH AS_FILL OUT} {
  if {![info exists ::env($name)]} { error "drop trial: $name is not set" }
}
read_db $::env(LAYOUT)
set block [ord::get_db_block]

# the signal wires are not part of the grid; the supply grid and its pins
# are built again
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    foreach port [$net getBTerms] { foreach pin [$port getBPins] { odb::dbBPin_destroy $pin } }
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $::env(AS_FILL)} {
    set fill [[ord::get_db] findMaster [string map {decap fill} $master]]
    if {$fill eq "NULL"} { error "drop trial: no fill cell for $master" }
    $inst swapMaster $fill
    incr swapped
  }
}
puts "drop trial: $swapped decaps as fill"

source [file dirname [info script]]/grid.tcl
supply_grid $::env(STITCH)

set table [open $::env(POWER)]
gets $table
set power [dict create]
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  dict set power [lindex $fields 0] [lindex $fields end]
}
close $table
set drawn 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $power $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $power $name]
    incr drawn
  }
}
puts "drop trial: power of $drawn cells from the table"
if {$drawn == 0} { error "drop trial: no cell of the table is in the layout" }

set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net $::env(NET) -voltage_file $::env(OUT)
