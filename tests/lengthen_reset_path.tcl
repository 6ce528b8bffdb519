set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set db [ord::get_db]

# seven buffers in series between a distribution register and its tree,
# beyond the six that the check allows on any path
set root $::env(RESET_ROOT)
set register ""
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_DFF_[A-Z0-9]+_$} [string map {\\ {}} [$inst getName]] -> name] && $name eq $root} {
    set register $inst
  }
}
if {$register eq ""} {
  error "lengthen: no register $root"
}
set output [$register findITerm Q]
set tree [$output getNet]
$output disconnect
set net [odb::dbNet_create $block reset_lengthened_0]
$output connect $net
for {set index 1} {$index <= 7} {incr index} {
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] reset_lengthened_buffer_$index]
  $buffer setLocation {*}[$register getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  if {$index < 7} {
    set net [odb::dbNet_create $block reset_lengthened_$index]
  } else {
    set net $tree
  }
  [$buffer findITerm X] connect $net
}
puts "lengthen: seven buffers behind $root"
write_def $::env(OUT_DEF)
