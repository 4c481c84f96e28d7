# ECO on the routed database: slew, capacitance and setup repair on extracted parasitics, then hold,
# with only the new and changed cells legalised, and detailed route run again on the global route's guides

set corners {SS FF}
source flow/setup.tcl
read_db $out/route.odb
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layers
set_dont_use $dont_use
set_propagated_clock [all_clocks]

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
report_check_types -max_slew -max_capacitance -violators

# what each cell and net looked like before the edits
set block [ord::get_db_block]
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_state {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}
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
global_route -start_incremental

# clock gates clocked ahead of their registers
# The tree hangs a clock gate above its registers, so its enable is checked against an early clock while the
# input budgets count from the port registers' mean arrival. At the partition's global route res_ready
# missed the result port's gate by 37.6 ps, with the gate's 224 registers 26 to 68 ps ahead of that mean.
# Such a gate gets buffers ahead of its clock pin, as long as its latest register stays within 20 ps after
# the mean, under half the port registers' skew limit.
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}
proc clock_arrival_ps {iterm} {
  set vertex [lindex [[sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] clk SS] * 1e12}]
}
set mean [mean_clock_arrival clk SS]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [get_pins [$inst getName]/ENA]
  set slack [get_property $enable slack_max]
  if {$slack >= 0} continue
  set arrivals [lmap sink [clock_sinks [[$inst findITerm GCLK] getNet]] {clock_arrival_ps $sink}]
  set room [expr {$mean + 20 - [tcl::mathfunc::max {*}$arrivals]}]
  puts "Clock gate [$inst getName]: enable slack [format %.1f $slack] ps, [llength $arrivals] registers at [format %.1f [tcl::mathfunc::min {*}$arrivals]] to [format %.1f [tcl::mathfunc::max {*}$arrivals]] ps, mean [format %.1f $mean] ps"
  set count [expr {max(0, min(int($room / 20.0), int(ceil(-$slack / 20.0)) + 1))}]
  set clock_pin [$inst findITerm CLK]
  lassign [$inst getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    set feed [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $delay_master "[$inst getName]_delay_$k"]
    set delayed [odb::dbNet_create $block "[$inst getName]_delayed_$k"]
    $delayed setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $delayed
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr gate_buffers
  }
  puts "Clock gate [$inst getName]: $count buffers ahead of its clock"
}


# repair_design passes over nets that the case analysis holds constant, so the test inputs are freed for it.
set test_inputs [get_ports -quiet {scan_en scan_mode}]
unset_case_analysis $test_inputs
repair_design -verbose {*}$repair_margins
set_case_analysis 0 $test_inputs
repair_timing -setup -verbose -repair_tns 100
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
detailed_placement -max_displacement {150 80}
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
      if {[dict get $cells_before [$inst getName]] ne [cell_state $inst]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} { lappend touched $net }
}
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
puts "ECO: $added cells added, [llength $touched] nets changed"

# Detailed route again from the global route's guides, with every net's wires taken off. Routing only the
# changed nets stopped with a broken connection on 50 nets and a crash (record partition_signoff); routing
# all of them costs about one detailed route of the block.
set stripped 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
puts "ECO: wires of $stripped nets taken off"

global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
global_connect
detailed_route -output_drc $out/eco_drc.rpt -output_maze $out/eco_maze.log -verbose 1
reroute_violations $out/eco_drc.rpt -output_maze $out/eco_maze.log -verbose 1
if {[check_antennas]} {
  if {[repair_antennas -iterations 3]} {
    detailed_route -output_drc $out/eco_drc.rpt -output_maze $out/eco_maze.log -verbose 1
    reroute_violations $out/eco_drc.rpt -output_maze $out/eco_maze.log -verbose 1
  }
}
check_antennas -report_file $out/eco_antennas.rpt

estimate_parasitics -global_routing
puts "After the ECO, on global-route parasitics"
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
write_db $out/eco.odb
