# Partition clock H
#
# The trunk runs from the clk pin above the vertical channel down the channel to the horizontal channel,
# then west to the centre of an H halfway along the west column. The H's bar runs along the horizontal
# channel to the west strip's east edge and to the vertical channel, and its legs run up and down to the
# four partitions' clock pins, which sit at the middle of their west edges. Every buffer is fixed in a
# channel or on the west strip's edge, and the four branches from the centre are mirror images, so the
# pins arrive together whatever the routing does (specification, Clocks). Sourced by the clock stage with
# the partitions' clock pins in partition_pins, disconnected.

set block [ord::get_db_block]
set h_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set h_nets {}

# A legal site for a fixed buffer, on the nearest row to the point.
proc clock_site {x y} {
  global h_master
  set best {}
  set distance 1e18
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set width [$h_master getWidth]
    set site [[$row getSite] getWidth]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set row_x [expr {[$box xMin] + ($row_x - [$box xMin]) / $site * $site}]
    set gap [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
    if {$gap < $distance} {
      set distance $gap
      set best [list $row_x [$box yMin] [$row getOrient]]
    }
  }
  return $best
}

proc clock_buffer {name input x y} {
  global h_master h_nets
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $h_master $name]
  set output [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  lassign [clock_site $x $y] site_x site_y orient
  $buffer setOrient $orient
  $buffer setLocation $site_x $site_y
  $buffer setPlacementStatus FIRM
  lappend h_nets $output
  return $output
}

# The wire repair's repeaters on a clock net are removed and their loads put back on the net.
proc unbuffer_clock_net {net} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [string match clkbuf_* [$inst getName]]} continue
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      $iterm disconnect
      [$inst findITerm Y] disconnect
      foreach load [$output getITerms] {
        $load disconnect
        $load connect $net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr found
    }
    incr removed $found
  }
  return $removed
}

# The tree builder's wire repair buffered the port's net out to the region roots, which move onto the H.
puts "Clock H: [unbuffer_clock_net $port_net] repeaters taken off the port's net"

# geometry
set north_west [[$block findInst u_partition_0] getBBox]
set north_east [[$block findInst u_partition_1] getBBox]
set south_west [[$block findInst u_partition_2] getBBox]
set channel_x [expr {([$north_west xMax] + [$north_east xMin]) / 2}]
set channel_y [expr {([$south_west yMax] + [$north_west yMin]) / 2}]
set west_x [expr {[$north_west xMin] - [ord::microns_to_dbu 4.0]}]
set centre_x [expr {($west_x + $channel_x) / 2}]
set core_top [[$block getCoreArea] yMax]
set step [ord::microns_to_dbu 1.5]

# trunk
set port_net [[$block findBTerm clk] getNet]
set trunk_top [clock_buffer clkbuf_h_trunk_0 $port_net $channel_x [expr {$core_top - [ord::microns_to_dbu 1.0]}]]
set trunk [clock_buffer clkbuf_h_trunk_1 $trunk_top $channel_x [expr {$channel_y + $step}]]
set centre [clock_buffer clkbuf_h_centre $trunk $centre_x $channel_y]

# bar and legs
set bar_west [clock_buffer clkbuf_h_west $centre $west_x $channel_y]
set bar_east [clock_buffer clkbuf_h_east $centre $channel_x [expr {$channel_y - $step}]]
foreach pin $partition_pins {
  set inst [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  if {[$box xMin] < $channel_x} {
    set leg [clock_buffer clkbuf_h_leg_[$inst getName] $bar_west $west_x $pin_y]
  } else {
    set leg [clock_buffer clkbuf_h_leg_[$inst getName] $bar_east $channel_x $pin_y]
  }
  $pin connect $leg
}
puts "Clock H: [llength $h_nets] nets, centre at [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $channel_y] um"

# region roots onto the H
# The west strip's root hangs on the west bar and the forward column's on the east bar, each fixed 4.5 um
# below its bar, so the two bars stay mirror images. Placed freely, the west root went 50 um into the strip
# and its wire held partition 0 back by 4 ps against partition 2. The east strip's root came 40 ps late from
# the east bar, so it is fed from a tap on the trunk beside the H's second buffer. No row crosses the
# horizontal channel, and the tap drives the 240 um to the east strip alone.
set tap [clock_buffer clkbuf_h_tap $trunk $channel_x [expr {$channel_y + 3 * $step}]]
foreach {region feed x y} [list west $bar_west $west_x [expr {$channel_y - 3 * $step}] \
                               channels $bar_east $channel_x [expr {$channel_y - 4 * $step}] \
                               east $tap {} {}] {
  set root [$block findInst clkbuf_region_$region]
  if {$root eq "NULL"} continue
  set input [$root findITerm A]
  $input disconnect
  $input connect $feed
  if {$x eq ""} continue
  lassign [clock_site $x $y] site_x site_y orient
  $root setOrient $orient
  $root setLocation $site_x $site_y
  $root setPlacementStatus FIRM
}

# The H routes at double width and spacing, ahead of the signals, so that congestion cannot push it around.
create_ndr -name clock_h -spacing {M4:M7 0.064} -width {M4:M7 0.064}
foreach net $h_nets {
  assign_ndr -ndr clock_h -net [$net getName]
}
