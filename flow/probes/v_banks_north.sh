#!/bin/sh
# Probe of a floorplan with the four V banks against the top of the core in the west strip, the K banks
# staying at the bottom (record top_second_pass). The floorplan script is the committed one with the banks'
# row changed, written under the probe's folder; the grid, scan and global placement are the flow's own, and
# the global-route probe runs on the global placement. Needs the top's synthesis and the partition's early
# views in build/.
#
#   sh flow/probes/v_banks_north.sh build/probes/v_banks_north
set -e
out=$1
mkdir -p "$out"
cp build/diamantina_attn/synth.v "$out/"
sed 's|  set y \[expr {$core_bottom + ($index / 4) \* ($bank_height + $channel)}\]|  set y [expr {$index < 4 ? $core_bottom : $core_bottom + floor(($core_top - $bank_height - $core_bottom) / 0.27) * 0.27}]|' \
  flow/diamantina_attn.floorplan.tcl > "$out/floorplan.tcl"
if cmp -s flow/diamantina_attn.floorplan.tcl "$out/floorplan.tcl"; then
  echo "FAIL probe: the banks' row was not found in flow/diamantina_attn.floorplan.tcl" >&2
  exit 1
fi
export DESIGN=diamantina_attn OUT="$out" CROSSING_SLEW=200 PARTITION_OUT=build/attn_partition \
  PARTITION_VIEWS=build/attn_partition/early PARTITION_WIDTH=232 PARTITION_HEIGHT=146 TOP_WEST_WIDTH=95 \
  TOP_EAST_WIDTH=55 PLACE_DENSITY=0.70
for stage in "$out/floorplan.tcl" flow/diamantina_attn.pdn.tcl flow/scan_swap.tcl flow/global_place.tcl; do
  openroad -exit -no_init -threads 4 -log "$out/$(basename "$stage" .tcl).log" "$stage"
done
PROBE_DB="$out/global.odb" PROBE_RPT="$out/gr.rpt" PROBE_OUT="$out/gr.odb" \
  openroad -exit -no_init -threads 4 -log "$out/gr.log" flow/probes/global_route.tcl
