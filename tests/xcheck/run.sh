#!/usr/bin/env bash
# Four-state Icarus run: no control output of the top is unknown after reset.
# Usage: tests/xcheck/run.sh [DESIGN_JSON]
set -euo pipefail
cd "$(dirname "$0")/../.."

design=${1:-design.json}
work=build/xcheck
mkdir -p "$work"

if ! command -v iverilog >/dev/null || ! command -v vvp >/dev/null; then
  echo "XCHECK FAIL: iverilog is not installed" >&2
  exit 1
fi

files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")

# Icarus reads only part of SystemVerilog, so Yosys elaborates the RTL into
# plain Verilog first. Processes become registers and multiplexers, which
# keep the RTL's unknowns; the macros and the clock-gate cell stay as models.
# shellcheck disable=SC2086
yosys -q -l "$work/elaborate.log" -p "read_verilog -lib tb/models/*.v; read_slang $files --top $top; hierarchy -top $top; proc; bwmuxmap; opt_clean; write_verilog -noattr $work/elaborated.v"
iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb "$work/elaborated.v" tb/models/*.v tests/xcheck/xcheck_tb.sv
vvp -n "$work/xcheck.vvp" | tee "$work/xcheck.log"
grep -q '^XCHECK PASS' "$work/xcheck.log"
