# Top: cells that repair left where no row is, moved to the nearest row before legalisation
#
# Over the partition cluster the top has rows only in the forward column and at the horizontal channel's
# two repeater stations, one of them under the clock H's centre.
# Repair puts its buffers along the nets' wires, many of them over the partitions, and the legaliser then
# searches outwards from each such cell for a free site: after the placement stage's repair that search took
# about 50 minutes for 10,592 buffers, single-threaded (record top_placement_rounds), and about 45 minutes
# for the 1,828 slew buffers of the global-route stage. Each such cell is moved first to the nearest point
# of a row, clamped into that row's span, so that the legaliser only has to find room nearby.
#
# The K and V banks stand in two rows against the west edge, with no standard-cell row between or over
# them. Repair puts the buffers of the banks' input nets over a bank row, and the nearest row from there was
# the column east of the banks, beside the partitions' west pins: after the placement stage 407 um2 of such
# repeaters stood in that column, most of them driving bank inputs, and the column was 89 to 111% full at
# the global route, where later repairs found no room (record top_route_view). A cell over a bank row goes
# instead to the nearest row on the band's side of that bank row, the band between the two rows, which was
# 0 to 11% full at its middle.

proc rows_by_height {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax]]
  }
  return [lsort -integer -index 0 $rows]
}

# the bank rows' boxes, each with the side that faces the die's middle
proc bank_rows {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    set key [$box yMin]
    if {[dict exists $boxes $key]} {
      lassign [dict get $boxes $key] left bottom right top
      dict set boxes $key [list [expr {min($left, [$box xMin])}] $bottom [expr {max($right, [$box xMax])}] $top]
    } else {
      dict set boxes $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[dict size $boxes] != 2} {
    error "Rows: [dict size $boxes] rows of K/V banks found where the floorplan has two"
  }
  set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
  set rows {}
  dict for {key box} $boxes {
    lassign $box left bottom right top
    lappend rows [list {*}$box [expr {$top <= $middle ? "up" : "down"}]]
  }
  return $rows
}

proc move_to_rows {} {
  set block [ord::get_db_block]
  set rows [rows_by_height]
  set bank_rows [bank_rows]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  # only cells over the cluster's span can be off a row
  set cluster_west 1e18
  set cluster_east 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "attn_partition"} continue
    set cluster_west [expr {min($cluster_west, [[$inst getBBox] xMin])}]
    set cluster_east [expr {max($cluster_east, [[$inst getBBox] xMax])}]
  }
  set moved 0
  set from_banks 0
  set distance 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    # centre over a bank row: only rows beyond it on the band's side
    set side ""
    set centre_x [expr {$x + $width / 2}]
    set centre_y [expr {$y + $row_height / 2}]
    foreach bank_row $bank_rows {
      lassign $bank_row bank_left bank_bottom bank_right bank_top direction
      if {$centre_x > $bank_left && $centre_x < $bank_right && $centre_y > $bank_bottom && $centre_y < $bank_top} {
        set side [expr {$direction eq "up" ? [list $bank_top 1e18] : [list -1e18 [expr {$bank_bottom - $row_height}]]}]
      }
    }
    if {$side eq "" && ($x + $width <= $cluster_west || $x >= $cluster_east)} continue
    set best ""
    set best_cost 1e18
    set on_row 0
    foreach row $rows {
      lassign $row row_y left right
      if {$side ne "" && ($row_y < [lindex $side 0] || $row_y > [lindex $side 1])} continue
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
    if {$side ne ""} { incr from_banks }
    set distance [expr {$distance + $best_cost}]
  }
  puts [format "Rows: %d cells moved onto a row (%d of them from over the bank rows), %.1f um on average" \
    $moved $from_banks [expr {$moved ? [ord::dbu_to_microns [expr {$distance / $moved}]] : 0}]]
}
