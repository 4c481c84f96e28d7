#!/usr/bin/env bash
# The four-state check must fail when out_last loses its reset
set -euo pipefail
cd "$(dirname "$0")/../.."

work=build/xcheck_fault
mkdir -p "$work"
sed 's/      out_last <= 1'"'"'b0;/      out_last <= out_last;/' rtl/top/softmax_merge.sv > "$work/softmax_merge.sv"
if cmp -s rtl/top/softmax_merge.sv "$work/softmax_merge.sv"; then
  echo "XCHECK FAULT NOT PLANTED"
  exit 1
fi
python3 - "$work" <<'PYTHON'
import json, sys
work = sys.argv[1]
design = json.load(open("design.json"))
design["files"] = [f"{work}/softmax_merge.sv" if name == "rtl/top/softmax_merge.sv" else name for name in design["files"]]
json.dump(design, open(f"{work}/design.json", "w"), indent=2)
PYTHON

if bash tests/xcheck/run.sh "$work/design.json" > "$work/run.log" 2>&1; then
  echo "XCHECK FAULT MISSED: out_last without reset passed"
  exit 1
fi
grep -q "out_last is unknown" build/xcheck/xcheck.log
echo "XCHECK FAULT CAUGHT"
