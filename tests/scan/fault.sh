#!/usr/bin/env bash
# The chain check and the flush must each fail on broken chains
# Usage: tests/scan/fault.sh PARTITION_ODB TOP_ODB
set -euo pipefail
cd "$(dirname "$0")/../.."

if [ $# -ne 2 ]; then
  echo "usage: tests/scan/fault.sh PARTITION_ODB TOP_ODB" >&2
  exit 2
fi
partition_odb=$1
top_odb=$2
work=build/scan
mkdir -p "$work"
missed=0

# chain check, each damage in memory on its own
openroad -python -exit flow/check_chains.py --faults attn_partition "$partition_odb" | tee "$work/check_faults_partition.log" || missed=1
openroad -python -exit flow/check_chains.py --faults diamantina_attn "$top_odb" "$partition_odb" | tee "$work/check_faults_top.log" || missed=1

# flush on damaged netlists: a cut in the partition, two scan inputs exchanged at the top
# A fault counts as caught only when the bench itself reports a chain, not when the build fails.
flush_fault() {
  log=$work/flush_fault_$1.log
  if bash tests/scan/run.sh --fault "$@" > "$log" 2>&1; then
    echo "FLUSH FAULT MISSED: $1 passed"
    missed=1
  elif grep -q '^ERROR chain' "$log"; then
    grep -E "^(ERROR chain|$1:)" "$log"
  else
    echo "FLUSH FAULT NOT JUDGED: $1 failed before the flush, see $log"
    missed=1
  fi
}
flush_fault cut attn_partition "$partition_odb"
flush_fault swap diamantina_attn "$top_odb" "$partition_odb"

if [ $missed -ne 0 ]; then
  echo "SCAN FAULTS MISSED"
  exit 1
fi
echo "SCAN FAULTS CAUGHT"
