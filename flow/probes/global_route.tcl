# Global-route probe of a top database, for judging a floorplan idea before a full run (record
# top_second_pass). No repair and no clock tree: the database is legalised (cells over the cluster first go
# onto the nearest row), every non-default rule is taken off, and the router runs two overflow rounds.
#
#   DESIGN=diamantina_attn OUT=build/diamantina_attn PARTITION_VIEWS=build/attn_partition/early \
#   PROBE_DB=<database> PROBE_RPT=<congestion report> PROBE_OUT=<database written> \
#   [PROBE_CROSSBAR_UP=1] openroad -exit -no_init -threads 4 flow/probes/global_route.tcl
#
# PROBE_CROSSBAR_UP=1 first moves the crossbar's cells that lie below the K/V banks' top (all but the
# kw_data and vw_data registers) into a 60 um band above the banks, keeping their order in y.
# PROBE_CLEAR_COLUMN=1 instead moves the scheduler's, the input queue's and the forward stage's cells out of
# the 19 um column east of the banks, below the banks' top, into the same band above the banks.
# PROBE_ROUTE_VIEW=1 routes with the partitions on their route view and M5 closed over them, as the top's
# global-route stage does (diamantina_attn.grt.tcl, whose procedures it takes); PROBE_CUT_NORTH=1 also cuts
# the north strip's resources as that stage does (with PROBE_ROUTE_VIEW=1 only).

source flow/setup.tcl
read_db $::env(PROBE_DB)
set block [ord::get_db_block]

set crossbar_up [expr {[info exists ::env(PROBE_CROSSBAR_UP)] && $::env(PROBE_CROSSBAR_UP)}]
set clear_column [expr {[info exists ::env(PROBE_CLEAR_COLUMN)] && $::env(PROBE_CLEAR_COLUMN)}]
if {$crossbar_up || $clear_column} {
  set bank_top 0
  set bank_right 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
      set bank_right [expr {max($bank_right, [[$inst getBBox] xMax])}]
    }
  }
  set margin [ord::microns_to_dbu 2.0]
  set column [ord::microns_to_dbu 19.0]
  set band [ord::microns_to_dbu 60.0]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set crossbar [expr {[string first u_kv_crossbar/ [$inst getName]] == 0}]
    lassign [$inst getLocation] x y
    if {$y >= $bank_top} continue
    if {$crossbar_up} {
      if {!$crossbar} continue
      if {[regexp {(kw|vw)_data} [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} continue
    } else {
      if {$x < $bank_right || $x >= $bank_right + $column} continue
      if {![regexp {^u_(tile_scheduler|kv_input|kv_forward)/} [$inst getName]]} continue
    }
    $inst setLocation $x [expr {$bank_top + $margin + int(double($y) / $bank_top * $band)}]
    incr moved
  }
  puts "Probe: $moved cells moved above the banks"
}

source flow/diamantina_attn.legalise.tcl
move_to_rows
detailed_placement -max_displacement {150 200}
set_layers
set_global_routing_layer_adjustment M6-M7 0.10
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
if {[info exists ::env(PROBE_ROUTE_VIEW)] && $::env(PROBE_ROUTE_VIEW)} {
  set out [file dirname $::env(PROBE_OUT)]
  eval [exec sed -n {/^proc partition_route_view/,/^# end of the route view's procedures/p} flow/diamantina_attn.grt.tcl]
  partition_route_view
  foreach box [route_view_on] {
    set_global_routing_region_adjustment $box -layer M5 -adjustment 1.0
  }
  if {[info exists ::env(PROBE_CUT_NORTH)] && $::env(PROBE_CUT_NORTH)} {
    north_strip_cut
  }
}
pin_access
global_route -congestion_report_file $::env(PROBE_RPT) -verbose -congestion_iterations 2 -allow_congestion
write_db $::env(PROBE_OUT)
