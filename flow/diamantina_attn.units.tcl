# Units back into their strips
#
# Global placement leaves a few hundred cells over the blocked cluster, and legalisation would drop the
# crossbar's and scheduler's logic for the east partitions into the forward column, by their pins. Each
# unit's cells that lie east of the west strip (or west of the east strip) go back to the strip's edge at
# the same height, for the placement stage to legalise there. Region groups would hold them in global
# placement instead, but this OpenROAD's placer then leaves the other cells no room (GPL-0305).

set block [ord::get_db_block]
set west_units {u_kv_input/ u_kv_banks u_kv_crossbar/ u_tile_scheduler/ u_apb_regs/ u_core_reset/ u_apb_reset/
                u_input_reset/ u_crossbar_reset/ u_scheduler_reset/ u_apb_core_reset/ segment_done_west}
# The merge's reset stage drives only the merge, so it goes east with it, as do the registers that end the
# row counts' crossing to the merge (seg_rows_east, left west by the scheduler: -139.9 ps at placement).
set east_units {u_softmax_merge/ u_merge_reset seg_rows_east segment_done_east}
set cluster_west 1e12
set cluster_east 0
foreach index {0 1 2 3} {
  set box [[$block findInst u_partition_$index] getBBox]
  set cluster_west [expr {min($cluster_west, [$box xMin])}]
  set cluster_east [expr {max($cluster_east, [$box xMax])}]
}
set margin [ord::microns_to_dbu 1.0]

proc in_units {name prefixes} {
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} { return 1 }
  }
  return 0
}

# glue logic of one strip
# Synthesis names no unit for the gates between units, such as a reset stage's scan mux. The merge's mux was
# left by the reset pin in the west strip, so its reset crossed the die twice (-423 ps at placement). A cell
# with most of its loads in one strip's units and none in the other's goes with them, a few levels back.
set strip_of {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[in_units $name $west_units]} {
    dict set strip_of $name west
  } elseif {[in_units $name $east_units]} {
    dict set strip_of $name east
  }
}
for {set level 0} {$level < 4} {incr level} {
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $strip_of $name] || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set strips {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        set load_name [[$load getInst] getName]
        lappend strips [expr {[dict exists $strip_of $load_name] ? [dict get $strip_of $load_name] : "none"}]
      }
      if {[llength [[$iterm getNet] getBTerms]]} { lappend strips none }
    }
    foreach strip {west east} {
      set count [llength [lsearch -all $strips $strip]]
      if {2 * $count > [llength $strips] && [llength [lsearch -all $strips [expr {$strip eq "west" ? "east" : "west"}]]] == 0} {
        dict set found $name $strip
      }
    }
  }
  if {![dict size $found]} break
  set strip_of [dict merge $strip_of $found]
}

set moved_west 0
set moved_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set strip [expr {[dict exists $strip_of [$inst getName]] ? [dict get $strip_of [$inst getName]] : "none"}]
  if {$x + $width > $cluster_west && $strip eq "west"} {
    $inst setLocation [expr {$cluster_west - $margin - $width}] $y
    incr moved_west
  } elseif {$x < $cluster_east && $strip eq "east"} {
    $inst setLocation [expr {$cluster_east + $margin}] $y
    incr moved_east
  }
}
puts "Units: $moved_west cells moved back into the west strip, $moved_east into the east strip"
