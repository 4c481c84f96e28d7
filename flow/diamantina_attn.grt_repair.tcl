# Top: repair on the global route's own parasitics, in a session of its own
#
# The global-route stage repairs on placement parasitics before its route, with every signal estimated on M6
# (diamantina_attn.grt.tcl). On its route's parasitics the second floorplan then read -194.0 ps at SS: nets
# that route on M2 and M3 in the strips, a bank read through a gate that drives 50 fF, and the crossings'
# last stages (record top_route_view). This stage reads the route (grt_route.odb), repairs on its guides'
# parasitics with the partitions on their route view, legalises the new and resized cells with every other
# cell locked, routes them again in the router's incremental mode and writes grt.odb for the detailed route.
#
# It runs in a session of its own: in the global-route stage's session, the partitions' swap back from their
# route view leaves the parasitics marked stale and repair stops (EST-0104, record top_route_view).

set corners {SS FF}
source flow/setup.tcl
read_db $out/grt_route.odb
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layers
set_global_routing_layer_adjustment M6-M7 0.10
set_dont_use $dont_use
set_propagated_clock [all_clocks]

# The router's rounds for overflow are bounded as in the global-route stage (diamantina_attn.grt.tcl). A
# fresh session has the default of 50 for the router's incremental mode too, and with it the reroute after
# the legalisation here ran over 45 minutes on one thread (record top_column_room). The bound is set with
# the incremental mode's first opening below, before any repair, so that the repairs' own reroutes keep it.
set route_bounds {-congestion_iterations 15 -allow_congestion}

set block [ord::get_db_block]
eval [exec sed -n {/^proc partition_route_view/,/^# end of the route view's procedures/p} flow/diamantina_attn.grt.tcl]
source flow/diamantina_attn.legalise.tcl
route_view_setup

estimate_parasitics -global_routing
puts "Before repair, on the route's parasitics"
report_tns
report_worst_slack -max
report_worst_slack -min
puts "Slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"

# bank clocks ahead of their writes' hold
# On the route's parasitics the V banks' clock pins arrive later than the clock stage estimated, and hold
# repair here put 2,062 buffers (1,652 at the narrower west strip), most of them on the V banks' write data
# (wd_in of banks 6 and 7 at FF), which the legaliser then had to find room for beside the banks (record
# top_column_room). As the global-route stage does for the banks' reads, a bank whose inputs miss hold has
# its clock buffer fed one level further up the tree, if its inputs have 200 ps of setup slack; one level
# took 37 to 50 ps off the banks' clock arrival there, and an earlier bank clock also gives its reads more
# setup slack. The router's incremental mode routes the clock nets that change.
proc macro_input_slacks {macro} {
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins -of_objects [get_cells [$macro getName]]] {
    if {[string match *clk [get_property $pin lib_pin_name]] || [get_property $pin direction] ne "input"} continue
    foreach {kind property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {$slack eq "INF" || $slack eq ""} continue
      set $kind [expr {min([set $kind], $slack)}]
    }
  }
  return [list $setup $hold]
}
set fed {}
foreach buffer [$block getInsts] {
  if {![string match clkbuf_macro_* [$buffer getName]]} continue
  set macro ""
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set macro [$iterm getInst] }
  }
  if {$macro eq ""} continue
  lassign [macro_input_slacks $macro] setup hold
  if {$hold >= 0 || $setup < 200} continue
  set driver [[[$buffer findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  lappend fed [list $buffer $macro [[[$driver getInst] findITerm A] getNet] $setup $hold]
}
global_route -start_incremental {*}$route_bounds
foreach entry $fed {
  lassign $entry buffer macro above
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $above
}
global_route -end_incremental {*}$route_bounds
if {[llength $fed]} {
  # The clock nets changed outside any repair stay marked stale through a global-route estimate alone, and
  # the next repair then stopped with EST-0104; a placement estimate first clears them (a probe on the
  # first repeater-station run of record top_detail_route, where three banks were fed).
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  foreach entry $fed {
    lassign $entry buffer macro above setup hold
    lassign [macro_input_slacks $macro] now_setup now_hold
    puts [format "Macro clock: %s fed from %s, input hold %.1f to %.1f ps, input setup %.1f to %.1f ps" \
      [$macro getName] [$above getName] $hold $now_hold $setup $now_setup]
  }
  puts "After the bank clocks"
  report_tns
  report_worst_slack -max
  report_worst_slack -min
}

# Where each cell stood before the repairs, and how wide it was. A cell that kept its place and its width
# (a threshold swap, or a resize to a cell of the same footprint) is still legal and stays locked below; in
# record top_route_view the legaliser moved 8,623 such cells up to 117 um and lost 95 ps of setup.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getWidth]]
}

# The cells' own limit, as in the global-route stage: the partitions' views carry none on their pins.
set_max_transition 320 [current_design]
# repair_design passes over nets that the case analysis holds constant, so the test inputs are freed for it.
set test_inputs [get_ports -quiet {scan_en scan_mode}]
unset_case_analysis $test_inputs
repair_design -verbose {*}$repair_margins
set_case_analysis 0 $test_inputs
repair_timing -setup -verbose -repair_tns 100 -max_passes 200
repair_timing -hold -verbose -hold_margin 10
puts "After repair, before legalisation"
report_tns
report_worst_slack -max
report_worst_slack -min

# legalise only the new and changed cells
set held {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [$inst getLocation] [[$inst getMaster] getWidth]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  } else {
    incr changed
  }
}
puts "Repair: $changed new or changed cells to legalise, [llength $held] locked"
global_route -start_incremental {*}$route_bounds
move_to_rows
detailed_placement -max_displacement {150 200}
foreach inst $held { $inst setPlacementStatus PLACED }
global_route -end_incremental {*}$route_bounds -congestion_report_file $out/grt_repair_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
puts "After repair and legalisation, on the route's parasitics"
report_tns
report_worst_slack -max
report_worst_slack -min
puts "Slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"

# the detailed route and everything after it read the partitions' own abstract
route_view_off

# antennas of the nets routed again
if {[check_antennas]} {
  repair_antennas -iterations 5
  check_placement -verbose
}

source flow/report.tcl
global_connect
write_db $out/grt.odb
