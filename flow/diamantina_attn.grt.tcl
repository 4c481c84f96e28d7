# Top: global route
#
# Sourced by the global-route stage at the top, after the constraints and layers are set.

# Over the partitions the top routes only on M6 and M7, with no cell pins below to reach, so those two layers
# keep more of their tracks than the 0.25 that the cell areas need. On the same database, the router's
# overflow after 15 rounds fell from 5,252 to 1,364 with 0.10 there (record top_route).
set_global_routing_layer_adjustment M6-M7 0.10

# clock nets' routing rules at the top
# The clock stage gives the tree's nets a non-default rule (double spacing). Where such a net crosses an
# overflowing gcell, this OpenROAD's FastRoute drops the rule from that one net and starts its overflow
# rounds again from the first; at the top that repeated for 2.5 hours without ending (record top_first_pass;
# the behaviour is OpenROAD's issue "GRT: improve NDR-nets demotion"). The top's register tree therefore
# routes at the default rule, which the rules of the kit allow. The partitions' H keeps its rule: it lies
# in the channels, clear of the overflow. The partition keeps its rules.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![string match clknet_h_* [$net getName]]} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Clock nets routed at the default rule: $ndr_nets"

# repair ahead of the route at the top
# At the top, repair on global-route parasitics routes the dirty nets again after every buffer, each time
# over the whole congested grid: repair_design had done 28,000 of 87,000 nets and then none for 15 minutes
# (record top_route). Repair on placement parasitics after the route, with the router's incremental mode
# opened around legalisation, then crashed in the router's callback (signal 11 in addDirtyNet), also with
# global-route parasitics estimated again first. Placement parasitics do not depend on the route, so the top
# repairs on them before its one route, and the router keeps no state through the repairs.
estimate_parasitics -placement
puts "Before repair"
report_tns
report_worst_slack -max
report_worst_slack -min

# The partition's timing views carry no slew limit on their pins, so a crossbar net that fans out to all
# four partitions reached them at 1.3 ns with placement parasitics and 3.4 ns after the route (record
# top_route). The cells' own limit (320 ps at SS) is applied to the whole level for the repair.
set_max_transition 320 [current_design]

# repair_design passes over nets that the case analysis holds constant, so the test inputs are freed for it.
set test_inputs [get_ports -quiet {scan_en scan_mode}]
unset_case_analysis $test_inputs
repair_design -verbose {*}$repair_margins
set_case_analysis 0 $test_inputs
detailed_placement -max_displacement {150 80}

# Setup was repaired at the clock stage. What is left (-293 ps on the merge's pair flags, record
# top_first_pass) needs an RTL or floorplan change, and another setup repair there took 25 minutes for
# one path, so the top repairs only hold here.
estimate_parasitics -placement
repair_timing -hold -verbose -hold_margin 10
detailed_placement -max_displacement {150 80}
check_placement -verbose

# route
# The router's extra rounds for overflow are bounded, and the stage goes on with what overflow is left, which
# the stage log and the congestion report give and detailed route must clear.
pin_access
global_route -congestion_report_file $out/grt_congestion.rpt -verbose -congestion_iterations 15 -allow_congestion
estimate_parasitics -global_routing
puts "After repair, on global-route parasitics"
report_tns
report_worst_slack -max
report_worst_slack -min

# clock on global-route parasitics
# The clock stage balanced the H against the region trees with every clock wire estimated on M5 at single
# width, while the H routes at double width, mostly on M6 and M7.
source flow/clock_report.tcl
clock_report SS
set view [open $::env(PARTITION_VIEWS)/attn_partition_slow.lib]
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} [read $view] -> insertion
close $view
foreach index {0 1 2 3} {
  set vertex [lindex [[sta::find_pin u_partition_$index/clk] vertices] 0]
  set arrival [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] clk SS] * 1e12}]
  puts [format "Clock: u_partition_%d pin %.1f ps, registers %.1f ps" $index $arrival [expr {$arrival + $insertion}]]
}
