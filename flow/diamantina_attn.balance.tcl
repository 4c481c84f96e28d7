# Clock balance between the top's registers and the partitions'
#
# The partitions' registers arrive at their pin's arrival plus the partition's own insertion delay, which
# its slow view gives as max_clock_tree_path. Each region root and each clock gate whose registers come
# early against them gets buffers in series behind it. A clock gate that comes late first moves up its branch.

set_propagated_clock [all_clocks]
set master_name [[[[lindex $partition_pins 0] getInst] getMaster] getName]
set view [open $::env(PARTITION_VIEWS)/${master_name}_slow.lib]
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} [read $view] -> insertion
close $view

# repeaters off the H
# repair_clock_nets puts repeaters on the H's nets longer than about 150 um. The H's buffers are fixed in
# the channels, and its nets route at double width, so they are taken off again.
set removed 0
foreach net $h_nets { incr removed [unbuffer_clock_net $net] }
puts "Clock balance: $removed repeaters taken off the H"

# arrivals by region and gate
# A register's group is the first cell above it that is not a buffer, a clock gate or the root.
proc clock_groups {} {
  set groups {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    set net [$iterm getNet]
    set gate root
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set driver_inst [$driver getInst]
      if {![regexp {^(BUF|HB|INV)} [[$driver_inst getMaster] getName]]} {
        set gate [$driver_inst getName]
        break
      }
      set net [[$driver_inst findITerm A] getNet]
    }
    dict lappend groups [clock_region $x] $gate [expr {[dict get $corners SS] * 1e12}]
  }
  return $groups
}

# The pins' arrivals are read from the search, which worst_slack brings up to date.
proc partition_target {} {
  global partition_pins insertion
  sta::worst_slack_cmd max
  set sum 0
  foreach pin $partition_pins {
    set vertex [lindex [[sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]] vertices] 0]
    set sum [expr {$sum + [dict get [::clock_arrival::at_vertex $vertex rise 1] clk SS] * 1e12}]
  }
  return [expr {$sum / [llength $partition_pins] + $insertion}]
}

proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] }

# Buffers in series after a cell's output, placed at the cell. Behind a region root they leave the H's
# own loads where they are.
set delay_count 0
proc delay_after {inst count} {
  global h_master delay_count
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  set output [$inst getFirstOutput]
  for {set k 0} {$k < $count} {incr k} {
    set net [$output getNet]
    set buffer [odb::dbInst_create $block $h_master clkbuf_delay_$delay_count]
    set delayed [odb::dbNet_create $block clknet_delay_$delay_count]
    $delayed setSigType CLOCK
    $output disconnect
    $output connect $delayed
    [$buffer findITerm A] connect $delayed
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr delay_count
  }
}

# clock gates up their branches
# A gate whose registers come more than 15 ps after its region's ungated registers moves up its branch, a
# level a round, onto the net that feeds the buffer driving it. This goes first, so that the loads it adds
# high in the tree are in place before the roots are delayed.
for {set round 0} {$round < 5} {incr round} {
  estimate_parasitics -placement
  set late 0
  dict for {region entries} [clock_groups] {
    set ungated {}
    set by_gate {}
    foreach {gate time} $entries {
      if {$gate eq "root"} { lappend ungated $time } else { dict lappend by_gate $gate $time }
    }
    if {![llength $ungated]} continue
    set reference [mean $ungated]
    dict for {gate times} $by_gate {
      if {[mean $times] - $reference <= 15} continue
      set clock_pin [[$block findInst $gate] findITerm CLK]
      set driver [[[$clock_pin getNet] getFirstOutput] getInst]
      if {[string match clkbuf_region_* [$driver getName]] || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
      set feed [[$driver findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $feed
      incr late
    }
  }
  puts "Clock balance: $late clock gates moved up a level"
  if {!$late} break
}

# region roots
# One delay buffer is worth about 22 ps at SS. A region that comes late cannot be helped here and is
# reported.
set stage 22.0
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set groups [clock_groups]
  set target [partition_target]
  set moved 0
  set line {}
  dict for {region entries} $groups {
    set times {}
    foreach {gate time} $entries { if {$gate eq "root"} { lappend times $time } }
    set offset [expr {[mean $times] - $target}]
    lappend line [format "%s %+.1f" $region $offset]
    set count [expr {round(-$offset / $stage)}]
    if {$count < 1} continue
    delay_after [$block findInst clkbuf_region_$region] $count
    incr moved $count
  }
  puts [format "Clock balance: partitions' registers at %.1f ps, ungated means %s ps against them" $target [join $line {, }]]
  if {!$moved} break
}

# clock gates delayed
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set groups [clock_groups]
  set target [partition_target]
  set early 0
  dict for {region entries} $groups {
    set by_gate {}
    foreach {gate time} $entries { if {$gate ne "root"} { dict lappend by_gate $gate $time } }
    dict for {gate times} $by_gate {
      set count [expr {round(($target - [mean $times]) / $stage)}]
      if {$count < 1} continue
      delay_after [$block findInst $gate] $count
      incr early
    }
  }
  puts "Clock balance: $early clock gates delayed"
  if {!$early} break
}

# summary
estimate_parasitics -placement
set groups [clock_groups]
set target [partition_target]
puts [format "Clock balance: partitions' registers at %.1f ps (SS); top's registers by region (count, earliest, mean, latest in ps)" $target]
dict for {region entries} $groups {
  set sorted {root {} gated {}}
  foreach {gate time} $entries { dict lappend sorted [expr {$gate eq "root" ? "root" : "gated"}] $time }
  foreach {kind times} $sorted {
    if {![llength $times]} continue
    set inside 0
    foreach time $times { if {abs($time - $target) <= 30} { incr inside } }
    puts [format "  %-9s %-8s %6d %7.1f %7.1f %7.1f  %d within 30 ps" $region [expr {$kind eq "root" ? "ungated" : "gated"}] \
      [llength $times] [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] $inside]
  }
}
puts "Clock balance: $delay_count delay buffers"

global_connect
detailed_placement -max_displacement {150 80}
