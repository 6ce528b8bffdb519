# The macro's supply grid, shared by the grid stage and the drop trial
# (flow/mep/drop_trial.tcl), so that a trial solves the grid that the flow
# builds. supply_grid's stitch_width is the width in um of Metal2 straps
# under the TopMetal1 straps, 0 for none; the grid stage builds none, and the
# tree stage adds them with stitch_columns after placement. The straps were
# tried in three places of the flow (run record "Static drop of release
# 2.0"), whose patches are kept with it.

# Metal2 straps under each TopMetal1 strap join the via stacks of one column,
# so that a row pair that draws more than its neighbours shares their stacks.
# A strap runs over consecutive rails of its net and ends where a bank, the
# keep-out or the core's edge breaks the rows, and it leaves out the row pairs
# in which a fixed cell (a spare cell, the reset tree) lies under it, since
# its pins would have no access there; the placer moves the other cells. The
# column's Metal2 is taken by the stacks' landing pads at every rail already,
# so the straps keep to the middle of the column, and each ends at the centre
# of its last rail, so that it reaches no further into a row than the pads.
proc stitch_columns {width} {
  set block [ord::get_db_block]
  set metal2 [[ord::get_db_tech] findLayer Metal2]
  set rail_pitch [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set half [expr {round($width * [$block getDbUnitsPerMicron] / 2.0)}]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    # the first cut layer of each stack, by column and height
    set columns [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1"} continue
        dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    set straps 0
    set skipped 0
    dict for {x heights} $columns {
      set x0 [expr {$x - $half}]
      set x1 [expr {$x + $half}]
      set heights [lsort -integer $heights]
      # a run of rails, each joined to the one before it
      set run [list [lindex $heights 0]]
      foreach y [concat [lrange $heights 1 end] end] {
        set joined 0
        if {$y ne "end" && $y - [lindex $run end] <= $rail_pitch} {
          set joined 1
          foreach box $fixed {
            lassign $box bx0 by0 bx1 by1
            if {$bx1 > $x0 && $bx0 < $x1 && $by1 > [lindex $run end] && $by0 < $y} {
              set joined 0
              incr skipped
              break
            }
          }
        }
        if {$joined} {
          lappend run $y
          continue
        }
        if {[llength $run] > 1} {
          odb::dbSBox_create $wire $metal2 $x0 [lindex $run 0] $x1 [lindex $run end] STRIPE
          incr straps
        }
        set run [list $y]
      }
    }
    puts "grid: $name Metal2 straps $straps over [dict size $columns] columns, $skipped row pairs left out over fixed cells"
    if {$straps == 0} { error "grid: no Metal2 strap for $name" }
  }
}

proc supply_grid {stitch_width} {
  # the banks: every block master in the design
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend banks [[$inst getMaster] getName] }
  }
  set banks [lsort -unique $banks]
  if {[llength $banks] == 0} { error "pdn: no bank in the design" }
  set_voltage_domain -name CORE -power VDD -ground VSS

  # cell rails and the TopMetal1 straps that the chip grid meets from TopMetal2
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 15.0 -extend_to_boundary
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}

  # Metal5 straps across the banks, where VDD!, VDDARRAY! and VSS! stand upright
  # on Metal4; VDD! reaches only the pin edge, so at least two VDD straps must
  # cross that 47 um (ring) or 38.8 um (field) deep strip in either orientation
  define_pdn_grid -name banks -macro -cells $banks -starts_with POWER
  add_pdn_stripe -grid banks -layer Metal5 -width 3.0 -pitch 30.0 -offset 5.0
  add_pdn_connect -grid banks -layers {Metal4 Metal5}
  add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

  pdngen
  if {$stitch_width > 0} { stitch_columns $stitch_width }
}
