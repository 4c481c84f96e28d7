#!/usr/bin/env bash
# Bit-exact check of the FP32 units against the reference model vectors
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
  echo "$1" >&2
  echo "0 passed, 1 failed"
  exit 1
}

for tool in python3 verilator make g++; do
  command -v "$tool" > /dev/null || fail "missing tool: $tool"
done

# FP_CASES points the testbench at another copy of the vectors
cases=${FP_CASES:-$root/tests/cases/fp}
if [ -z "${FP_CASES:-}" ]; then
  python3 tests/fp/gen_vectors.py --check || fail "vectors in tests/cases/fp are out of date, run tests/fp/gen_vectors.py"
fi

work=$root/build/fp/sim
mkdir -p "$work"

verilator --binary --timing -j 4 -Wno-fatal -Wno-UNOPTFLAT \
  --Mdir "$work/obj" -o fp_tb --top-module fp_tb \
  rtl/common/fp_pkg.sv rtl/common/fp_tables_pkg.sv \
  rtl/common/fp32_mul.sv rtl/common/fp32_add.sv rtl/common/fp_from_fixed.sv \
  rtl/common/fp_exp2.sv rtl/common/fp_log2.sv rtl/common/fp32_recip.sv \
  rtl/common/fp32_recip_radix2.sv rtl/common/fp32_mul_serial.sv rtl/common/fp_exp2_log2_serial.sv \
  tests/fp/fp_tb.sv > "$work/build.log" 2>&1 || fail "verilator build failed, see $work/build.log"

"$work/obj/fp_tb" +cases="$cases" > "$work/sim.log" 2>&1
status=$?
grep -v -e '^- ' -e '^$' -e 'passed, [0-9]* failed$' "$work/sim.log" | head -n 40
grep ': [0-9]* passed, [0-9]* failed$' "$work/sim.log"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/sim.log" | tail -n 1)
[ -n "$summary" ] || fail "simulation ended without a summary (status $status)"
passed=${summary%% passed*}
failed=${summary#*, }
failed=${failed% failed}
if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
  echo "simulation exited with status $status"
  failed=1
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
