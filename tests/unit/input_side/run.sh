#!/bin/sh
# Run the input side unit bench on every case against the reference model
set -e
cd "$(dirname "$0")/../../.."
build=${BUILD:-build/input_side}
mkdir -p $build
files="rtl/pdcch_pkg.sv rtl/clock_gate.sv tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv
  rtl/sram_256x128.sv rtl/gold_jump.sv rtl/gold_advance.sv rtl/crs_sequence.sv rtl/pilot_generator.sv
  rtl/tone_input.sv rtl/tone_write_queue.sv rtl/canceller.sv rtl/reciprocal.sv rtl/aggressor_solver.sv
  rtl/joint_estimator.sv rtl/input_side.sv"
echo "building the bench"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert --top-module input_side_tb \
  -Mdir $build/obj $files tests/unit/input_side/input_side_tb.sv > $build/build.log 2>&1
status=0

echo "scrambling sequence"
python3 tests/unit/input_side/scramble_vectors.py $build
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert --top-module scramble_tb \
  -Mdir $build/scramble rtl/gold_jump.sv rtl/gold_advance.sv rtl/crs_sequence.sv rtl/pilot_generator.sv \
  tests/unit/input_side/scramble_tb.sv > $build/scramble_build.log 2>&1
$build/scramble/Vscramble_tb +folder=$build > $build/scramble.log 2>&1 || true
grep -E "SCRAMBLE" $build/scramble.log || echo "SCRAMBLE FAIL (no result)"
grep -q "SCRAMBLE PASS" $build/scramble.log || status=1

for case in ${CASES:-small wide diagonal full change reset reset_eleven}; do
  echo "case $case"
  python3 tests/unit/input_side/vectors.py $case $build/$case
  rm -rf $build/case
  cp -r $build/$case $build/case
  for mode in random harsh; do
    echo "reads $mode"
    $build/obj/Vinput_side_tb +$mode +case=$build/case > $build/$case-$mode.log 2>&1 || true
    grep -E "solve|reset|peak|FAIL|Assertion|Error" $build/$case-$mode.log | head -20
    python3 tests/unit/input_side/check.py $build/$case/expected.json $build/$case-$mode.log || status=1
  done
done
if [ $status -eq 0 ]; then echo "INPUT SIDE PASS"; else echo "INPUT SIDE FAIL"; fi
exit $status
