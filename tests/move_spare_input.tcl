set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

set listed {}
set channel [open $::env(USED_SPARES)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(spare_[0-9]+_[0-9]+)_[^,\s]*} $line name prefix]} {
    dict set listed [string trim $name] $prefix
  }
}
close $channel
set used_groups [lsort -unique [dict values $listed]]

proc tie_driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# a signal net that a used spare already reads
set signal ""
dict for {name prefix} $listed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![tie_driven [$iterm getNet]]} {
      set signal [$iterm getNet]
      break
    }
  }
  if {$signal ne ""} break
}
if {$signal eq ""} {
  error "move: no used spare reads a signal net"
}

# an unlisted cell of a used group with an input still on its tie
set moved ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_[0-9]+_[0-9]+)_} $name -> prefix] || $prefix ni $used_groups || [dict exists $listed $name]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [tie_driven [$iterm getNet]]} {
      set moved $iterm
      break
    }
  }
  if {$moved ne ""} break
}
if {$moved eq ""} {
  error "move: no unlisted cell of a used group has an input on a tie"
}

set tie [[$moved getNet] getName]
$moved disconnect
$moved connect $signal
puts "move: [[$moved getInst] getName]/[[$moved getMTerm] getName] from $tie to [$signal getName]"

# an intact cell of a group that the list does not touch
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> prefix] && $prefix ni $used_groups} {
    puts "unused: [$inst getName],[[$inst getMaster] getName]"
    break
  }
}
write_def $::env(OUT_DEF)
