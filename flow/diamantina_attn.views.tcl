# diamantina_attn hand-off views: Liberty at one corner a session, and at SS the abstract and the pin table

source flow/setup.tcl
set view_out $::env(VIEW_OUT)
file mkdir $view_out
read_db $out/final.odb
read_sdc constraints/$design.views.sdc
read_spef $out/final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The views serve shift mode too, so the test inputs are left free.
set view [dict get {SS slow TT typ FF fast} $corner]
write_timing_model -library_name ${design}_$view $view_out/${design}_$view.lib
report_clock_latency

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_out/$design.lef

  # pin table
  # Each edge counts its pins in order: west and east from the south, north from the west. Coordinates are
  # pin centres from the die's south-west corner.
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} {
      error "Views: port [$bterm getName] has no pin"
    }
    set box [$bpin getBBox]
    if {[$box xMin] <= [$die xMin]} {
      set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
    } elseif {[$box yMax] >= [$die yMax]} {
      set edge north
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
    } else {
      error "Views: pin [$bterm getName] is on no edge"
    }
    set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $units}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $units}]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    set along [expr {$edge in {west east} ? $y : $x}]
    lappend pins [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] $layer $x $y]
  }
  set file [open $view_out/pins.csv w]
  puts $file "edge,order,port,direction,layer,x_um,y_um"
  foreach edge {west north east south} {
    set order 0
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin edge along name direction layer x y
      incr order
      puts $file [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge $order $name $direction $layer $x $y]
    }
  }
  close $file
  puts "Views: [llength $pins] pins, die [expr {[$die dx] / double($units)}] x [expr {[$die dy] / double($units)}] um"
}
