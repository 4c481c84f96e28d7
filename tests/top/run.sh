#!/bin/sh
# kv_forward, apb_regs and apb_snapshot benches, each also run once with a wrong expectation
# or a mutant that must fail
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/top_tests"
mkdir -p "$work"
passed=0
failed=0

# run NAME BENCH EXPECT [verilator options and files]
run() {
  name=$1
  bench=$2
  expect=$3
  shift 3
  rm -rf "$work/$name"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
      -Mdir "$work/$name" -o sim "$@" >"$work/$name.build.log" 2>&1; then
    echo "$name: build failed, see $work/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  timeout 600 "$work/$name/sim" >"$work/$name.log" 2>&1
  status=$?
  summary=$(grep -E "[0-9]+ passed, [0-9]+ failed" "$work/$name.log" | tail -n 1)
  bench_failed=$(echo "$summary" | sed -n 's/.* \([0-9][0-9]*\) failed.*/\1/p')
  if [ -z "$summary" ] || [ "$status" != 0 ]; then
    result=broken
  elif [ "$bench_failed" = 0 ]; then
    result=pass
  else
    result=fail
  fi
  echo "$name: $summary (expected $expect, got $result)"
  if [ "$result" = "$expect" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep FAIL "$work/$name.log" | head -n 20
  fi
}

common="$root/rtl/common"
units="$root/rtl/top"
gate="$common/clock_gate.sv $root/tb/models/ICGx1_ASAP7_75t_L.v"

run kv_forward kv_forward_tb pass $gate "$units/kv_forward.sv" "$root/tests/top/kv_forward_tb.sv"
run kv_forward_wrong kv_forward_tb fail -GEXPECTED_LATENCY=4 $gate "$units/kv_forward.sv" "$root/tests/top/kv_forward_tb.sv"
run apb_regs apb_regs_tb pass $gate "$common/sync_2ff.sv" "$common/reset_sync.sv" "$units/apb_regs.sv" \
  "$root/tests/top/apb_regs_tb.sv"
run apb_regs_wrong apb_regs_tb fail -GEXPECTED_ID=32\'hD1A70101 $gate "$common/sync_2ff.sv" "$common/reset_sync.sv" \
  "$units/apb_regs.sv" "$root/tests/top/apb_regs_tb.sv"

snapshot="$gate $common/sync_2ff.sv $common/reset_sync.sv"
run apb_snapshot apb_snapshot_tb pass $snapshot "$units/apb_regs.sv" "$root/tests/top/apb_snapshot_tb.sv"
run apb_snapshot_wrong apb_snapshot_tb fail -GCURRENT_WITHIN=4 $snapshot "$units/apb_regs.sv" \
  "$root/tests/top/apb_snapshot_tb.sv"

# mutant: a core reset withdraws an open request
# All three edits must apply; otherwise the mutant is not the old handshake and
# its failure would show nothing.
mutant="$work/apb_regs_core_reset.sv"
sed -e 's/assign publish_now = rst_n & apb_running & (publish_request == acknowledge_seen);/assign publish_now = publish_request == acknowledge_seen;/' \
  -e 's/if (!apb_running) begin/if (!rst_n) begin/' \
  -e 's/\.enable(publish_now),/.enable(rst_n \& publish_now),/' \
  "$units/apb_regs.sv" >"$mutant"
if [ "$(diff "$units/apb_regs.sv" "$mutant" | grep -c '^>')" = 3 ]; then
  run apb_snapshot_mutant apb_snapshot_tb fail $snapshot "$mutant" "$root/tests/top/apb_snapshot_tb.sv"
else
  echo "apb_snapshot_mutant: the mutation of apb_regs.sv did not apply"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
