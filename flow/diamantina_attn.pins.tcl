# diamantina_attn pins: in_ west and out_, fwd_ east on M4 in the lower 88%, the rest north on M5, each bus in bit order

proc microns {dbu} { return [ord::dbu_to_microns $dbu] }
set block [ord::get_db_block]

# A side range beside no macro, within the core rows, so below the north strip.
proc clear_range {edge_x} {
  set bottom [microns [[[ord::get_db_block] getCoreArea] yMin]]
  set top [microns [[[ord::get_db_block] getCoreArea] yMax]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {abs([microns [$box xMin]] - $edge_x) > 5 && abs([microns [$box xMax]] - $edge_x) > 5} continue
    if {[microns [$box yMin]] - $bottom > $top - [microns [$box yMax]]} {
      set top [expr {min($top, [microns [$box yMin]] - 2)}]
    } else {
      set bottom [expr {max($bottom, [microns [$box yMax]] + 2)}]
    }
  }
  return "$bottom-$top"
}

# The clock enters above the vertical channel, so that its trunk runs down the channel and its first
# buffer sits just below the north strip (specification, Clocks).
set west_box [[$block findInst u_partition_0] getBBox]
set east_box [[$block findInst u_partition_1] getBBox]
set clock_x [microns [expr {([$west_box xMax] + [$east_box xMin]) / 2}]]
set clock_x [expr {0.012 + round(($clock_x - 0.012) / 0.048) * 0.048}]
set die_top [microns [[$block getDieArea] yMax]]
place_pin -pin_name clk -layer M5 -location [list $clock_x [expr {$die_top - 0.048}]] -pin_size {0.024 0.096}

# buses by name, each an ordered group
set buses [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} continue
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    dict lappend buses $bus [list $bit $name]
  } else {
    dict lappend buses $name [list 0 $name]
  }
}
set die_right [microns [[$block getDieArea] xMax]]
if {![info exists ::pin_constraints_set]} {
  set ::pin_constraints_set 1
  dict for {bus entries} $buses {
    set names [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}]
    if {[string match in_* $bus]} {
      set region left:[clear_range 0]
    } elseif {[string match out_* $bus] || [string match fwd_* $bus]} {
      set region right:[clear_range $die_right]
    } elseif {$bus eq "scan_in"} {
      continue
    } else {
      set region top:*
    }
    # Scan ports follow their chains' ends, which lie apart, so they form no group.
    if {[llength $names] > 1 && ![string match scan_* $bus]} {
      set_io_pin_constraint -group -order -pin_names $names
    }
    set_io_pin_constraint -pin_names $names -region $region
  }
}
# A core chain starts at its partition's west edge, so its scan_in sits above the west strip for partitions
# 0 and 2 and above the vertical channel for partitions 1 and 3. Placed for wire length, scan_in[2] ran
# down over partition 0, where no repeater can sit, and reached partition 2 at 557 ps of slew.
if {![info exists ::scan_constraints_set]} {
  set ::scan_constraints_set 1
  set west_strip "0-[expr {[microns [$west_box xMin]] - 5}]"
  set channel "[expr {$clock_x - 4}]-[expr {$clock_x + 4}]"
  foreach name [lmap entry [dict get $buses scan_in] {lindex $entry 1}] {
    regexp {\[([0-9]+)\]} $name -> index
    set partition [$block findInst u_partition_$index]
    if {$partition eq "NULL"} {
      set region top:*
    } elseif {[microns [[$partition getBBox] xMin]] < $clock_x} {
      set region top:$west_strip
    } else {
      set region top:$channel
    }
    set_io_pin_constraint -pin_names [list $name] -region $region
  }
}
place_pins -hor_layers M4 -ver_layers M5 -exclude bottom:*

# The pins follow global placement, so this is also where the units go back into their strips.
source flow/diamantina_attn.units.tcl
