# Clock balance between the top's registers and the partitions'
#
# Our registers and the partitions' are balanced by buffers in series: ahead of our tree's root when the
# partitions' registers come late, ahead of the H when they come early. A partition's register arrival is
# its pin's arrival plus its own insertion delay, which its slow view gives as max_clock_tree_path. The
# delay buffers sit just below the north strip, in the vertical channel.

set_propagated_clock [all_clocks]
set master_name [[[[lindex $partition_pins 0] getInst] getMaster] getName]
set view [open $::env(PARTITION_VIEWS)/${master_name}_slow.lib]
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} [read $view] -> insertion
close $view
set delay_y [expr {$core_top - [ord::microns_to_dbu 1.0]}]
for {set step 0} {$step < 24} {incr step} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk SS]
  set offsets {}
  foreach pin $partition_pins {
    set vertex [lindex [[sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]] vertices] 0]
    set arrival [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] clk SS] * 1e12}]
    lappend offsets [expr {$arrival + $insertion - $mean}]
  }
  set late [tcl::mathfunc::max {*}$offsets]
  set early [tcl::mathfunc::min {*}$offsets]
  puts "Clock tree: partitions' registers [join [lmap offset $offsets {format %.1f $offset}] {, }] ps after ours"
  if {$late < 15 && $early > -15} break
  set delay_y [expr {$delay_y - [ord::microns_to_dbu 0.54]}]
  if {$late < 15} {
    set input [[$block findInst clkbuf_h_trunk_0] findITerm A]
    set feed [$input getNet]
    set delayed [clock_buffer clkbuf_h_delay_$step $feed $channel_x $delay_y]
    $input disconnect
    $input connect $delayed
    continue
  }
  set delay [odb::dbInst_create $block $h_master clkbuf_trunk_delay_$step]
  set delayed [odb::dbNet_create $block clknet_trunk_delay_$step]
  $delayed setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [string match clkbuf_h_* [[$iterm getInst] getName]]} continue
    $iterm disconnect
    $iterm connect $delayed
  }
  [$delay findITerm A] connect $port_net
  [$delay findITerm Y] connect $delayed
  lassign [clock_site [expr {$channel_x - [ord::microns_to_dbu 2.0]}] $delay_y] site_x site_y orient
  $delay setOrient $orient
  $delay setLocation $site_x $site_y
  $delay setPlacementStatus FIRM
}
global_connect
detailed_placement -max_displacement {150 80}
