foreach word $argv {
  if {![regexp {^(\w+)=(.*)$} $word -> key value]} {
    error "expected key=value, got '$word'"
  }
  set option($key) $value
}
foreach key {top files sdc out libs lefs} {
  if {![info exists option($key)]} {
    error "missing $key=..."
  }
}
set out $option(out)
file mkdir $out

# libraries, cells first since the first sets the units
foreach lib $option(libs) {
  read_liberty $lib
}
read_lef {*}$option(lefs)

# cells left to later steps or never used
set_dont_use {
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_sdf*
  sg13g2_dl*
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_antennanp
  sg13g2_fill_*
  sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers pair by name with the RTL for equivalence and sign-off
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

if {[info exists option(threads)]} {
  set_thread_count $option(threads)
}

# sources
set channel [open $option(files)]
set sources {}
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend sources $line
  }
}
close $channel
set parameters {}
if {[info exists option(parameters)] && $option(parameters) ne ""} {
  foreach assignment [split $option(parameters) ,] {
    lappend parameters -parameter $assignment
  }
}
read_rtl -top $option(top) {*}$parameters {*}$sources
link_design

# instantiated clock gates stay, an always open one too
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1" *.u_cell]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}
puts "clock gates kept: [llength $clock_gates]"

# synthesis times the functional mode
set ::env(SDC_MODE) func
read_sdc -read_dir /opt/signoff $option(sdc)

# Synthesis takes a late cell derate 5% above the layout's, so that placement
# and the clock tree find paths with some room left.
set_timing_derate -late 1.10 -cell_delay

synthesize -stages $out/stages

# netlist and reports
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/timing.txt
report_checks -path_count 500 -format end > $out/timing_end.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types > $out/electrical.txt
report_self_check > $out/self_check.txt

# cell counts as sign-off counts them
set count(cells) 0
set count(buffers) 0
set count(ties) 0
set count(clock_gates) 0
set count(macros) 0
set area(cells) 0.0
set area(macros) 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    incr count(macros)
    set area(macros) [expr {$area(macros) + [get_property $cell area]}]
    continue
  }
  incr count(cells)
  set area(cells) [expr {$area(cells) + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} {
    incr count(buffers)
  } elseif {[string match sg13g2_tie* $master]} {
    incr count(ties)
  } elseif {$master eq "sg13g2_slgcp_1"} {
    incr count(clock_gates)
  }
}
set count(logic) [expr {$count(cells) - $count(buffers) - $count(ties)}]
set count(registers) 0
foreach cell [all_registers -cells] {
  if {![get_property $cell is_macro]} {
    incr count(registers)
  }
}

set channel [open $out/cells.txt w]
puts $channel [format "%-12s %10d  %s" synth_cells $count(cells) "standard cells, macros aside"]
puts $channel [format "%-12s %10d  %s" logic_cells $count(logic) "buffers and ties aside"]
puts $channel [format "%-12s %10d" buffers $count(buffers)]
puts $channel [format "%-12s %10d" ties $count(ties)]
puts $channel [format "%-12s %10d" registers $count(registers)]
puts $channel [format "%-12s %10d" clock_gates $count(clock_gates)]
puts $channel [format "%-12s %10d" macros $count(macros)]
puts $channel [format "%-12s %10.0f  %s" cell_area $area(cells) um2]
puts $channel [format "%-12s %10.0f  %s" macro_area $area(macros) um2]
close $channel
