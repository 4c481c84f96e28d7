# attn_partition floorplan: outline, macros and taps

source flow/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_verilog $out/synth.v
link_design $design
read_sdc constraints/$design.func.sdc

# outline
set die_width [expr {$::env(PARTITION_WIDTH)}]
set die_height [expr {$::env(PARTITION_HEIGHT)}]
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
proc microns {dbu} { return [ord::dbu_to_microns $dbu] }
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_middle [expr {($core_left + $core_right) / 2.0}]

# Every macro has its pins on its west edge, so pairs face each other (MY, then R0) across one pin channel.
set channel 6.0

# query slots, a facing pair on the north edge
set slots [instances_of fakeram7_64x256]
set slot_width [microns [[[lindex $slots 0] getMaster] getWidth]]
set slot_height [microns [[[lindex $slots 0] getMaster] getHeight]]
set x [expr {$core_middle - $slot_width - $channel / 2.0}]
# place_macro rounds up to the M4 pin grid, so the request stays one M4 pitch below the core edge.
set y [expr {$core_top - $slot_height - 0.048}]
foreach inst $slots orient {MY R0} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set x [expr {$x + $slot_width + $channel}]
}

# output banks, two facing pairs back to back on the south edge, statistics beside them
set banks [instances_of fakeram_256x64]
set stats [instances_of fakeregfile_64x64]
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set stats_width [microns [[[lindex $stats 0] getMaster] getWidth]]
set row_width [expr {4 * $bank_width + 3 * $channel + $stats_width}]
set x [expr {$core_middle - $row_width / 2.0}]
foreach inst $banks orient {MY R0 MY R0} step [list $channel 0 $channel $channel] {
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orient
  set x [expr {$x + $bank_width + $step}]
}
place_macro -macro_name [[lindex $stats 0] getName] -location [list $x $core_bottom] -orientation R0

# taps, with rows cut half a channel beside every macro
# A pin channel then holds no row at all: a short row there would be missed by the M5 straps and stay unpowered.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [expr {$channel / 2.0}] -halo_width_y 2

report_design_area
write_db $out/floorplan.odb
