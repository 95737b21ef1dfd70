#!/bin/sh
# Equalizer control unit runs: every case with 1, 2 and 3 lanes
set -e
cd "$(dirname "$0")/../../.."
build=${BUILD:-build/equalizer_control}
mkdir -p "$build"
python3 tests/unit/equalizer_control/gen_vectors.py "$build/vectors"

sources="rtl/pdcch_pkg.sv rtl/clock_gate.sv rtl/sram_256x256.sv rtl/sram_256x128.sv
  rtl/reg_map_builder.sv rtl/epdcch_walker.sv rtl/equalizer_control.sv rtl/equalizer_lane.sv
  tb/models/fakeram7_256x256.sv tb/models/fakeram_256x128.sv tb/models/ICGx2_ASAP7_75t_L.sv
  tests/unit/equalizer_control/equalizer_control_tb.sv"
lanes_list=${LANES_LIST:-"2 1 3"}
cases=${CASES:-"wide narrow medium level32 distributed_four"}

failed=0
for lanes in $lanes_list; do
  echo "build: $lanes lanes"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module equalizer_control_tb -GLANES=$lanes \
    --Mdir "$build/obj_lanes$lanes" -o sim $sources > "$build/build_lanes$lanes.log" 2>&1 \
    || { echo "build failed, see $build/build_lanes$lanes.log"; exit 1; }
  for name in $cases; do
    for busy in 0 30; do
      log="$build/run_lanes${lanes}_${name}_busy$busy.log"
      "$build/obj_lanes$lanes/sim" +case=$name +busy=$busy +vectors=$build/vectors > "$log" 2>&1 || true
      verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
      echo "run: lanes $lanes case $name busy $busy: $verdict"
      case "$verdict" in
        "BENCH PASS") ;;
        *) failed=1 ;;
      esac
    done
  done
done
if [ $failed -ne 0 ]; then
  echo "UNIT FAIL"
  exit 1
fi
echo "UNIT PASS"
