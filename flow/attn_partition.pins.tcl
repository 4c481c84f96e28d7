# attn_partition pins on M4: inputs west and outputs east, beside no macro.
# res_ready goes east with the result port it steers, since its driver and loads lie east.

proc microns {dbu} { return [ord::dbu_to_microns $dbu] }
proc clear_range {edge_x} {
  set bottom [microns [[[ord::get_db_block] getCoreArea] yMin]]
  set top [microns [[[ord::get_db_block] getCoreArea] yMax]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {abs([microns [$box xMin]] - $edge_x) > 20 && abs([microns [$box xMax]] - $edge_x) > 20} continue
    if {[microns [$box yMin]] - $bottom > $top - [microns [$box yMax]]} {
      set top [expr {min($top, [microns [$box yMin]] - 2)}]
    } else {
      set bottom [expr {max($bottom, [microns [$box yMax]] + 2)}]
    }
  }
  return "$bottom-$top"
}
set west {}
set east {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getIoType] eq "OUTPUT" || [$bterm getName] eq "res_ready"} {
    lappend east [$bterm getName]
  } else {
    lappend west [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $west -region left:[clear_range 0]
set_io_pin_constraint -pin_names $east -region right:[clear_range [microns [[[ord::get_db_block] getDieArea] xMax]]]
place_pins -hor_layers M4 -ver_layers M5

