set_thread_count 4

set flow_dir [file dirname [file normalize [info script]]]
set results $::env(RESULTS_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set ring_bank RM_IHPSG13_2P_512x32_c2_bm_bist
set field_bank RM_IHPSG13_1P_512x64_c2_bm_bist

# the same views as sign-off: the flow's platform first, then the kit
proc view {kind name} {
  foreach folder [list $::platform/$kind $::kit/sg13g2_sram/$kind] {
    if {[file exists $folder/$name]} {
      return $folder/$name
    }
  }
  error "no view $name"
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef [view lef $ring_bank.lef]
read_lef [view lef $field_bank.lef]

# corners by their cell and bank views; setup is timed at slow, hold at fast
set corner_views {
  slow {1p08V_125C 1p08V_125C}
  typ  {1p20V_25C 1p20V_25C}
  fast {1p32V_m40C 1p32V_m55C}
}
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $corner_views $corner] cells banks
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_${corner}_$cells.lib
  foreach bank [list $ring_bank $field_bank] {
    read_liberty -corner $corner [view lib ${bank}_${corner}_$banks.lib]
  }
}

# clock gates and lockup latches come only from the RTL and the scan stitch
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dllrq_1}

# row fill of the base and the ECO: fill_8 and fill_4 are left out, so that
# every gap of four sites or more takes a decap, which has more Activ.
# decap_8 is left out too: the static drop solver models its wide supply
# finger across the rail as a break in the rail (run record "Static drop
# of release 2.0")
set fill_masters {sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

proc flow_hook {name} {
  if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/$name.tcl]} {
    source $::env(PNR_HOOKS)/$name.tcl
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

# behind the tree the constraints see the clock arrival at the registers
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
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $report
  report_checks -path_delay min -corner fast -group_path_count 5 >> $report
  report_tns >> $report
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_design_area >> $report
  report_tns
  report_worst_slack -max
  report_worst_slack -min
  report_design_area
}
