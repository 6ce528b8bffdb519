#!/bin/sh
# from the project root: tb/faults/run.sh [BUILD_DIR]

build=${1:-build/faults}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/addax_mep.json"))["files"]))') || exit 1
mkdir -p "$build"
status=0

# run one case on a built bench: CASE LANES
run_case() {
  name=$1
  lanes=$2
  if [ ! -x "$build/l$lanes/sim" ]; then
    echo "$name: FAIL, no bench at $lanes lanes"
    status=1
    return
  fi

  # the simulator's own report follows the bench's last line
  started=$(date +%s)
  "$build/l$lanes/sim" +case=tests/cases/$name > "$build/$name.log" 2>&1
  seconds=$(( $(date +%s) - started ))
  last=$(grep -v '^- ' "$build/$name.log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$build/$name.log"; then
    echo "$name: pass in $seconds s"
  else
    echo "$name: FAIL after $seconds s, see $build/$name.log"
    { grep 'BENCH FAIL tb' "$build/$name.log"; grep 'BENCH FAIL' "$build/$name.log" | grep -v 'BENCH FAIL tb'; } | head -n 6
    status=1
  fi
}

for lanes in 57 16; do
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -DFUNCTIONAL \
      "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
      "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
      "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
      "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
      $rtl -Itb tb/faults/addax_faults_tb.sv --top-module addax_faults_tb -GLANES=$lanes \
      --Mdir "$build/l$lanes" -o sim > "$build/l$lanes.build.log" 2>&1; then
    echo "lanes $lanes: build failed, see $build/l$lanes.build.log"
    rm -f "$build/l$lanes/sim"
    status=1
  fi
done

run_case fault_pn 57
run_case fault_pn_l16 16
run_case fault_skip 57
run_case fault_skip_l16 16
run_case fault_offgrid 57
run_case fault_offgrid_l16 16
run_case fault_missing 57
run_case fault_silent 57
run_case fault_bound_in 57
run_case fault_bound_out 57
run_case fault_tracks 57

exit $status
