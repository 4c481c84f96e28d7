# Top: ECO on the routed database
#
# Repair on extracted parasitics (slew and capacitance, setup, hold), with only the new and changed cells
# legalised, and detailed route run again where the edits touched. It differs from the partition's ECO
# (flow/eco.tcl) in two ways. The router's incremental global route runs on the partitions' route view with
# M5 closed over them and the north strip cut, as the global-route stage does (flow/diamantina_attn.grt.tcl,
# whose procedures it takes), since on the partition's own abstract the router counts half of M6 over the
# cluster. And only the nets that the edits touched lose their wires: a detailed route of the whole top
# takes far longer than one of the partition.

set corners {SS FF}
source flow/setup.tcl
read_db $out/route.odb
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layers
set_global_routing_layer_adjustment M6-M7 0.10
set_dont_use $dont_use
set_propagated_clock [all_clocks]

# the partitions' route view and the north strip's cut, as at the global route
# The swap comes before any parasitics are read: a swap after them leaves them marked stale, and the
# repairs then stop (EST-0104, record top_route_view).
eval [exec sed -n {/^proc partition_route_view/,/^# end of the route view's procedures/p} flow/diamantina_attn.grt.tcl]
route_view_setup

# extracted parasitics of the routed nets, the same at both corners (one set of rules in the kit)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_before.spef
foreach scene $corners {
  read_spef -corner $scene $out/eco_before.spef
}
puts "Before the ECO"
report_tns
report_worst_slack -max
report_worst_slack -min
puts "Slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"

# what each cell and net looked like before the edits
# (the partition's ECO's procedures for a cell's and a net's state)
set block [ord::get_db_block]
eval [exec sed -n "/^proc cell_state/,/^\}/p; /^proc net_state/,/^\}/p" flow/eco.tcl]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_state $net]
}

# repair, with the router's incremental mode open so that it routes again what the edits touch
# Its rounds for overflow are bounded as in the global-route stages (diamantina_attn.grt_repair.tcl): with
# the default of 50 a fresh session's incremental reroute ran over 45 minutes there (record top_column_room).
set route_bounds {-congestion_iterations 15 -allow_congestion}
global_route -start_incremental {*}$route_bounds

# The cells' own slew limit for the whole level, as the global-route stage sets it (diamantina_attn.grt.tcl).
set_max_transition 320 [current_design]
# repair_design passes over nets that the case analysis holds constant, so the test inputs are freed for it.
set test_inputs [get_ports -quiet {scan_en scan_mode}]
unset_case_analysis $test_inputs
repair_design -verbose {*}$repair_margins
set_case_analysis 0 $test_inputs
# No buffer removal: taking a buffer out joins two nets' routes in the router's incremental mode, and in a
# trial of this script (on the global route's database, record top_route_view) that stopped with GRT-0703.
repair_timing -setup -verbose -repair_tns 100 -max_passes 200 -skip_buffer_removal
repair_timing -hold -verbose -hold_margin 10

# legalise only what changed: the cells that stayed as they were are locked meanwhile
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
source flow/diamantina_attn.legalise.tcl
move_to_rows
detailed_placement -max_displacement {150 200}
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# nets whose pins changed, moved or are new lose their wires and are routed again
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_state $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $cells_before [$inst getName]]
          || [dict get $cells_before [$inst getName]] ne [cell_state $inst]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} { lappend touched $net }
}
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
set stripped 0
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
puts "ECO: $added cells added, [llength $touched] nets changed, wires of $stripped nets taken off"

global_route -end_incremental {*}$route_bounds -congestion_report_file $out/eco_congestion.rpt
route_view_off
global_connect
# saved before the detailed route, which is where an ECO's route can stop (a pin without access, or a broken
# connection on nets that were not touched, as the partition's first ECO did: record partition_signoff)
write_db $out/eco_placed.odb
detailed_route -output_drc $out/eco_drc.rpt -output_maze $out/eco_maze.log -drc_report_iter_step 10 -verbose 1
reroute_violations $out/eco_drc.rpt -output_maze $out/eco_maze.log -verbose 1
if {[check_antennas]} {
  if {[repair_antennas -iterations 3]} {
    detailed_route -output_drc $out/eco_drc.rpt -output_maze $out/eco_maze.log -verbose 1
    reroute_violations $out/eco_drc.rpt -output_maze $out/eco_maze.log -verbose 1
  }
}
check_antennas -report_file $out/eco_antennas.rpt

# timing on the new route's extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_after.spef
foreach scene $corners {
  read_spef -corner $scene $out/eco_after.spef
}
puts "After the ECO, on extracted parasitics"
report_tns
report_worst_slack -max
report_worst_slack -min
puts "Slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
report_design_area
write_db $out/eco.odb
