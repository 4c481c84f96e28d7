# Top: cells that repair left where no row is, moved to the nearest row before legalisation
#
# Over the partition cluster the top has rows only in the forward column and under the clock H's centre.
# Repair puts its buffers along the nets' wires, many of them over the partitions, and the legaliser then
# searches outwards from each such cell for a free site: after the placement stage's repair that search took
# about 50 minutes for 10,592 buffers, single-threaded (record top_placement_rounds), and about 45 minutes
# for the 1,828 slew buffers of the global-route stage. Each such cell is moved first to the nearest point
# of a row, clamped into that row's span, so that the legaliser only has to find room nearby.

proc rows_by_height {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax]]
  }
  return [lsort -integer -index 0 $rows]
}

proc move_to_rows {} {
  set block [ord::get_db_block]
  set rows [rows_by_height]
  # only cells over the cluster's span can be off a row
  set cluster_west 1e18
  set cluster_east 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "attn_partition"} continue
    set cluster_west [expr {min($cluster_west, [[$inst getBBox] xMin])}]
    set cluster_east [expr {max($cluster_east, [[$inst getBBox] xMax])}]
  }
  set moved 0
  set distance 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    if {$x + $width <= $cluster_west || $x >= $cluster_east} continue
    set best ""
    set best_cost 1e18
    set on_row 0
    foreach row $rows {
      lassign $row row_y left right
      set dy [expr {abs($row_y - $y)}]
      if {$dy >= $best_cost} {
        if {$row_y > $y} break
        continue
      }
      if {$right - $left < $width} continue
      set new_x [expr {min(max($x, $left), $right - $width)}]
      set cost [expr {abs($new_x - $x) + $dy}]
      if {$cost == 0} {
        set on_row 1
        break
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $new_x $row_y]
      }
    }
    if {$on_row || $best eq ""} continue
    # a cell less than a row height from a row is the legaliser's to place
    if {$best_cost < [ord::microns_to_dbu 0.27]} continue
    $inst setLocation {*}$best
    incr moved
    set distance [expr {$distance + $best_cost}]
  }
  puts [format "Rows: %d cells moved onto a row, %.1f um on average" $moved \
    [expr {$moved ? [ord::dbu_to_microns [expr {$distance / $moved}]] : 0}]]
}
