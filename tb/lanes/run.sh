#!/bin/sh
# from the project root: tb/lanes/run.sh [BUILD_DIR]

build=${1:-build/lanes}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/addax_mep.json"))["files"]))') || exit 1
mkdir -p "$build"
status=0

for lanes in 16 47 64 96; do
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -DFUNCTIONAL \
      "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
      "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
      "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
      "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
      $rtl -Itb tb/lanes/addax_lanes_tb.sv --top-module addax_lanes_tb -GLANES=$lanes \
      --Mdir "$build/l$lanes" -o sim > "$build/l$lanes.build.log" 2>&1; then
    echo "lanes $lanes: build failed, see $build/l$lanes.build.log"
    status=1
    continue
  fi

  # the simulator's own report follows the bench's last line
  "$build/l$lanes/sim" > "$build/l$lanes.log" 2>&1
  last=$(grep -v '^- ' "$build/l$lanes.log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$build/l$lanes.log"; then
    echo "lanes $lanes: pass"
  else
    echo "lanes $lanes: FAIL, see $build/l$lanes.log"
    grep 'BENCH FAIL\|FIGURE' "$build/l$lanes.log" | head -n 5
    status=1
  fi
done

exit $status
