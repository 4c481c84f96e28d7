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

# Every macro has its pins on its west edge, R0 facing west and MY facing east. The partition routes on M2
# to M5, so a macro blocks both horizontal layers and only M5 crosses it: wherever the placer put logic on
# both sides of a macro, global route overflowed over it. So every pin edge faces open logic, macros touch
# the die edges, and the two query slots, which share their write data, face each other across one wide
# channel that opens to the south.
set gap 1.0
set query_channel 70.0

# query slots, facing across their channel in the north-west corner
set slots [instances_of fakeram7_64x256]
set slot_width [microns [[[lindex $slots 0] getMaster] getWidth]]
set slot_height [microns [[[lindex $slots 0] getMaster] getHeight]]
# place_macro rounds up to the M4 pin grid, so the request stays one M4 pitch below the core edge.
set y [expr {$core_top - $slot_height - 0.048}]
set x $core_left
foreach inst $slots orient {MY R0} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set x [expr {$x + $slot_width + $query_channel}]
}
set block_left [expr {$x - $query_channel + $gap}]

# output banks: one in the south-west corner, two stacked in the south-east corner, one back to back with
# the second query slot
set banks [instances_of fakeram_256x64]
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set east [expr {$core_right - $bank_width - 0.1}]
set north [expr {$core_top - $bank_height - 0.048}]
foreach inst $banks x [list $core_left $block_left $east $east] y [list $core_bottom $north $core_bottom [expr {$core_bottom + $bank_height + $gap}]] \
        orient {MY MY R0 R0} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# statistics under that bank, facing east
set stats [instances_of fakeregfile_64x64]
set stats_height [microns [[[lindex $stats 0] getMaster] getHeight]]
set y [expr {$core_bottom + floor(($north - $gap - $stats_height - $core_bottom) / 0.27) * 0.27}]
place_macro -macro_name [[lindex $stats 0] getName] -location [list $block_left $y] -orientation MY

# taps, with rows cut 3 um beside every macro
# The gap between two macros then holds no row at all: a short row there would be missed by the M5 straps
# and stay unpowered.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 3 -halo_width_y 2

report_design_area
write_db $out/floorplan.odb
