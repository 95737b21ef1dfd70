#!/bin/sh
# Build and run the control unit testbench, one run per test
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/control/unit"
mkdir -p "$build"
rtl="${CONTROL_RTL:-$root/rtl}"

echo "building control_tb"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module control_tb \
  -Mdir "$build/obj" -o control_tb \
  "$rtl/pdcch_pkg.sv" "$rtl/synchronizer.sv" "$rtl/clock_gate.sv" \
  "$root/tb/models/ICGx2_ASAP7_75t_L.sv" \
  "$rtl/register_file.sv" "$rtl/config_shadow.sv" "$rtl/phase_sequencer.sv" \
  "$root/tests/unit/control/control_tb.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "CONTROL BUILD FAIL"
  exit 1
}

status=0
for test in ${TESTS:-registers errors commit fabric_reset records phases core_reset stress all}; do
  echo "running $test"
  "$build/obj/control_tb" +test=$test > "$build/$test.log" 2>&1 || true
  grep -E "^(FAIL|test )" "$build/$test.log" | sed 's/^/  /' | head -40
  if grep -q "^CONTROL PASS" "$build/$test.log" && ! grep -q "^FAIL" "$build/$test.log"; then
    echo "  $test passed"
  else
    grep -E "^CONTROL" "$build/$test.log" | sed 's/^/  /'
    echo "  $test FAILED"
    status=1
  fi
done
exit $status
