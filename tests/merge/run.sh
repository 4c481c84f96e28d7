#!/usr/bin/env bash
# Directed check of softmax_merge on every case in tests/cases/merge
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

# MERGE_CASES points the testbench at another set of cases
cases=${MERGE_CASES:-$root/tests/cases/merge}
if [ -z "${MERGE_CASES:-}" ]; then
  python3 tests/merge/gen_vectors.py --check || fail "cases in tests/cases/merge are out of date, run tests/merge/gen_vectors.py"
fi

work=$root/build/merge_scratch/sim
mkdir -p "$work"

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-UNOPTFLAT \
  --Mdir "$work/obj" -o merge_tb --top-module merge_tb \
  rtl/common/attn_pkg.sv rtl/common/fp_pkg.sv rtl/common/fp_tables_pkg.sv \
  rtl/common/fp32_mul.sv rtl/common/fp32_add.sv rtl/common/fp_exp2_log2_serial.sv \
  rtl/common/fp32_recip_radix2.sv rtl/common/clock_gate.sv \
  rtl/common/sram_merge_partial.sv rtl/common/sram_stats.sv \
  tb/models/fakeram7_256x256.v tb/models/fakeregfile_64x64.v tb/models/ICGx1_ASAP7_75t_L.v \
  rtl/top/split_row_join.sv rtl/top/softmax_merge.sv \
  tests/merge/merge_tb.sv > "$work/build.log" 2>&1 || fail "verilator build failed, see $work/build.log"

passed=0
failed=0
found=0
for folder in "$cases"/*/; do
  [ -f "$folder/case.txt" ] || continue
  found=1
  name=$(basename "$folder")
  "$work/obj/merge_tb" +case="${folder%/}" > "$work/$name.log" 2>&1
  status=$?
  grep -v -e '^- ' -e '^$' -e '^%Error: .*\$stop' -e '^Aborting' -e '^[0-9]* passed, [0-9]* failed$' "$work/$name.log" | head -n 20
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/$name.log" | tail -n 1)
  if [ -z "$summary" ]; then
    echo "$name: ended without a summary (status $status)"
    failed=$((failed + 1))
    continue
  fi
  echo "$name: $summary"
  case_passed=${summary%% passed*}
  case_failed=${summary#*, }
  case_failed=${case_failed% failed}
  passed=$((passed + case_passed))
  failed=$((failed + case_failed))
  if [ "$status" -ne 0 ] && [ "$case_failed" -eq 0 ]; then
    failed=$((failed + 1))
  fi
done
[ "$found" -eq 1 ] || fail "no cases in $cases"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
