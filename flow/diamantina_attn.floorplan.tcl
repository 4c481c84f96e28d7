# diamantina_attn floorplan: outline, partitions, macros, keep-outs and taps

source flow/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(PARTITION_VIEWS)/attn_partition.lef
read_verilog $out/synth.v
link_design $design
read_sdc constraints/$design.func.sdc

proc microns {dbu} { return [ord::dbu_to_microns $dbu] }
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}
proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# outline from the partitions and the strips beside them
lassign [size_of attn_partition] partition_width partition_height
set partition_channel 12.0
set west_width $::env(TOP_WEST_WIDTH)
set east_width $::env(TOP_EAST_WIDTH)
set margin 2.16
set cluster_width [expr {2 * $partition_width + $partition_channel}]
set cluster_height [expr {2 * $partition_height + $partition_channel}]

# The north 12% of the die holds only pins, routing and straps, so the core stops below it.
set north_share 0.12
set core_top [expr {$margin + $cluster_height + $margin}]
set die_height [expr {$core_top / (1.0 - $north_share)}]
set die_width [expr {2 * $margin + $west_width + $cluster_width + $east_width}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] $core_top]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# partitions, 2 x 2 and all R0 so that data runs west to east through each
# place_macro rounds up to the pin grid, so the channels are asked one M4 pitch narrower.
set cluster_left [expr {$core_left + $west_width}]
foreach index {0 1 2 3} column {0 1 0 1} row {1 1 0 0} {
  set x [expr {$cluster_left + $column * ($partition_width + $partition_channel - 0.048)}]
  set y [expr {$core_bottom + $row * ($partition_height + $partition_channel - 0.048)}]
  place_macro -macro_name u_partition_$index -location [list $x $y] -orientation R0
}

# Every SRAM has its pins on its west edge, so pairs face each other (MY, then R0) across one pin channel.
set channel 6.0

# K/V banks in the west strip, each kind a row of two facing pairs against the west edge: the K banks at
# the core's south edge and the V banks at its north edge, with the crossbar, the input queue and the
# scheduler in the band between them. A bank's pins lie in its pair's 6 um channel, and over a bank only M6
# runs east to west, so with the two rows stacked at the south end every row's 1,068 signals crossed the
# easternmost bank on M6 to reach the logic, and the global route overflowed there and in the column beside
# it (record top_second_pass). Apart, each row's signals leave its channels north or south on M5 and M7
# into the band. The crossbar's registers for the partitions keep the column east of the banks, level with
# the partitions' pins.
set banks [instances_of fakeram_256x128]
lassign [size_of fakeram_256x128] bank_width bank_height
set bank_left $core_left
set row_height 0.27
set top_bank_y [expr {$core_bottom + floor(($core_top - $bank_height - $core_bottom) / $row_height) * $row_height}]
foreach bank $banks index {0 1 2 3 4 5 6 7} {
  set position [expr {$index % 4}]
  set x [expr {$bank_left + $position * $bank_width + ($position >= 1) * $channel + ($position >= 3) * $channel}]
  set y [expr {$index < 4 ? $core_bottom : $top_bank_y}]
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation [expr {$position % 2 ? "R0" : "MY"}]
}

# merge macros flush with the east edge of the core, pins facing the partitions, at the north end
# Their rows are rounded down to the row grid, so that place_macro never lifts them into the north strip.
set partial [lindex [instances_of fakeram7_256x256] 0]
set stats [lindex [instances_of fakeregfile_64x64] 0]
lassign [size_of fakeram7_256x256] partial_width partial_height
lassign [size_of fakeregfile_64x64] stats_width stats_height
set partial_y [expr {$core_bottom + floor(($core_top - $partial_height - $core_bottom) / $row_height) * $row_height}]
set stats_y [expr {$core_bottom + floor(($partial_y - $channel - $stats_height - $core_bottom) / $row_height) * $row_height}]
place_macro -macro_name [$partial getName] -location [list [expr {$core_right - $partial_width}] $partial_y] -orientation R0
place_macro -macro_name [$stats getName] -location [list [expr {$core_right - $stats_width}] $stats_y] -orientation R0

# rows only in the strips, the forward column, under the clock H and at one more repeater station
# The channels hold no standard cell but the forward stage in a column down the middle of the vertical
# channel, the clock H's buffers and the crossings' repeaters at two stations in the horizontal channel, so
# the rows elsewhere over the cluster are cut. Placement blockages
# did not serve: the taps left under them failed the legaliser's row check (DPL-0033).
set west_box [[$block findInst u_partition_0] getBBox]
set east_box [[$block findInst u_partition_1] getBBox]
set south_box [[$block findInst u_partition_2] getBBox]
set column [ord::microns_to_dbu 3.0]
set middle [expr {([$west_box xMax] + [$east_box xMin]) / 2}]
set centre [expr {([$west_box xMin] - [ord::microns_to_dbu 4.0] + $middle) / 2}]
# The horizontal channel has two repeater stations, one under the H's centre and one level with the east
# partitions' middle, so that no crossing along the channel spans more than about 125 um unbuffered. With
# only the H's piece (22 um), the route's repair found it full of the placement stage's repeaters, and the
# legaliser took its new ones back to the west strip's edge and the forward column, from where they drove
# 240 to 250 um at up to 956 ps of slew (record top_column_room, run D). With stations of 44 and 22 um the
# placement stage filled them too (1,161 and 518 cells), and legalising the route's repair cost 127 ps;
# at 66 and 44 um the route repaired to -12.0 ps with 84 slew pins (record top_detail_route). The grid
# follows the rows, and an island narrower than 22 um missed the M9 straps of one net (20 um apart) and was
# left unconnected.
set piece [ord::microns_to_dbu 33.0]
set east_piece [ord::microns_to_dbu 22.0]
set east_centre [expr {([$east_box xMin] + [$east_box xMax]) / 2}]
set keep [list [list [expr {$middle - $column}] [expr {$middle + $column}] [$core yMin] [$core yMax]] \
               [list [expr {$centre - $piece}] [expr {$centre + $piece}] [$south_box yMax] [$west_box yMin]] \
               [list [expr {$east_centre - $east_piece}] [expr {$east_centre + $east_piece}] [$south_box yMax] [$west_box yMin]]]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= [$west_box xMin] || [$box xMin] >= [$east_box xMax]} continue
  set site [$row getSite]
  set width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set spans {}
  if {[$box xMin] < [$west_box xMin]} { lappend spans [list [$box xMin] [$west_box xMin]] }
  if {[$box xMax] > [$east_box xMax]} { lappend spans [list [$east_box xMax] [$box xMax]] }
  foreach window $keep {
    lassign $window left right bottom top
    if {[$box yMin] >= $bottom && [$box yMax] <= $top && $left < [$box xMax] && $right > [$box xMin]} {
      lappend spans [list [expr {max($left, [$box xMin])}] [expr {min($right, [$box xMax])}]]
    }
  }
  odb::dbRow_destroy $row
  incr cut
  set index 0
  foreach span $spans {
    lassign $span left right
    set left [expr {[$box xMin] + (($left - [$box xMin] + $width - 1) / $width) * $width}]
    set count [expr {($right - $left) / $width}]
    if {$count < 1} continue
    odb::dbRow_create $block ${name}_$index $site $left [$box yMin] $orient HORIZONTAL $count $width
    incr index
  }
}
puts "Floorplan: $cut rows cut over the cluster"

# taps, with rows cut half a channel beside every macro
# A pin channel then holds no row at all: a short row there would be missed by the M5 straps and stay unpowered.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [expr {$channel / 2.0}] -halo_width_y 2

report_design_area
write_db $out/floorplan.odb
