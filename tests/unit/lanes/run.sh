#!/bin/bash
# Lane and serving writer unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/lanes}
mkdir -p "$out"
cd "$root"

echo "run: writing vectors"
python3 tests/unit/lanes/make_vectors.py "$out" "${SEED:-1}"

# RTL_DIR names another copy of the sources, such as a speed grade's
src=${RTL_DIR:-rtl}
rtl="$src/pdcch_pkg.sv $src/clock_gate.sv tb/models/ICGx2_ASAP7_75t_L.sv"
status=0
passed=0
failed=0

for bench in lane_tb serving_writer_tb; do
  echo "run: building $bench"
  case $bench in
    lane_tb) sources="$rtl $src/equalizer_lane.sv" ;;
    serving_writer_tb) sources="$rtl $src/serving_writer.sv" ;;
  esac
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module $bench --Mdir "$out/obj_$bench" -o $bench \
    $sources tests/unit/lanes/$bench.sv > "$out/$bench.build.log" 2>&1 \
    || { echo "run: $bench failed to build"; tail -20 "$out/$bench.build.log"; failed=$((failed + 1)); status=1; continue; }
  echo "run: running $bench"
  "$out/obj_$bench/$bench" +vectors_dir="$out" "$@" | tee "$out/$bench.log" | grep -v "^-" || true
  if grep -qx "BENCH PASS" "$out/$bench.log" && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$out/$bench.log"; then
    echo "run: $bench passed"
    passed=$((passed + 1))
  else
    echo "run: $bench FAILED"
    failed=$((failed + 1))
    status=1
  fi
done

echo "$passed passed, $failed failed"
exit $status
