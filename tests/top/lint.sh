#!/bin/sh
# Verilator lint of the top level. Warnings count only in the top's own files.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
own="diamantina_attn kv_input kv_forward kv_banks kv_crossbar tile_scheduler apb_regs"

packages="$root/rtl/common/attn_pkg.sv $root/rtl/common/fp_pkg.sv"
for extra in "$root/rtl/common/fp_tables_pkg.sv" "$root/rtl/partition/partition_pkg.sv"; do
  if [ -f "$extra" ]; then
    packages="$packages $extra"
  fi
done

log=$(mktemp)
verilator --lint-only -Wall -Wno-fatal --top-module diamantina_attn \
  "$root/tests/top/lint.vlt" $packages "$root/rtl/top/diamantina_attn.sv" \
  -y "$root/rtl/common" -y "$root/rtl/top" -y "$root/rtl/partition" -y "$root/tb/models" \
  "$@" >"$log" 2>&1
status=$?

found=0
for module in $own; do
  if grep -E "^%(Warning|Error)[^:]*: [^ ]*/$module\.sv:" "$log"; then
    found=1
  fi
done
if grep -q "^%Error" "$log"; then
  grep "^%Error" "$log"
  found=1
fi
rm -f "$log"

if [ $status -ne 0 ] || [ $found -ne 0 ]; then
  echo "lint failed"
  exit 1
fi
echo "lint clean"
