foreach word $argv {
  if {![regexp {^(\w+)=(.*)$} $word -> key value]} {
    error "expected key=value, got '$word'"
  }
  set option($key) $value
}
foreach key {top files libs out threads} {
  if {![info exists option($key)]} {
    error "missing $key=..."
  }
}

foreach lib $option(libs) {
  read_liberty $lib
}

# registers keep their names and polarity, none merged or dropped
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $option(threads)

set channel [open $option(files)]
set sources {}
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line ne ""} {
    lappend sources $line
  }
}
close $channel
set parameters {}
foreach assignment $option(parameters) {
  lappend parameters -parameter $assignment
}
read_rtl -top $option(top) {*}$parameters {*}$sources
link_design

set clock_gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1" *.u_cell]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize -stages $option(out)/stages
write_netlist $option(out)/mutant.v
