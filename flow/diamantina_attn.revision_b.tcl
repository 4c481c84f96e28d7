# Revision B: the base's routed top in the outline without the north strip, by ECO on its final database

source flow/setup.tcl
read_db $::env(BASE_OUT)/final.odb
set block [ord::get_db_block]
proc microns {dbu} { return [format %.3f [ord::dbu_to_microns $dbu]] }

# highest point of a net's routing, from its wire's path points and vias
proc wire_top {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set top -1
  # opcode 12 is the decoder's end of wire
  while {[$decoder next] != 12} {
    set top [expr {max($top, [lindex [$decoder getPoint] 1])}]
  }
  rename $decoder ""
  return $top
}

# new north edge
# The floorplan keeps the north 12% of the die without rows or cells and ends the core below it, so the
# edge comes down to the top of the core's margin and nothing placed has to move.
set north_share 0.12
set die [$block getDieArea]
set old_top [$die yMax]
set new_top [expr {$old_top - round($north_share * [$die dy])}]
set strip [expr {$old_top - $new_top}]
puts "Revision B: north edge from [microns $old_top] to [microns $new_top] um, strip [microns $strip] um"

set core [$block getCoreArea]
if {[$core yMax] > $new_top} {
  error "Revision B: the core reaches [microns [$core yMax]] um, above the new edge"
}
foreach inst [$block getInsts] {
  if {[[$inst getBBox] yMax] > $new_top} {
    error "Revision B: [$inst getName] reaches [microns [[$inst getBBox] yMax]] um, above the new edge"
  }
}

# nets to route again: a wire within 0.1 um of the new edge or above it, or a pin on the north edge and a
# terminal to route it to (the unread APB write bits have none)
# The path points are wire centres, so a wire just below the edge can still reach across it.
set touched [dict create]
set reach [expr {$new_top - [ord::microns_to_dbu 0.1]}]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL" && [wire_top $wire] > $reach} {
    dict set touched [$net getName] $net
  }
}
set wired [dict size $touched]
set north_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    if {[[$bpin getBBox] yMax] >= $old_top} {
      lappend north_pins $bpin
      set net [$bterm getNet]
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set touched [$net getName] $net
      }
    }
  }
}
puts "Revision B: [llength $north_pins] north pins, [dict size $touched] nets to route again ($wired with wires in the strip)"

# outline, and the tracks again over the new die
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] $new_top]
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
source $platform/openRoad/make_tracks.tcl

set rows 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $new_top} {
    odb::dbRow_destroy $row
    incr rows
  }
}
puts "Revision B: $rows rows removed"

# supply straps, vias and pins
# Shapes that cross the new edge are cut at it, and those above it go with their vias. The grid keeps its
# straps below the edge exactly as they were, so the partitions' stacks and the rails are unchanged.
set cut [dict create]
set removed [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape yMax] <= $new_top} continue
      if {[$shape isVia]} {
        dict incr removed via
      } elseif {[$shape yMin] >= $new_top} {
        dict incr removed [[$shape getTechLayer] getName]
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] $new_top \
          [$shape getWireShapeType] [$shape getDirection]
        dict incr cut [[$shape getTechLayer] getName]
      }
      odb::dbSBox_destroy $shape
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      if {[[$bpin getBBox] yMax] <= $new_top} continue
      set status [$bpin getPlacementStatus]
      set boxes [lmap box [$bpin getBoxes] {
        list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [expr {min([$box yMax], $new_top)}]
      }]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        lassign $box layer left bottom right top
        if {$top > $bottom} { odb::dbBox_create $bpin $layer $left $bottom $right $top }
      }
      $bpin setPlacementStatus $status
      dict incr cut "$net_name pin"
    }
  }
}
puts "Revision B: supply shapes cut at the edge: $cut"
puts "Revision B: supply shapes removed above it: $removed"

# north pins, down by the strip at the same x, so their order stays
foreach bpin $north_pins {
  set bterm [$bpin getBTerm]
  set status [$bpin getPlacementStatus]
  set boxes [lmap box [$bpin getBoxes] {
    list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    lassign $box layer left bottom right top
    odb::dbBox_create $bpin $layer $left [expr {$bottom - $strip}] $right [expr {$top - $strip}]
  }
  $bpin setPlacementStatus $status
}

# global route of the touched nets
set_layers
set_global_routing_layer_adjustment M6-M7 0.10
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  grt::add_net_to_route $net
}
# The router sees the other nets' wires as blockages. As in the top's global route, its rounds for overflow
# are bounded and detailed route must clear what is left.
global_route -congestion_report_file $out/outline_congestion.rpt -verbose -congestion_iterations 15 -allow_congestion

set unguided 0
dict for {name net} $touched {
  set guides [$net getGuides]
  if {![llength $guides]} {
    incr unguided
    continue
  }
  foreach guide $guides {
    if {[[$guide getBox] yMax] > $new_top} {
      error "Revision B: net $name keeps a route guide above the new edge"
    }
  }
}
if {$unguided} {
  error "Revision B: $unguided touched nets have no route guide"
}

# detailed route
# The router keeps every net that still has its wires through its first three rounds (0 to 2) and routes
# only those without, then repairs every marker of the top. ROUTE_LAST_ROUND stops it after a given round,
# for a trial on a top that is not yet clean, and leaves out the rerouting of nets in a violation.
if {[info exists ::env(ROUTE_LAST_ROUND)]} {
  detailed_route -output_drc $out/outline_drc.rpt -output_maze $out/outline_maze.log -verbose 1 \
    -droute_end_iter $::env(ROUTE_LAST_ROUND)
} else {
  detailed_route -output_drc $out/outline_drc.rpt -output_maze $out/outline_maze.log -verbose 1
  reroute_violations $out/outline_drc.rpt -output_maze $out/outline_maze.log -verbose 1
}

# nothing may remain above the new edge, and every touched net must be routed
set outside 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[dict exists $touched [$net getName]]} { incr unrouted }
    continue
  }
  if {[wire_top $wire] > $new_top} { incr outside }
}
if {$outside || $unrouted} {
  error "Revision B: $outside nets with wires above the new edge, $unrouted touched nets without wires"
}
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

report_design_area
write_db $out/outline.odb
