set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# clock port behind a register, through clock gates, buffers and inverters
proc clock_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return "[$bterm getName]/$inverted"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "[$inst getName]/$inverted"
    }
  }
  return "/$inverted"
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc first_stage {inst} {
  regexp {(^|\.)meta(\$|\[|$)} [string map {\\ ""} [$inst getName]]
}

# serpentine through bands of 40 um, southward or northward
proc snake {entries direction} {
  set band [ord::microns_to_dbu 40]
  set order {}
  set rows {}
  foreach entry $entries {
    dict lappend rows [expr {[lindex $entry 2] / $band}] $entry
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$direction eq "south"} {
    set keys [lreverse $keys]
  }
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# scan flip-flops with their place and clock domain
set entries {}
set domain_size {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  lappend entries [list $inst $x $y $domain]
  dict incr domain_size $domain
}
set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $domain_size] 0]
set total [llength $entries]
puts "scan: $total flip-flops in domains $domain_size"

# one strip of the die a chain, west to east; each chain runs south along
# the west half of its strip and back north along the east half, so that
# both ends lie near the scan pins on the north edge
set entries [lsort -integer -index 1 $entries]
set base [expr {$total / $chains}]
set extra [expr {$total % $chains}]
set start 0
set lengths {}
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  set strip [lrange $entries $start [expr {$start + $length - 1}]]
  incr start $length
  lappend lengths $length

  set half [expr {$length / 2}]
  set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] south] [snake [lrange $strip $half end] north]]

  # other clock domains join the chain as one stretch each, next to the main
  # domain register nearest to them and with a lockup latch at both ends, so
  # that the scan ports always meet registers of the main domain
  set grouped [lsearch -all -inline -exact -index 3 $order $main]
  foreach domain [lsort [dict keys $domain_size]] {
    if {$domain eq $main} continue
    set stretch [lsearch -all -inline -exact -index 3 $order $domain]
    if {![llength $stretch]} continue
    lassign [lindex $stretch 0] inst x y
    set nearest 0
    set best Inf
    for {set i 0} {$i < [llength $grouped] - 1} {incr i} {
      set distance [expr {abs([lindex $grouped $i 1] - $x) + abs([lindex $grouped $i 2] - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $i
      }
    }
    set grouped [linsert $grouped [expr {$nearest + 1}] {*}$stretch]
  }

  # never end a chain on the first stage of a synchronizer
  for {set last [expr {[llength $grouped] - 1}]} {$last > 0} {incr last -1} {
    if {![first_stage [lindex $grouped $last 0]] && [lindex $grouped $last 3] eq $main} break
  }
  set grouped [concat [lreplace $grouped $last $last] [list [lindex $grouped $last]]]

  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  set previous ""
  foreach entry $grouped {
    lassign $entry inst x y domain
    if {$previous ne "" && $domain ne [lindex $previous 3]} {
      # the latch holds the last bit of the old domain through the high phase of its clock
      set before [lindex $previous 0]
      set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_${chain}_$lockups"]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_tie_${chain}_$lockups"]
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$before getLocation]
        $cell setPlacementStatus PLACED
      }
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$before findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [output_net $tie L_HI]
      set net [output_net $latch Q]
      incr lockups
    }
    [$inst findITerm SCD] connect $net
    set net [output_net $inst Q]
    set previous $entry
  }

  # the scan output port leaves its tie-off and takes the chain's last bit
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    set cells {}
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        lappend cells $driver
        set input [$driver findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          foreach source [[$input getNet] getITerms] {
            if {[$source isOutputSignal] && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
              lappend cells [$source getInst]
            }
          }
        }
      }
    }
    $port connect $net
    foreach cell $cells {
      set loads 0
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set loads [expr {$loads + [llength [[$iterm getNet] getITerms]] - 1}]
        }
      }
      if {$loads == 0 || [string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        set outputs [lmap iterm [$cell getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"}}]
        odb::dbInst_destroy $cell
        foreach output $outputs {
          if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
          }
        }
      }
    }
  } else {
    $port connect $net
  }
}
puts "scan: chain lengths $lengths, $lockups lockup latches"
