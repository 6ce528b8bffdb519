set block [ord::get_db_block]
set db [ord::get_db]

# one group: the cells in row order, each input with the tie cell that holds it
set spare_cells {
  tie_high sg13g2_tiehi
  nand2_0 sg13g2_nand2_1
  nand2_1 sg13g2_nand2_1
  a21oi sg13g2_a21oi_1
  flop sg13g2_dfrbpq_1
  tie_low_0 sg13g2_tielo
  nor2_0 sg13g2_nor2_1
  nor2_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_1
  inv_1 sg13g2_inv_1
  buf sg13g2_buf_4
  tie_low_1 sg13g2_tielo
  mux2 sg13g2_mux2_1
  o21ai sg13g2_o21ai_1
}

# The kit's fanout limit of 8 holds tie nets too, so the 23 inputs share
# three tie cells. The flop is held in reset with its clock low.
set spare_ties {
  tie_high {nand2_0/A nand2_0/B nand2_1/A nand2_1/B a21oi/A1 a21oi/A2 a21oi/B1 mux2/S}
  tie_low_0 {nor2_0/A nor2_0/B nor2_1/A nor2_1/B inv_0/A inv_1/A buf/A flop/CLK}
  tie_low_1 {mux2/A0 mux2/A1 o21ai/A1 o21ai/A2 o21ai/B1 flop/D flop/RESET_B}
}
set tie_pins {tie_high L_HI tie_low_0 L_LO tie_low_1 L_LO}

set group_width 0
foreach {suffix master} $spare_cells {
  incr group_width [[$db findMaster $master] getWidth]
}

# grid of tiles of about 200 um over the core
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu 200]
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set rows [expr {max(1, round(double([$core dy]) / $pitch))}]
set tile_width [expr {[$core dx] / $columns}]
set tile_height [expr {[$core dy] / $rows}]

# Rows are already cut around the macros' halos and short of the keep-out.
# The read data strips beside the macros' pins are kept clear as well.
set blocked {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# free spans of a row between two x limits
proc free_spans {row_box x0 x1} {
  set spans [list [list [expr {max($x0, [$row_box xMin])}] [expr {min($x1, [$row_box xMax])}]]]
  foreach box $::blocked {
    lassign $box bx0 by0 bx1 by1
    if {$by1 <= [$row_box yMin] || $by0 >= [$row_box yMax]} continue
    set next {}
    foreach span $spans {
      lassign $span s0 s1
      if {$bx1 <= $s0 || $bx0 >= $s1} {
        lappend next $span
        continue
      }
      if {$bx0 > $s0} {
        lappend next [list $s0 $bx0]
      }
      if {$bx1 < $s1} {
        lappend next [list $bx1 $s1]
      }
    }
    set spans $next
  }
  return $spans
}

# the legal place nearest the tile's centre, or none in a tile under a macro
set groups 0
set spare_area 0
for {set row_index 0} {$row_index < $rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {[$core xMin] + $column * $tile_width}]
    set y0 [expr {[$core yMin] + $row_index * $tile_height}]
    set x1 [expr {$x0 + $tile_width}]
    set y1 [expr {$y0 + $tile_height}]
    set centre_x [expr {($x0 + $x1) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]

    set best ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < $y0 || [$box yMax] > $y1} continue
      set site_width [[$row getSite] getWidth]
      set origin_x [lindex [$row getOrigin] 0]
      foreach span [free_spans $box $x0 $x1] {
        lassign $span s0 s1
        set first [expr {$origin_x + $site_width * int(ceil(double($s0 - $origin_x) / $site_width))}]
        set last [expr {$origin_x + $site_width * int(floor(double($s1 - $group_width - $origin_x) / $site_width))}]
        if {$last < $first} continue
        set wanted [expr {$centre_x - $group_width / 2}]
        set x [expr {$origin_x + $site_width * round(double($wanted - $origin_x) / $site_width)}]
        set x [expr {min(max($x, $first), $last)}]
        set distance [expr {abs($x + $group_width / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $row $x]
        }
      }
    }
    if {$best eq ""} continue
    lassign $best distance row x

    set prefix spare_${row_index}_${column}
    set y [[$row getBBox] yMin]
    set orient [$row getOrient]
    foreach {suffix master_name} $spare_cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    # a net may not take the name of a cell in the netlist
    foreach {tie loads} $spare_ties {
      set net [odb::dbNet_create $block ${prefix}_[string range $tie 4 end]]
      [[$block findInst ${prefix}_$tie] findITerm [dict get $tie_pins $tie]] connect $net
      foreach load $loads {
        lassign [split $load /] suffix pin
        [[$block findInst ${prefix}_$suffix] findITerm $pin] connect $net
      }
    }

    # kept from repair, cloning and buffering at every later stage
    foreach {suffix master_name} $spare_cells {
      [$block findInst ${prefix}_$suffix] setDoNotTouch 1
    }
    foreach {tie loads} $spare_ties {
      [$block findNet ${prefix}_[string range $tie 4 end]] setDoNotTouch 1
    }
    incr groups
  }
}
global_connect

set cells [expr {$groups * [llength $spare_cells] / 2}]
puts "spares: $groups groups on a grid of $columns x $rows tiles, $cells cells, [format %.0f $spare_area] um2"
if {$groups == 0} {
  error "spares: no tile has room for a group"
}
