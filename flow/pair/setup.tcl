set_thread_count 4

set flow_dir [file dirname [file normalize [info script]]]
set results $::env(RESULTS_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(VIEWS_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $views/addax_mep.lef

set corner_views {
  slow 1p08V_125C
  typ  1p20V_25C
  fast 1p32V_m40C
}
# The port budgets count from the copies' clock tree, whose delay differs by
# corner, so each session times one corner. Setup and hold are repaired at
# the slow one, where the copies' registers sit latest.
set corners slow
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_${corner}_[dict get $corner_views $corner].lib
  read_liberty -corner $corner $views/addax_mep_$corner.lib
}
# the antenna repair refills with decap cells, which break the kit's rule M1.b
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_decap_*}

proc pin_shape {iterm} {
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  list [[$shape getTechLayer] getName] [$iterm getBBox]
}

proc copy_edge {iterm} {
  set box [$iterm getBBox]
  set copy_box [[$iterm getInst] getBBox]
  if {[$box yMin] == [$copy_box yMin]} {
    return south
  } elseif {[$box yMax] == [$copy_box yMax]} {
    return north
  } elseif {[$box xMin] == [$copy_box xMin]} {
    return west
  }
  return east
}

proc flow_hook {name} {
  if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/pair_$name.tcl]} {
    source $::env(PNR_HOOKS)/pair_$name.tcl
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
}

proc routing_layers {} {
  set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $layers -clock $layers
}

proc load_stage {name {propagated 0}} {
  read_db $::results/$name.odb
  if {$propagated} {
    set ::clock_tree_built 1
  }
  read_constraints
  if {$propagated} {
    set_propagated_clock [all_clocks]
  }
  routing_layers
  flow_hook load
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
  write_verilog $::results/$name.v
}

proc report_stage {name} {
  set report $::results/reports/$name.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
  report_checks -path_delay min -group_path_count 5 >> $report
  report_tns >> $report
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_tns
  report_worst_slack -max
  report_worst_slack -min
  report_design_area
}
