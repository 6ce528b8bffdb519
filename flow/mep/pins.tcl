set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set spine_west [expr {[ord::dbu_to_microns [[$block getCoreArea] xMin]] \
  + [ord::dbu_to_microns [[[ord::get_db] findMaster $field_bank] getWidth]]}]
set spine_east [expr {$spine_west + $::env(SPINE_WIDTH)}]

proc ports {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

# chain and timebase cross the lane band on Metal3, each input at the same
# height as the output of the same name, so that abutted copies meet pin to pin
set lanes_south 0
set lanes_north $die_height
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $ring_bank} {
    set lanes_south [expr {max($lanes_south, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
  } elseif {$master eq $field_bank} {
    set lanes_north [expr {min($lanes_north, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
  }
}
set corridor [expr {($lanes_south + $lanes_north) / 2.0}]
set crossing {
  tb_pps_in        tb_pps_out
  chain_in_active  chain_out_active
  chain_in_valid   chain_out_valid
  chain_in_first   chain_out_first
  chain_in_last    chain_out_last
  chain_in_ready   chain_out_ready
}
foreach bit [lsort -integer [lmap name [ports chain_in_data*] {regsub {.*\[(\d+)\]} $name {\1}}]] {
  lappend crossing "chain_in_data\[$bit\]" "chain_out_data\[$bit\]"
}
set pitch 2.52
set y [expr {0.42 * round(($corridor - $pitch * [llength $crossing] / 4.0) / 0.42)}]
foreach {west east} $crossing {
  place_pin -pin_name $west -layer Metal3 -location [list 0 $y] -pin_size {1.0 0.2} -force_to_die_boundary
  place_pin -pin_name $east -layer Metal3 -location [list $die_width $y] -pin_size {1.0 0.2} -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

# the clock enters at the centre of the north edge
set centre [expr {0.48 * round($die_width / 2.0 / 0.48)}]
place_pin -pin_name clk -layer Metal2 -location [list $centre $die_height] -pin_size {0.2 1.0} -force_to_die_boundary

# stream south, registers, clocks, resets and scan north, all within the spine
set spine "[format %.2f [expr {$spine_west + 10.0}]]-[format %.2f [expr {$spine_east - 10.0}]]"
set_io_pin_constraint -pin_names [ports st_*] -region bottom:$spine
set north [concat [ports s_axi_*] axi_clk rst_n axi_rst_n scan_en test_mode [ports scan_in*] [ports scan_out*]]
set_io_pin_constraint -pin_names $north -region top:$spine
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 4 -min_distance_in_tracks
