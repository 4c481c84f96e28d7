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
# routes at the default rule, which the rules of the kit allow. The partitions' H was kept at its rule on
# the assumption that the channels stay clear of the overflow; on the second floorplan they did not, and
# the router dropped the rule from clknet_h_west after 15 rounds and from clknet_h_centre after 15 more,
# 80 minutes in all with no end in sight (record top_second_pass). The H routes at the default rule as
# well. The partition keeps its rules.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Clock nets routed at the default rule: $ndr_nets"

# signal wires estimated on M6
# The platform's signal wire figure (32.3 ohm/um) is that of M2 and M3. The top's long nets cross the cluster
# on M6 and M7 (11.9 and 12.5 ohm/um), the only layers over the partitions, and reach the strips' pins from
# there. On the clock stage's database, placement parasitics at the platform's figure gave 1,835 slew pins
# over the repair's limit, 1,474 of them on repeaters 250 um from their driver, and repair buffered them over
# the partitions, where the legaliser moved the buffers back beside the old ones. At M6's figure 108 pins
# were over and setup read -9.3 ps in place of -48.5 ps (cts.odb of flow 1adbbfc). The repairs below read
# M6; the route's own parasitics after it show what that left.
set_wire_rc -signal -layer M6

# bank clocks ahead of their reads
# The clock stage hangs each macro's clock pin on a copy of its nearest leaf buffer, fed one level above
# that leaf. The four K banks all came out at 665 to 671 ps (SS), behind the registers' 664 ps, and their
# reads through the crossbar's 8:1 mux into kw_data missed setup by up to 84.4 ps, while their own inputs
# had 231 ps or more of setup slack and 39 to 58 ps of hold (placement parasitics, cts.odb of flow
# 1adbbfc). A macro whose reads miss setup has its clock buffer fed one level further up the tree, once or
# twice, while its inputs keep 150 ps of setup slack; an earlier macro clock only adds to its inputs' hold.
estimate_parasitics -placement
proc macro_slacks {macro} {
  set reads 1e30
  set writes 1e30
  foreach pin [get_pins -of_objects [get_cells [$macro getName]]] {
    if {[string match *clk [get_property $pin lib_pin_name]]} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} continue
    if {[get_property $pin direction] eq "output"} {
      set reads [expr {min($reads, $slack)}]
    } else {
      set writes [expr {min($writes, $slack)}]
    }
  }
  return [list $reads $writes]
}
foreach buffer [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_macro_* [$buffer getName]]} continue
  set macro ""
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set macro [$iterm getInst] }
  }
  if {$macro eq ""} continue
  for {set level 1} {$level <= 2} {incr level} {
    lassign [macro_slacks $macro] reads writes
    if {$reads >= 0 || $writes < 150} break
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
    set above [[[$driver getInst] findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $above
    estimate_parasitics -placement
    lassign [macro_slacks $macro] now_reads now_writes
    puts [format "Macro clock: %s fed from %s, reads %.1f to %.1f ps, writes %.1f to %.1f ps" \
      [$macro getName] [$above getName] $reads $now_reads $writes $now_writes]
  }
}

# legalisation after repair
# The column between the K banks and partition 2 is 12 um wide, and holds partition 2's crossbar copy. After
# the slew repair below, 463 cells there (x 80 to 100 um, y 0 to 40 um) found no site within 80 um up or
# down, with the banks' rows to their west taken, and legalisation failed after 45 minutes (DPL-0036,
# cts.odb of flow 1adbbfc). The top's legalisation here may move a cell 200 um up or down, and cells over
# the partitions first go to the nearest row (diamantina_attn.legalise.tcl).
source flow/diamantina_attn.legalise.tcl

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
move_to_rows
detailed_placement -max_displacement {150 200}

# Setup was repaired at the clock stage; it is repaired again here for the bank reads that the macro clocks
# above have moved, bounded in passes since on the first floorplan another setup repair here took 25 minutes
# for one path (record top_first_pass).
estimate_parasitics -placement
repair_timing -setup -verbose -repair_tns 100 -max_passes 200
repair_timing -hold -verbose -hold_margin 10
move_to_rows
detailed_placement -max_displacement {150 200}
check_placement -verbose

# route
# The router's extra rounds for overflow are bounded, and the stage goes on with what overflow is left, which
# the stage log and the congestion report give and detailed route must clear.
# The repaired placement is kept, so that a route can be tried from it without the repairs.
write_db $out/grt_repaired.odb

# M6 over the partitions, as the router counts it
# OpenROAD's global router halves a layer's capacity in every gcell that lies under a block's obstruction on
# the layer below, when that layer's default via is nearly as wide as its track pitch (a "transition layer",
# 0.8 of the pitch; OpenROAD issue "GRT: update congestion estimation in GCells when fat vias are necessary"
# and pull request "grt: update congestion estimation in transition layers near macros"). M6 is such a layer
# in this kit, and the partition's abstract obstructs M5 over its whole outline, so every crossing of the
# cluster was given 3 M6 tracks a gcell of 0.57 um where the banks give 8, and the crossings to the east
# partitions did not fit over the west ones (record top_bank_rows). The rule guards the tracks beside a wide
# M5-M6 via; over a partition no such via can stand, since M5 is the partition's own, and the top's signals
# only cross there on M6 and M7. For the global route alone the four partitions therefore take a copy of
# the abstract without its M5 obstruction, M5 over each partition is closed to the router by a region
# adjustment in its place, and the real abstract is put back before anything else reads the layout. On the
# placement of flow 65d3383 the router's M6 resources rose from 3,927,828 to 5,931,556 (M7 has 6,024,734)
# and the probe's overflow after two rounds fell from 10,523 to 737 (record top_route_view).
proc partition_route_view {} {
  global out corners
  set views $::env(PARTITION_VIEWS)
  set file [open $views/attn_partition.lef]
  set lef [read $file]
  close $file
  # the obstruction section closes the macro, and M5 is its last layer
  if {[regsub {\n    LAYER M5 ;\n     RECT [^\n]*\n(  END\nEND attn_partition\n)} $lef "\n\\1" lef] != 1} {
    utl::error FLW 120 "The partition's abstract has no single M5 obstruction closing its OBS section."
  }
  if {[regsub -all {(MACRO|END) attn_partition\M} $lef {\1 attn_partition_route} lef] != 2} {
    utl::error FLW 121 "The partition's abstract does not name its macro once at its start and end."
  }
  set file [open $out/attn_partition_route.lef w]
  puts -nonewline $file $lef
  close $file
  # A database written after the route keeps the view's library, which a later stage then finds there.
  if {[[ord::get_db] findLib attn_partition_route] eq "NULL"} {
    read_lef $out/attn_partition_route.lef
  }
  foreach scene $corners {
    set view [dict get {SS slow TT typ FF fast} $scene]
    set file [open $views/attn_partition_$view.lib]
    set lib [read $file]
    close $file
    if {[regsub {^library \(attn_partition_(\w+)\)} $lib {library (attn_partition_route_\1)} lib] != 1
        || [regsub -all {cell \("attn_partition"\)} $lib {cell ("attn_partition_route")} lib] != 1} {
      utl::error FLW 122 "The partition's $view view does not name its library and its one cell as expected."
    }
    set file [open $out/attn_partition_route_$view.lib w]
    puts -nonewline $file $lib
    close $file
    read_liberty {*}[expr {[llength $corners] > 1 ? [list -corner $scene] : {}}] $out/attn_partition_route_$view.lib
  }
}

# The partitions keep their own master to go back to: the database holds the early abstract's library as
# well as the routed one's, under the same macro name (flow/cts.tcl).
proc route_view_on {} {
  global route_view_masters
  set route_master [[[ord::get_db] findLib attn_partition_route] findMaster attn_partition_route]
  set route_view_masters {}
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "attn_partition"} continue
    dict set route_view_masters $inst [$inst getMaster]
    if {![$inst swapMaster $route_master]} {
      utl::error FLW 123 "[$inst getName] could not take the partition's route view."
    }
    set box [$inst getBBox]
    lappend boxes [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}]
  }
  if {[llength $boxes] != 4} {
    utl::error FLW 124 "[llength $boxes] partitions took the route view, where the top has 4."
  }
  return $boxes
}

proc route_view_off {} {
  global route_view_masters
  dict for {inst master} $route_view_masters {
    if {![$inst swapMaster $master]} {
      utl::error FLW 125 "[$inst getName] could not take its own abstract back."
    }
    puts "Route view: [$inst getName] back on [[$master getLib] getName]/[$master getName]"
  }
}

# the north strip
# The strip above the core holds no cell and leaves the base outline in revision B, so no wire may depend on
# it. With the banks in rows apart the router took 550 crossings of partition 0 through it, on M2 to M7
# (record top_bank_rows). Its resources are cut by 95% on every signal layer; the rest serves the ports on
# the north edge.
proc north_strip_cut {} {
  set block [ord::get_db_block]
  set strip [list 0 [ord::dbu_to_microns [[$block getCoreArea] yMax]] \
    [ord::dbu_to_microns [[$block getDieArea] xMax]] [ord::dbu_to_microns [[$block getDieArea] yMax]]]
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set_global_routing_region_adjustment $strip -layer $layer -adjustment 0.95
  }
}

# Everything that the router reads before a global route, a probe or the ECO's incremental route: the
# route view on the partitions, M5 closed over them, and the north strip cut.
proc route_view_setup {} {
  partition_route_view
  foreach box [route_view_on] {
    set_global_routing_region_adjustment $box -layer M5 -adjustment 1.0
  }
  north_strip_cut
}
# end of the route view's procedures

route_view_setup

pin_access
global_route -congestion_report_file $out/grt_congestion.rpt -verbose -congestion_iterations 15 -allow_congestion
route_view_off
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
