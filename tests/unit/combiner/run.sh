#!/bin/bash
# Combiner unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/combiner}
mkdir -p "$out"
cd "$root"

echo "run: writing cases"
python3 tests/unit/combiner/make_vectors.py "$out/cases" "${SEED:-1}"

sources="rtl/pdcch_pkg.sv rtl/clock_gate.sv tb/models/ICGx2_ASAP7_75t_L.sv rtl/soft_buffer.sv
  rtl/soft_output_buffer.sv rtl/llr_gather.sv rtl/rate_dematcher.sv rtl/search_space.sv
  rtl/candidate_combiner.sv tests/unit/combiner/combiner_tb.sv"

echo "run: building"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module combiner_tb --Mdir "$out/obj" -o combiner_tb $sources > "$out/build.log" 2>&1 \
  || { echo "run: build failed"; tail -20 "$out/build.log"; exit 1; }

runs=(
  "pdcch_full:+limit=2600"
  "pdcch_full:+random_ready=1 +seed=3"
  "pdcch_small:+random_ready=1 +seed=4"
  "pdcch_common:"
  "pdcch_mixed:+random_ready=1 +seed=9"
  "pdcch_none:"
  "pdcch_full:+stop_after=700 +stop_by_reset=1"
  "epdcch_distributed:"
  "epdcch_distributed:+random_ready=1 +seed=5"
  "epdcch_distributed:+stop_after=300 +random_ready=1 +seed=6"
  "epdcch_two_pairs:+random_ready=1 +seed=7"
)

passed=0
failed=0
for entry in "${runs[@]}"; do
  case_name=${entry%%:*}
  args=${entry#*:}
  name="$case_name${args// /}"
  name=${name//+/_}
  log="$out/$name.log"
  # shellcheck disable=SC2086
  "$out/obj/combiner_tb" +case="$out/cases/$case_name" $args > "$log" 2>&1 || true
  if grep -v "^- " "$log" | tail -1 | grep -qx "BENCH PASS"; then
    echo "run: $case_name $args passed"
    passed=$((passed + 1))
  else
    echo "run: $case_name $args FAILED"
    grep -m 5 ERROR "$log" || tail -5 "$log"
    failed=$((failed + 1))
  fi
  grep FIGURE "$log" || true
done

echo "$passed passed, $failed failed"

echo "run: random configurations"
if ! python3 tests/unit/combiner/sweep.py "$out/obj/combiner_tb" "$out/sweep" 1 41 > "$out/sweep.log"; then
  grep -A3 FAILED "$out/sweep.log"
  failed=$((failed + 1))
fi
tail -1 "$out/sweep.log"
[ "$failed" -eq 0 ]
