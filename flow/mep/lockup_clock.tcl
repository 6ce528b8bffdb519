# The lockup latch that takes a scan chain from clk into axi_clk opens on the
# falling edge of clk, so its shift setup slack is half the shift period less
# its own clock's latency over that of axi_clk. The tree clocks it from the
# deepest leaf of the gated branch of the register before it, so after
# routing it takes its clock from higher up that branch: from the highest
# clock buffer of the branch whose output still arrives no earlier than the
# earliest bank clock pin, so that the tree's latency window, and with it the
# skew with the SRAM pins, stays as it is. Only the latch's old and new clock
# nets are routed again.

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tree_buffer {iterm} {
  if {$iterm eq ""} { return "" }
  set inst [$iterm getInst]
  if {[string match clkbuf_* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return $inst
  }
  return ""
}

proc lockup_clocks {} {
  set block [ord::get_db_block]
  set floor Inf
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach port {A_CLK B_CLK} {
      if {[$inst findITerm $port] ne "NULL"} {
        set floor [expr {min($floor, [get_property [get_pins [$inst getName]/$port] arrival_max_rise])}]
      }
    }
  }
  if {$floor == Inf} { error "lockup clocks: no bank clock pin" }
  set touched {}
  foreach pin [get_pins -quiet scan_lockup_*/GATE_N] {
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    set latch [[$block findInst [get_name [$pin instance]]] findITerm GATE_N]
    set start [$latch getNet]
    set target ""
    set buffer [tree_buffer [net_driver $start]]
    while {$buffer ne ""} {
      set input [[$buffer findITerm A] getNet]
      set above [tree_buffer [net_driver $input]]
      if {$above eq ""} break
      if {[get_property [get_pins [$above getName]/X] arrival_max_rise] < $floor} break
      set target $input
      set buffer $above
    }
    set before [get_property $pin arrival_max_rise]
    if {$target eq ""} {
      puts [format "lockup clocks: %s stays on %s, %.3f ns" [get_full_name $pin] [$start getName] $before]
      continue
    }
    $latch disconnect
    $latch connect $target
    lappend touched $start $target
    puts [format "lockup clocks: %s from %s (%.3f ns) to %s, banks from %.3f ns" \
      [get_full_name $pin] [$start getName] $before [$target getName] $floor]
  }
  return [lsort -unique $touched]
}
