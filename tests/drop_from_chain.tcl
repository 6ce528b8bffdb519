set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# the first function flip-flop whose output feeds the next one's scan input
# directly; that one then takes this flop's own scan input instead
foreach inst [$block getInsts] {
  if {[regexp {^spare_} [$inst getName]] || [[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "SCD"} continue
    set scan_in [[$inst findITerm SCD] getNet]
    $iterm disconnect
    $iterm connect $scan_in
    puts "drop: [$inst getName] taken out of its chain, [[$iterm getInst] getName] now follows its predecessor"
    write_def $::env(OUT_DEF)
    exit
  }
}
error "drop: no flip-flop feeds another's scan input directly"
