set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set ring_bank RM_IHPSG13_2P_512x32_c2_bm_bist
set field_bank RM_IHPSG13_1P_512x64_c2_bm_bist
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$ring_bank.lef
read_lef $kit/sg13g2_sram/lef/$field_bank.lef
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set passed 0
set failed 0

proc verdict {ok item detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $item: $detail"
  } else {
    incr ::failed
    puts "FAIL $item: $detail"
  }
}

proc um {value} {
  ord::dbu_to_microns $value
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$height / $width}]
verdict [expr {abs($aspect - $::env(CORE_ASPECT_RATIO)) < 0.005}] outline \
  "[format {%.2f x %.2f um, height over width %.3f} $width $height $aspect]"

set keepout [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]
set keepout_box [list [expr {[$die xMax] - $keepout}] [$die yMin] [$die xMax] [expr {[$die yMin] + $keepout}]]
lassign $keepout_box kx0 ky0 kx1 ky1
set keepout_core [expr {max(0.0, [um [expr {min($kx1, [$core xMax]) - max($kx0, [$core xMin])}]]) \
  * max(0.0, [um [expr {min($ky1, [$core yMax]) - max($ky0, [$core yMin])}]])}]
set cell_area 0.0
set cell_count 0
set spare_area 0.0
set spare_count 0
set macro_area 0.0
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  } elseif {[regexp {^spare_[0-9]+_[0-9]+_} [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
verdict [expr {$unplaced == 0}] placed "$unplaced instances unplaced"
set free [expr {[um [$core dx]] * [um [$core dy]] - $keepout_core}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free}]
set spare_utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $free}]

# keep-out
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$keepout_box]} {
    lappend intruders [$inst getName]
  }
}
verdict [expr {[llength $intruders] == 0}] keepout_cells "[llength $intruders] instances inside [lrange $intruders 0 4]"

set hard 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= max($kx0, [$core xMin]) && [$box yMin] <= $ky0
      && [$box xMax] >= min($kx1, [$core xMax]) && [$box yMax] >= min($ky1, [$core yMax])} {
    set hard 1
  }
}
verdict $hard keepout_blockage "hard placement blockage over the keep-out"

set lower {Metal1 Metal2 Metal3 Metal4}
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
set missing [lmap layer $lower {expr {$layer in $obstructed ? [continue] : $layer}}]
verdict [expr {[llength $missing] == 0}] keepout_obstructions "routing obstructions missing on {$missing}"

# supply and signal shapes by layer
set supply_layers {}
set supply_in_keepout {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer $layers {
        dict set supply_layers $layer 1
        if {$layer in $lower && [overlaps $box {*}$keepout_box]} {
          dict set supply_in_keepout $layer 1
        }
      }
    }
  }
}

set signal_layers {}
set signal_in_keepout {}
set routed_segments 0
set definition [open $::env(DEF_FILE)]
set in_nets 0
while {[gets $definition line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  }
  if {!$in_nets || ![regexp {(ROUTED|NEW) (\S+) (.*)} $line -> kind layer rest]} continue
  dict set signal_layers $layer 1
  incr routed_segments
  if {$layer ni $lower} continue

  # points of a path, and patches drawn relative to the point before them
  set xs {}
  set ys {}
  set rest [regsub -all {\(|\)} $rest " "]
  set words [regexp -all -inline {\S+} $rest]
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word eq "RECT"} {
      lassign [lrange $words $i+1 $i+4] left bottom right top
      set x [lindex $xs end]
      set y [lindex $ys end]
      lappend xs [expr {$x + $left}] [expr {$x + $right}]
      lappend ys [expr {$y + $bottom}] [expr {$y + $top}]
      incr i 4
    } elseif {[string is integer -strict $word] || $word eq "*"} {
      set next [lindex $words $i+1]
      if {![string is integer -strict $next] && $next ne "*"} continue
      lappend xs [expr {$word eq "*" ? [lindex $xs end] : $word}]
      lappend ys [expr {$next eq "*" ? [lindex $ys end] : $next}]
      incr i
      if {[string is integer -strict [lindex $words $i+1]]} {
        incr i
      }
    }
  }
  if {[llength $xs]} {
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
      dict set signal_in_keepout $layer 1
    }
  }
}
close $definition

set pin_layers {}
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] ni {POWER GROUND}} {
        dict set pin_layers $layer 1
      }
      dict lappend pin_boxes [$bterm getName] $box
      if {$layer in $lower && [overlaps $box {*}$keepout_box]} {
        dict set signal_in_keepout $layer 1
      }
    }
  }
}
verdict [expr {[dict size $supply_in_keepout] + [dict size $signal_in_keepout] == 0}] keepout_metal \
  "supply shapes on {[dict keys $supply_in_keepout]}, signal shapes on {[dict keys $signal_in_keepout]}"

# Utilization is judged on the function's cells, before the clock tree and
# the repairs add to them. The spare cells are reported beside it.
set utilization_note [format {%.2f%% without spares, %.2f%% with them (%d cells %.0f um2, %d spare cells %.0f um2,\
  macros %.0f um2, core less keep-out %.0f um2), target %s%% within 2 points} $utilization $spare_utilization \
  $cell_count $cell_area $spare_count $spare_area $macro_area $free $::env(CORE_UTILIZATION)]
if {$routed_segments == 0} {
  verdict [expr {abs($utilization - $::env(CORE_UTILIZATION)) <= 2.0}] utilization $utilization_note
} else {
  puts "NOTE utilization of the routed design: $utilization_note"
}

# routing layers
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set settings [list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)]
verdict [expr {[lsearch -exact $allowed [lindex $settings 0]] >= 0 && [lsearch -exact $allowed [lindex $settings 1]] >= 0}] \
  routing_setting "signal routing on [join $settings -]"
set top [lsearch -exact $allowed $::env(MAX_ROUTING_LAYER)]
set above [lmap layer [dict keys [dict merge $signal_layers $pin_layers]] {
  expr {[lsearch -exact [lrange $allowed 0 $top] $layer] >= 0 ? [continue] : $layer}}]
verdict [expr {[llength $above] == 0}] routing_signal_layers "signal wires and pins above [lindex $settings 1]: {$above}"
verdict [expr {![dict exists $supply_layers TopMetal2] && ![dict exists $signal_layers TopMetal2]}] routing_topmetal2 \
  "supply layers {[lsort [dict keys $supply_layers]]}"
set supply_pins {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [dict exists $pin_boxes $name]} {
    foreach box [dict get $pin_boxes $name] {
      dict set supply_pins $name [[$box getTechLayer] getName] 1
    }
  }
}
verdict [expr {[dict exists $supply_pins VDD TopMetal1] && [dict exists $supply_pins VSS TopMetal1]
  && [llength [dict keys [dict get $supply_pins VDD]]] == 1 && [llength [dict keys [dict get $supply_pins VSS]]] == 1}] \
  supply_pins "VDD and VSS pins on {[lsort -unique [concat {*}[lmap {n l} $supply_pins {dict keys $l}]]]}"

# macros
set spine_west [expr {[um [$core xMin]] + [um [[[ord::get_db] findMaster $field_bank] getWidth]]}]
set spine_east [expr {$spine_west + $::env(SPINE_WIDTH)}]
set in_spine {}
set wrong {}
set ring {}
set field {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[um [$box xMax]] > $spine_west && [um [$box xMin]] < $spine_east} {
    lappend in_spine [$inst getName]
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
  if {[[$inst getMaster] getName] eq $ring_bank} {
    lappend ring [list $inst [$box yMin] [$box xMin]]
  } else {
    lappend field [list $inst [$box yMin] [$box xMin]]
  }
}
verdict [expr {[llength $ring] == 6 && [llength $field] == 4}] macro_count "[llength $ring] ring and [llength $field] field banks"
verdict [expr {[llength $in_spine] == 0}] macro_spine \
  "[format {x %.2f to %.2f um} $spine_west $spine_east], macros inside {$in_spine}"
verdict [expr {[llength $wrong] == 0}] macro_orientation "turned macros {$wrong}"

# pin edges by band, south to north: ring MX, R0, MX; profile MX; history R0
set expected [concat MX MX R0 R0 MX MX]
set ring [lsort -integer -index 1 $ring]
set field [lsort -integer -index 1 $field]
set facing {}
foreach entry $ring orient $expected {
  set inst [lindex $entry 0]
  if {[$inst getOrient] ne $orient} {
    lappend facing "[$inst getName] [$inst getOrient] not $orient"
  }
}
foreach entry $field orient {MX MX R0 R0} {
  set inst [lindex $entry 0]
  set history [regexp {(^|[./])u_history[./]} [$inst getName]]
  if {[$inst getOrient] ne $orient || $history != ($orient eq "R0")} {
    lappend facing "[$inst getName] [$inst getOrient] not $orient"
  }
}
verdict [expr {[llength $facing] == 0}] macro_pin_edges "{$facing}"

# pins by group
proc pin_side {name} {
  set boxes [dict get $::pin_boxes $name]
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side inside
  if {[$box xMin] == [$::die xMin]} {
    set side west
  } elseif {[$box xMax] == [$::die xMax]} {
    set side east
  } elseif {[$box yMin] == [$::die yMin]} {
    set side south
  } elseif {[$box yMax] == [$::die yMax]} {
    set side north
  }
  list $side [um $x] [um $y] $layer
}

set lanes_south [tcl::mathfunc::max {*}[lmap entry $ring {um [[[lindex $entry 0] getBBox] yMax]}]]
set lanes_north [tcl::mathfunc::min {*}[lmap entry $field {um [[[lindex $entry 0] getBBox] yMin]}]]
set misplaced {}
set unpaired {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $pin_boxes $name]} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [pin_side $name] side x y layer
  if {[string match st_* $name]} {
    set ok [expr {$side eq "south" && $x > $spine_west && $x < $spine_east}]
  } elseif {[regexp {^(chain_in_|tb_pps_in$)} $name]} {
    set ok [expr {$side eq "west" && $layer eq "Metal3" && $y > $lanes_south && $y < $lanes_north}]
    set partner [string map {_in _out} $name]
    if {![dict exists $pin_boxes $partner]} {
      lappend unpaired "$name without $partner"
    } else {
      lassign [pin_side $partner] partner_side partner_x partner_y partner_layer
      if {$partner_side ne "east" || $partner_y != $y || $partner_layer ne $layer} {
        lappend unpaired "$name at $y on $layer, $partner $partner_side at $partner_y on $partner_layer"
      }
    }
  } elseif {[regexp {^(chain_out_|tb_pps_out$)} $name]} {
    set ok [expr {$side eq "east" && $layer eq "Metal3"}]
  } elseif {[regexp {^(s_axi_|clk$|axi_clk$|rst_n$|axi_rst_n$|scan_|test_mode$)} $name]} {
    set ok [expr {$side eq "north" && $x > $spine_west && $x < $spine_east}]
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend misplaced "$name $side [format {%.2f %.2f} $x $y] $layer"
  }
}
verdict [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] misplaced [lrange $misplaced 0 5]"
verdict [expr {[llength $unpaired] == 0}] pin_pairs "[llength $unpaired] west pins without an east partner at the same height and layer [lrange $unpaired 0 5]"

# scan chains, traced back from each output through buffers and lockup latches
proc driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_domain {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set source [driver $net]
    if {$source eq ""} {
      return ""
    }
    if {[string match *dbBTerm $source]} {
      return [$source getName]
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

# Spare groups: every cell of a group is fixed, abuts the one before it in
# one row, has each input on a tie net of its own group and drives nothing.
# Where an ECO has used some cells of a group, the others must keep the
# very tie pins of the recipe.
set spare_masters {
  tie_high sg13g2_tiehi nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 a21oi sg13g2_a21oi_1
  flop sg13g2_dfrbpq_1 tie_low_0 sg13g2_tielo nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 buf sg13g2_buf_4 tie_low_1 sg13g2_tielo
  mux2 sg13g2_mux2_1 o21ai sg13g2_o21ai_1
}
set spare_ties {
  tie_high {nand2_0/A nand2_0/B nand2_1/A nand2_1/B a21oi/A1 a21oi/A2 a21oi/B1 mux2/S}
  tie_low_0 {nor2_0/A nor2_0/B nor2_1/A nor2_1/B inv_0/A inv_1/A buf/A flop/CLK}
  tie_low_1 {mux2/A0 mux2/A1 o21ai/A1 o21ai/A2 o21ai/B1 flop/D flop/RESET_B}
}
set tie_of {}
dict for {tie loads} $spare_ties {
  foreach load $loads {
    dict set tie_of $load $tie
  }
}
set spare_groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+_[0-9]+)_(.+)$} [$inst getName] -> prefix suffix]} {
    dict set spare_groups $prefix $suffix $inst
  }
}

# used spares of a metal-only ECO, listed as instance,master,use
set listed {}
set list_faults {}
if {[info exists ::env(USED_SPARES)]} {
  set list_file $::env(USED_SPARES)
  if {[catch {open $list_file} channel]} {
    lappend list_faults "cannot read $list_file"
  } else {
    set header 0
    set line_number 0
    while {[gets $channel line] >= 0} {
      incr line_number
      set line [string trim $line]
      if {$line eq "" || [string match #* $line]} continue
      if {!$header} {
        if {[regsub -all {\s} $line ""] ne "instance,master,use"} {
          lappend list_faults "$list_file line $line_number is no header instance,master,use"
          break
        }
        set header 1
        continue
      }
      if {![regexp {^([^,"\s]+)\s*,\s*([^,"\s]+)\s*,\s*("(?:[^"]|"")*"|[^,"]*)$} $line -> name master use]} {
        lappend list_faults "$list_file line $line_number is not instance,master,use"
        continue
      }
      if {[string match {"*} $use]} {
        set use [string map {{""} {"}} [string range $use 1 end-1]]
      }
      if {[string trim $use] eq ""} {
        lappend list_faults "$list_file line $line_number gives no use"
      } elseif {[dict exists $listed $name]} {
        lappend list_faults "$name listed twice"
      } else {
        dict set listed $name [list $master [string trim $use]]
      }
    }
    close $channel
    if {!$header && ![llength $list_faults]} {
      lappend list_faults "$list_file has no header"
    }
  }

  # A list that can't be read is not used, so every changed group fails.
  if {[llength $list_faults]} {
    set listed {}
  }
}

set used_groups {}
dict for {name entry} $listed {
  lassign $entry master use
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend list_faults "$name not in the layout"
  } elseif {![regexp {^(spare_[0-9]+_[0-9]+)_(.+)$} $name -> prefix suffix] || ![dict exists $spare_masters $suffix]} {
    lappend list_faults "$name is no spare cell"
  } elseif {[[$inst getMaster] getName] ne $master} {
    lappend list_faults "$name is [[$inst getMaster] getName], listed as $master"
  } else {
    dict set used_groups $prefix $suffix $use
  }
}

set broken {}
set spare_faults {}
set spare_flops {}
set used_flops {}
set accepted {}
dict for {prefix cells} $spare_groups {
  set used {}
  if {[dict exists $used_groups $prefix]} {
    set used [dict get $used_groups $prefix]
  }
  set faults {}
  set previous ""
  foreach {suffix master} $spare_masters {
    set name ${prefix}_$suffix
    if {![dict exists $cells $suffix]} {
      lappend faults "no $name"
      continue
    }
    set inst [dict get $cells $suffix]
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "$name is [[$inst getMaster] getName]"
    }
    if {![$inst isFixed]} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {$previous ne ""} {
      set before [$previous getBBox]
      set box [$inst getBBox]
      if {[$box xMin] != [$before xMax] || [$box yMin] != [$before yMin]} {
        lappend faults "$name moved"
      }
    }
    set previous $inst

    # A used cell may connect to anything, but one still on its ties with
    # its outputs open is listed without a use. A tie cell counts as used
    # when it drives a load outside the recipe or none at all.
    if {[dict exists $used $suffix]} {
      set in_use 0
      set loads {}
      set tie_cell [regexp {^sg13g2_tie} $master]
      if {$tie_cell} {
        set loads [lmap entry [dict get $spare_ties $suffix] {string cat ${prefix}_$entry}]
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
          set driven 0
          if {$net ne "NULL"} {
            set driven [llength [$net getBTerms]]
            foreach load [$net getITerms] {
              if {$load eq $iterm} continue
              incr driven
              if {"[[$load getInst] getName]/[[$load getMTerm] getName]" ni $loads} {
                set in_use 1
              }
            }
            if {[llength [$net getBTerms]]} {
              set in_use 1
            }
          }
          if {$tie_cell && $driven == 0} {
            set in_use 1
          }
        } else {
          set source [driver $net]
          if {$source eq "" || [string match *dbBTerm $source]
              || ![regexp {^sg13g2_tie} [[[$source getInst] getMaster] getName]]} {
            set in_use 1
          }
        }
      }
      if {$in_use} {
        dict incr accepted $prefix
        if {$suffix eq "flop"} {
          lappend used_flops [list $name [dict get $used $suffix]]
        }
      } else {
        set reason "inputs on ties and outputs open"
        if {$tie_cell} {
          set reason "driving only loads of the recipe"
        }
        lappend list_faults "$name listed but unused, $reason"
      }
      continue
    }

    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {![regexp {^sg13g2_tie} $master]} {
          if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend faults "$name/$pin drives [$net getName]"
          }
        } elseif {![llength $used]} {
          if {$net eq "NULL" || [llength [$net getITerms]] > 9} {
            lappend faults "$name/$pin has no net or over 8 loads"
          }
        } else {
          # the tie of a used group keeps some of its own loads and no other
          set loads [lmap entry [dict get $spare_ties $suffix] {string cat ${prefix}_$entry}]
          set driven 0
          if {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
              lappend faults "$name/$pin drives the pin [$bterm getName]"
            }
            foreach load [$net getITerms] {
              if {$load eq $iterm} continue
              incr driven
              set load_pin [[$load getInst] getName]/[[$load getMTerm] getName]
              if {$load_pin ni $loads} {
                lappend faults "$name/$pin drives $load_pin"
              }
            }
          }
          if {$driven == 0} {
            lappend faults "$name/$pin left without loads and not listed"
          }
        }
        continue
      }
      set source [driver $net]
      if {![llength $used]} {
        if {$source eq "" || [string match *dbBTerm $source]
            || ![regexp "^${prefix}_tie_" [[$source getInst] getName]]} {
          lappend faults "$name/$pin not on a tie of its group"
        }
      } else {
        if {![dict exists $tie_of $suffix/$pin]} {
          lappend faults "$name/$pin is no pin of the recipe"
          continue
        }
        set tie ${prefix}_[dict get $tie_of $suffix/$pin]
        if {$source eq "" || [string match *dbBTerm $source] || [[$source getInst] getName] ne $tie} {
          lappend faults "$name/$pin not on $tie"
        }
      }
    }
  }
  if {[dict size $cells] != [llength $spare_masters] / 2} {
    lappend faults "$prefix has [dict size $cells] cells"
  }
  if {[llength $faults]} {
    lappend broken $prefix
    lappend spare_faults {*}$faults
  } elseif {[lsearch -exact -index 0 $used_flops ${prefix}_flop] < 0} {
    lappend spare_flops [[dict get $cells flop] getName]
  }
}
set accepted_count [tcl::mathop::+ 0 {*}[dict values $accepted]]
set used_note ""
if {[info exists ::env(USED_SPARES)]} {
  set used_note ", $accepted_count used spares accepted in {[lsort -dictionary [dict keys $accepted]]}"
}
verdict [expr {[dict size $spare_groups] > 0 && [llength $broken] == 0}] spare_groups \
  "[dict size $spare_groups] groups, $spare_count cells, [format %.0f $spare_area] um2, [llength $broken] broken$used_note\
  [lrange $spare_faults 0 5]"
if {[info exists ::env(USED_SPARES)]} {
  verdict [expr {[llength $list_faults] == 0}] used_spares \
    "$accepted_count of [dict size $listed] listed cells used in $list_file [lrange $list_faults 0 5]"
}

set chains $::env(SCAN_CHAINS)
set lengths {}
set problems {}
set stitched {}
set inversions {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || $scan_in eq "NULL"} {
    lappend problems "chain $chain has no ports"
    lappend lengths 0
    continue
  }
  set net [$port getNet]
  set flops {}
  set domains {}
  set latch_since 0
  set reached 0
  for {set step 0} {$step < 1000000} {incr step} {
    set source [driver $net]
    if {$source eq ""} break
    if {[string match *dbBTerm $source]} {
      set reached [expr {$source eq $scan_in}]
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate4sd[123])_} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      dict incr inversions $chain
      set net [[$inst findITerm A] getNet]
    } elseif {$master eq "sg13g2_dllrq_1"} {
      set latch_since 1
      set net [[$inst findITerm D] getNet]
    } elseif {[[$inst getMaster] findMTerm SCD] ne "NULL" && [[$source getMTerm] getName] eq "Q"} {
      set domain [clock_domain [[$inst findITerm CLK] getNet]]
      if {[llength $flops] == 0 && [regexp {(^|\.)meta(\$|\[|$)} [string map {\\ ""} [$inst getName]]]} {
        lappend problems "chain $chain ends on the synchronizer stage [$inst getName]"
      }
      if {[llength $domains] && $domain ne [lindex $domains end] && !$latch_since} {
        lappend problems "chain $chain changes between $domain and [lindex $domains end] without a lockup latch"
      }
      set latch_since 0
      lappend flops $inst
      lappend domains $domain
      dict set stitched $inst 1
      set net [[$inst findITerm SCD] getNet]
    } else {
      lappend problems "chain $chain passes [$inst getName] ($master)"
      break
    }
  }
  if {!$reached} {
    lappend problems "chain $chain does not reach scan_in\[$chain\]"
  }
  lappend lengths [llength $flops]
}

set scan_flops 0
set unstitched {}
set plain {}
set gates {}
set scan_enable [$block findBTerm scan_en]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL"} {
    incr scan_flops
    if {![dict exists $stitched $inst]} {
      lappend unstitched [$inst getName]
    }
  } elseif {[regexp {^sg13g2_(dfrbp|dfrbpq|sdfbbp|dfbbp)} [$master getName]] && [$inst getName] ni $spare_flops
      && [$inst getName] ni [lmap entry $used_flops {lindex $entry 0}]} {
    lappend plain [$inst getName]
  } elseif {[string match *lgcp_* [$master getName]]} {
    set net [[$inst findITerm SCE] getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
      set source [driver $net]
      if {$source eq "" || [string match *dbBTerm $source]} break
      set buffer [$source getInst]
      # buffers, inverters and the delay cells that hold repair puts in
      if {![regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} [[$buffer getMaster] getName]]} break
      set net [[$buffer findITerm A] getNet]
    }
    if {$source ne $scan_enable} {
      lappend gates [$inst getName]
    }
  }
}
set flop_note ""
if {[info exists ::env(USED_SPARES)]} {
  set flop_note " and [llength $used_flops] used"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {[llength $lengths] == $chains && $shortest > 0 && 100 * ($longest - $shortest) <= $longest}] scan_balance \
  "$chains chains of $lengths flip-flops"
verdict [expr {[dict size $stitched] == $scan_flops && [llength $plain] == 0}] scan_coverage \
  "[dict size $stitched] of $scan_flops scan flip-flops in chains, [llength $unstitched] outside [lrange $unstitched 0 4],\
  [llength $plain] flip-flops without scan [lrange $plain 0 4], [llength $spare_flops] spare flip-flops apart$flop_note"
puts "NOTE spare flip-flops, in no chain: [lsort -dictionary $spare_flops]"
foreach entry $used_flops {
  puts "NOTE used spare flip-flop: [join $entry {, }]"
}
verdict [expr {[llength $problems] == 0}] scan_chains \
  "[llength $problems] faults [lrange $problems 0 5], inverters by chain {$inversions}"
verdict [expr {[llength $gates] == 0}] scan_clock_gates "[llength $gates] clock gates whose SCE is not scan_en [lrange $gates 0 4]"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
