# diamantina_attn pins: in_ west and out_, fwd_ east on M4 in the lower 88%, the rest north on M5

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

set west {}
set east {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[string match in_* $name]} {
    lappend west $name
  } elseif {[string match out_* $name] || [string match fwd_* $name]} {
    lappend east $name
  } else {
    lappend north $name
  }
}
set die_right [microns [[$block getDieArea] xMax]]
set_io_pin_constraint -pin_names $west -region left:[clear_range 0]
set_io_pin_constraint -pin_names $east -region right:[clear_range $die_right]
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers M4 -ver_layers M5 -exclude bottom:*
