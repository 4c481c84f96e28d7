# Probe: repair on the global route's parasitics, for judging at global route (record top_route_view)
#
# Reads PROBE_DB (a top's grt.odb), puts the partitions on their route view with M5 closed over them and the
# north strip cut, as the global-route stage does (procedures from diamantina_attn.grt.tcl), repairs on the
# route's parasitics, legalises the new and changed cells with every other cell locked, routes them again in
# the router's incremental mode and writes PROBE_OUT. PROBE_SIZING_ONLY=1 repairs setup by sizing and
# threshold swaps alone, with no slew repair and no hold repair.
#
#   DESIGN=diamantina_attn OUT=<scratch folder> PARTITION_VIEWS=build/attn_partition PROBE_DB=<grt.odb> \
#   PROBE_OUT=<database written> openroad -exit -no_init -threads 6 flow/probes/grt_repair.tcl
#
# It runs in a fresh session: in the global-route session, the partitions' swap back from their route view
# leaves the parasitics marked stale and the repair stops (EST-0104).

set corners {SS FF}
source flow/setup.tcl
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layers
set_global_routing_layer_adjustment M6-M7 0.10
set_dont_use $dont_use
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
eval [exec sed -n {/^proc partition_route_view/,/^# end of the route view's procedures/p} flow/diamantina_attn.grt.tcl]
route_view_setup

estimate_parasitics -global_routing
puts "Before repair, on global-route parasitics"
report_tns
report_worst_slack -max
report_worst_slack -min
puts "Slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"

# what each cell looked like before the repairs
eval [exec sed -n "/^proc cell_state/,/^\}/p" flow/eco.tcl]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

set_max_transition 320 [current_design]
if {[info exists ::env(PROBE_SIZING_ONLY)] && $::env(PROBE_SIZING_ONLY)} {
  repair_timing -setup -verbose -repair_tns 100 -max_passes 200 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal
} else {
  set test_inputs [get_ports -quiet {scan_en scan_mode}]
  unset_case_analysis $test_inputs
  repair_design -verbose {*}$repair_margins
  set_case_analysis 0 $test_inputs
  repair_timing -setup -verbose -repair_tns 100 -max_passes 200
  repair_timing -hold -verbose -hold_margin 10
}
puts "Before legalisation"
report_tns
report_worst_slack -max
report_worst_slack -min

# Legalise only what changed: the cells that stayed as they were are locked meanwhile.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "Repair: [expr {[llength [$block getInsts]] - [llength $held]}] new or changed cells to legalise"
source flow/diamantina_attn.legalise.tcl
global_route -start_incremental
move_to_rows
detailed_placement -max_displacement {150 200}
foreach inst $held { $inst setPlacementStatus PLACED }
global_route -end_incremental -congestion_report_file $out/grt_repair_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
puts "After repair, on global-route parasitics"
report_tns
report_worst_slack -max
report_worst_slack -min
puts "Slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"

route_view_off

# antennas of the nets routed again
if {[check_antennas]} {
  repair_antennas -iterations 5
  check_placement -verbose
}

estimate_parasitics -global_routing
source flow/report.tcl
write_db $::env(PROBE_OUT)
