#!/usr/bin/env bash
# Partition harness: build the testbench for each lane count, write the cases and run them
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

# LANES picks the lane counts, "8 4" by default. Each build uses a copy of
# the package with its own lane count.
lane_counts=${LANES:-8 4}
work_root=$root/build/partition_scratch

package_copy() {
  mkdir -p "$2"
  sed "s/parameter int LANES = [0-9]*;/parameter int LANES = $1;/" rtl/common/attn_pkg.sv > "$2/attn_pkg.sv"
  grep -q "LANES = $1;" "$2/attn_pkg.sv" || fail "could not set LANES = $1 in the package copy"
}

sources=(rtl/common/fp_pkg.sv rtl/common/fp_tables_pkg.sv rtl/partition/partition_pkg.sv)
for file in rtl/common/*.sv rtl/partition/*.sv; do
  case "$file" in
    */attn_pkg.sv | */fp_pkg.sv | */fp_tables_pkg.sv | */partition_pkg.sv | */sram_kv_bank.sv | */sram_merge_partial.sv) ;;
    *) sources+=("$file") ;;
  esac
done
models=(tb/models/fakeram7_64x256.v tb/models/fakeram_256x64.v tb/models/fakeregfile_64x64.v tb/models/ICGx1_ASAP7_75t_L.v)

passed=0
failed=0

for lanes in $lane_counts; do
  work=$work_root/harness_$lanes
  package_copy "$lanes" "$work"

  verilator --binary --timing -j 4 -Wno-fatal -Wno-UNOPTFLAT \
    --Mdir "$work/obj" -o partition_tb --top-module partition_tb \
    "$work/attn_pkg.sv" "${sources[@]}" "${models[@]}" \
    tests/partition/partition_tb.sv > "$work/build.log" 2>&1 || fail "verilator build failed, see $work/build.log"

  python3 tests/partition/gen_case.py "$work/cases" "$@" > "$work/cases.log" 2>&1 || fail "case generation failed, see $work/cases.log"

  for folder in "$work"/cases/*/; do
    name=$(basename "$folder")
    if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
      continue
    fi
    "$work/obj/partition_tb" +case="${folder%/}" > "$work/$name.log" 2>&1
    status=$?
    grep -v -e 'passed, [0-9]* failed$' -e '^- ' "$work/$name.log" | tail -n 25
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/$name.log" | tail -n 1)
    bad=${summary#*, }
    bad=${bad% failed}
    if [ -n "$summary" ] && [ "$status" -eq 0 ] && [ "$bad" -eq 0 ]; then
      passed=$((passed + 1))
    else
      echo "$name at $lanes lanes: FAILED (${summary:-no summary}, status $status)"
      failed=$((failed + 1))
    fi
  done
done

# 16 lanes must stop elaboration with its message
work=$work_root/harness_16
package_copy 16 "$work"
if verilator --lint-only --top-module attn_partition "$work/attn_pkg.sv" "${sources[@]}" "${models[@]}" > "$work/lint.log" 2>&1; then
  echo "16 lanes: elaboration did not fail"
  failed=$((failed + 1))
elif grep -q "LANES = 16 is not built" "$work/lint.log"; then
  echo "16 lanes: rejected at elaboration"
  passed=$((passed + 1))
else
  echo "16 lanes: failed without its message, see $work/lint.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
