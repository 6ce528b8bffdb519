source [file dirname [info script]]/setup.tcl
set corner [lindex $corners 0]
set views $::env(VIEWS_DIR)
file mkdir $views

# the model counts a port's driving cell into every arc, so the session
# reads the constraints without the driving cells
set constraints $::env(SDC_FILE)
set source [open $constraints]
set lines [split [read $source] \n]
close $source
set ::env(SDC_FILE) $results/6_views_$corner.sdc
set target [open $::env(SDC_FILE) w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $target
load_stage 5_route 1

# the extraction rules are nominal; the slow and fast corners scale the
# capacitance by the spread of the kit's maximum and minimum rule sets
set nominal $results/6_views_$corner.spef
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $nominal
set spef $views/addax_mep_$corner.spef
set input [open $nominal]
set output [open $spef w]
while {[gets $input line] >= 0} {
  if {[string match {\*C_UNIT *} $line]} {
    puts $output "*C_UNIT [dict get {slow 1.12 typ 1.0 fast 0.88} $corner] PF"
    break
  }
  puts $output $line
}
fcopy $input $output
close $input
close $output
file delete $nominal
read_spef $spef

write_timing_model -corner $corner -library_name addax_mep_$corner $views/addax_mep_$corner.lib

# A model keeps the earliest and latest register of each clock, not the mean
# arrival from which the macro's port budgets count. The mean at this corner
# stands beside the model, for the constraints of a top that holds copies.
# It is taken at the clock transition that a top's tree gives the clock pins
# (the pair's: 0.053 to 0.056 ns at slow), since an ideal edge reads it about
# 30 ps early.
set clock_pin_transition 0.06
set_input_transition $clock_pin_transition [get_ports {clk axi_clk}]
set arrivals [open $views/addax_mep_$corner.clocks w]
puts $arrivals "# mean clock arrival at the registers (ns), addax_mep at $corner with a\
  $clock_pin_transition ns transition at the clock pins, written by views.tcl"
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  puts $arrivals "$clock [format %.4f [mean_clock_arrival $clock]]"
}

# A reset input's arc in the model is its recovery check less the early
# clock arrival at the synchronizer that it reaches, while a top bounds the
# reset with the clock latency ignored. The model matches flat timing if the
# top's bound is cut by
#   L = min over registers (slack + early clock arrival) - min (slack)
# over the recovery checks from the reset inputs that the clock captures,
# taken with the macro's own bound: the clock arrival of the register that
# binds the arc, which differs from the mean.
set recovery [dict create]
foreach path [find_timing_paths -from [get_ports {rst_n axi_rst_n}] -path_delay max \
    -group_path_count 1000 -endpoint_path_count 1] {
  set clock [get_property $path endpoint_clock]
  if {$clock eq ""} continue
  set arrival [get_property [get_property $path endpoint_clock_pin] arrival_min_rise]
  dict lappend recovery [get_name $clock] [list [get_property $path slack] $arrival]
}
if {![dict size $recovery]} {
  error "views: no recovery check from the reset inputs"
}
puts $arrivals "# clock arrival (ns) that a reset input's arc in the model takes off its recovery check, by clock"
dict for {clock checks} $recovery {
  set least Inf
  set cut Inf
  foreach check $checks {
    lassign $check slack arrival
    set least [expr {min($least, $slack)}]
    set cut [expr {min($cut, $slack + $arrival)}]
  }
  puts $arrivals "reset $clock [format %.4f [expr {$cut - $least}]]"
}
close $arrivals

# the other views come from the slow session alone
if {$corner ne "slow"} {
  exit
}

# abstract, with the keep-out left open on the layers that it keeps free
set abstract $results/6_views_abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract
set keepout {}
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  dict lappend keepout [[$box getTechLayer] getName] \
    [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
if {![dict size $keepout]} {
  error "views: the layout has no routing obstruction for the keep-out"
}

proc subtract {rect box} {
  lassign $rect x0 y0 x1 y1
  lassign $box bx0 by0 bx1 by1
  if {$bx0 >= $x1 || $bx1 <= $x0 || $by0 >= $y1 || $by1 <= $y0} {
    return [list $rect]
  }
  set pieces {}
  if {$bx0 > $x0} { lappend pieces [list $x0 $y0 $bx0 $y1] }
  if {$bx1 < $x1} { lappend pieces [list $bx1 $y0 $x1 $y1] }
  set left [expr {max($x0, $bx0)}]
  set right [expr {min($x1, $bx1)}]
  if {$by0 > $y0} { lappend pieces [list $left $y0 $right $by0] }
  if {$by1 < $y1} { lappend pieces [list $left $by1 $right $y1] }
  return $pieces
}

set input [open $abstract]
set output [open $views/addax_mep.lef w]
set layer ""
set in_obstructions 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {[regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
  } elseif {$in_obstructions} {
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {[dict exists $keepout $layer] && [regexp {^(\s*)RECT\s+(.*\S)\s*;} $line -> indent rect]} {
      set pieces [list $rect]
      foreach box [dict get $keepout $layer] {
        set pieces [concat {*}[lmap piece $pieces {subtract $piece $box}]]
      }
      foreach piece $pieces {
        puts $output "${indent}RECT [join [lmap value $piece {format %.3f $value}]] ;"
      }
      continue
    }
  }
  puts $output $line
}
close $input
close $output

# netlist without the cells that only fill rows
set physical [lmap cell [get_lib_cells -quiet {*/sg13g2_fill_* */sg13g2_decap_*}] {get_name $cell}]
write_verilog -remove_cells [lsort -unique $physical] $views/addax_mep.v

# constraints by mode, as read, with the driving cells
foreach mode {func shift} {
  set ::env(SDC_MODE) $mode
  read_sdc -mode $mode $constraints
  if {[info exists ::env(ECO_SDC)]} {
    read_sdc -mode $mode $::env(ECO_SDC)
  }
  write_sdc -mode $mode $views/addax_mep_$mode.sdc
}
