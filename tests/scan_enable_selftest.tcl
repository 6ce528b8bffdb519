source flow/mep/setup.tcl
load_stage 5_route 1

# The shift constraints drop hold between the clocks into the scan
# flip-flops' data inputs only while scan_en holds every scan enable at 1,
# and must refuse to read once one enable is held at 0 instead.
set cell [lindex [get_cells -filter "ref_name =~ sg13g2_sdf*" *] 0]
if {$::env(ENABLE) eq "broken"} {
  set_case_analysis 0 [get_pins [get_full_name $cell]/SCE]
}
set ::env(SDC_MODE) shift
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  puts "shift constraints refused: $message"
  if {$::env(ENABLE) eq "broken" && [string match "*scan enable of * is not held at 1 in shift*" $message]} {
    puts "PASS scan enable held at 0 on [get_full_name $cell] is refused"
    exit 0
  }
  puts "FAIL shift constraints"
  exit 1
}
if {$::env(ENABLE) eq "broken"} {
  puts "FAIL shift constraints read with the scan enable of [get_full_name $cell] held at 0"
  exit 1
}
puts "PASS shift constraints read with every scan enable held at 1"
