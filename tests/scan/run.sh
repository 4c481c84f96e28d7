#!/usr/bin/env bash
# Scan flush of a stitched level's gate netlist under Verilator
# Usage: tests/scan/run.sh [--fault cut|swap] LEVEL ODB [PARTITION_ODB]
set -euo pipefail
cd "$(dirname "$0")/../.."

fault=""
if [ "${1:-}" = "--fault" ]; then
  fault=$2
  shift 2
fi
if [ $# -lt 2 ] || { [ "$1" = diamantina_attn ] && [ $# -ne 3 ]; }; then
  echo "usage: tests/scan/run.sh [--fault cut|swap] LEVEL ODB [PARTITION_ODB]" >&2
  exit 2
fi
level=$1
odb=$2
partition_odb=${3:-}
jobs=${NUM_CORES:-3}
work=build/scan/$level${fault:+_$fault}
rm -rf "$work"
mkdir -p "$work"

for tool in openroad yosys verilator python3; do
  if ! command -v $tool >/dev/null; then
    echo "FLUSH FAIL: $tool is not installed" >&2
    exit 1
  fi
done
for file in "$odb" $partition_odb; do
  if [ ! -f "$file" ]; then
    echo "FLUSH FAIL: no database $file" >&2
    exit 1
  fi
done

# chain rules and the lengths that the bench expects
start=$(date +%s)
openroad -python -exit flow/check_chains.py --lengths "$work/chains.txt" $level "$odb" $partition_odb \
  > "$work/check.log" 2>&1 || { cat "$work/check.log"; echo "FLUSH FAIL: the chain check failed"; exit 1; }
grep -E '^chain|chains:' "$work/check.log"

# gate netlists, the partition's own at the top
netlist() {
  cat > "$work/$1.tcl" <<TCL
read_db $2
write_verilog -remove_cells {TAPCELL*} $work/$1.v
TCL
  openroad -exit -no_init "$work/$1.tcl" > "$work/$1.log" 2>&1
}
netlist $level "$odb"
netlists="$work/$level.v"
if [ -n "$partition_odb" ]; then
  netlist attn_partition "$partition_odb"
  netlists="$netlists $work/attn_partition.v"
fi
if [ -n "$fault" ]; then
  python3 tests/scan/damage.py "$fault" "$work/$level.v"
fi

# Cell models come from the kit's Liberty. Yosys leaves the clock gate out, so its model is our own.
platform=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=""
for vt in LVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    date=$([ $group = INVBUF ] && echo 220122 || echo 211120)
    libraries="$libraries $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz"
  done
  libraries="$libraries $platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
commands=""
for library in $libraries; do
  commands="$commands read_liberty -ignore_miss_func $library;"
done
yosys -q -l "$work/cells.log" -p "$commands write_verilog -noattr $work/cells.v"

define=""
if [ $level = diamantina_attn ]; then
  define=-DTOP
fi
# Verilator's dataflow pass after inlining took 560 s of a 13-minute build at the top, so it is left out.
# shellcheck disable=SC2086
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING $define \
  --top-module flush_tb -Mdir "$work/obj" -o flush -j "$jobs" -fno-dfg-post-inline -CFLAGS -O0 \
  tests/scan/flush_tb.sv "$work/cells.v" tb/models/*.v $netlists > "$work/build.log" 2>&1 \
  || { tail -n 20 "$work/build.log"; echo "FLUSH FAIL: the build failed"; exit 1; }
built=$(date +%s)
# Two drivers on one net mean the written netlist differs from the database, and the bench would see only one of them.
if grep -q 'MULTIDRIVEN' "$work/build.log"; then
  grep -A3 'MULTIDRIVEN' "$work/build.log" | head -n 8
  echo "FLUSH FAIL: a net of the netlist has two drivers"
  exit 1
fi

"$work/obj/flush" +chains="$work/chains.txt" | tee "$work/flush.log"
finished=$(date +%s)
echo "$level: check and build $((built - start)) s, flush $((finished - built)) s"
grep -q '^FLUSH PASS' "$work/flush.log"
