# Forward path registers in three columns: the east side of the west strip, the vertical channel and the
# west side of the east strip. Bit i sits at the same height in every column, so its wires run straight east.
# These and the crossbar's output registers are held FIRM through global placement only, and the caller
# frees them afterwards.

set block [ord::get_db_block]

set west_partition [[$block findInst u_partition_0] getBBox]
set east_partition [[$block findInst u_partition_1] getBBox]
set bank_edge 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set bank_edge [expr {max($bank_edge, [[$inst getBBox] xMax])}]
  }
}
set columns [list \
  [expr {($bank_edge + [$west_partition xMin]) / 2}] \
  [expr {([$west_partition xMax] + [$east_partition xMin]) / 2}] \
  [expr {[$east_partition xMax] + [ord::microns_to_dbu 6.0]}]]

set core [$block getCoreArea]
set bottom [$core yMin]
set pitch [expr {([$core yMax] - [$core yMin]) / 256}]

# Synthesis names the three data stages differently from run to run, so they are found by connectivity:
# each bit is a chain of three stage_data registers, the first fed from outside the chain.
proc feeding_register {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return $inst }
    if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} { set net [$term getNet] }
    }
  }
  return ""
}

set members {}
foreach inst [$block getInsts] {
  if {[string match {u_kv_forward/stage_data*} [$inst getName]]} { dict set members $inst 1 }
}
set next {}
set fed {}
foreach inst [dict keys $members] {
  set source [feeding_register [$inst findITerm D]]
  if {$source ne "" && [dict exists $members $source]} {
    dict set next $source $inst
    dict set fed $inst 1
  }
}
set chains {}
foreach inst [dict keys $members] {
  if {[dict exists $fed $inst]} continue
  set chain [list $inst]
  while {[dict exists $next [lindex $chain end]]} { lappend chain [dict get $next [lindex $chain end]] }
  lappend chains $chain
}
set chains [lsort -dictionary -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $chains]
if {[llength $chains] != 256 || [llength [lsort -unique [lmap chain $chains {llength $chain}]]] != 1
    || [llength [lindex $chains 0]] != 3} {
  utl::error FLW 108 "The forward path's stage_data registers do not form 256 chains of three."
}

# Column c holds data stage c, its valid bit, and the credit and stall returns that leave the east 3 - c stages earlier.
set anchors {}
foreach column $columns stage {0 1 2} {
  set placed {}
  set slot 0
  foreach chain $chains {
    lappend placed [list [lindex $chain $stage] $slot]
    incr slot
  }
  foreach name [list "u_kv_forward/stage_valid\\\[$stage\\\]\$_SDFF_PN0_" \
                     "u_kv_forward/credit_return\\\[[expr {3 - $stage}]\\\]\$_SDFF_PN0_" \
                     "u_kv_forward/stall_return\\\[[expr {3 - $stage}]\\\]\$_SDFF_PN0_"] offset {127.5 128.5 129.5} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 109 "Forward path register $name is missing."
    }
    lappend placed [list $inst $offset]
  }
  foreach item $placed {
    lassign $item inst slot
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$column - $width / 2}] [expr {int($bottom + ($slot + 0.25) * $pitch)}]
    $inst setPlacementStatus FIRM
    lappend anchors $inst
  }
}
puts "Forward path: [llength $anchors] registers held in three columns"

# The crossbar's registers that drive partition pins belong beside the banks, in the first column, each at
# the height of the pin that it drives. Left free, they drift towards the partitions and the bank read
# misses the cycle.
proc partition_pin {iterm} {
  set nets [list [$iterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {$master eq "attn_partition"} { return $term }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return ""
}

# A partition's west pins span about 40 um of its edge, and every partition has them at the same height in
# its row, so the column east of the banks, level with a row's pins, held the registers for the west
# partition's pins and the first repeaters of the crossings to the east partition's: in run D it was full
# there after placement, and the detailed route's violations all stood there (record top_detail_route). The
# registers for an east partition's pins therefore stand spread over the full height of its row, in bit
# order, and cross the west partition at those heights; the registers for a west partition's pins stay
# level with them. Each kind takes four places across the column, 4 and 8 um either side of the forward
# column, in turn. The scheduler's registers that drive partition pins are held the same way. Spread across
# the column's width alone, the band stayed at 100% of its rows' area after placement; with the east
# partitions' registers spread over their rows it read 67% and 48% (record top_detail_route, runs 3 and 5).
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^u_(kv_crossbar|tile_scheduler)/} [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [partition_pin [$inst findITerm QN]]
  if {$pin eq ""} continue
  set box [$pin getBBox]
  lappend registers [list $inst [expr {([$box yMin] + [$box yMax]) / 2}] [[$pin getInst] getName]]
}
set offsets [lmap um {-8.0 4.0 -4.0 8.0} { ord::microns_to_dbu $um }]
set crossbar 0
set spread 0
foreach partition {u_partition_0 u_partition_1 u_partition_2 u_partition_3} {
  set row [[$block findInst $partition] getBBox]
  set mine [lsort -integer -index 1 [lsearch -all -inline -index 2 $registers $partition]]
  set count [llength $mine]
  set step [expr {$count ? ([$row yMax] - [$row yMin]) / double($count) : 0}]
  set k 0
  foreach entry $mine {
    lassign $entry inst y
    if {$partition in {u_partition_1 u_partition_3}} {
      set y [expr {int([$row yMin] + ($k + 0.5) * $step)}]
      incr spread
    }
    set width [[$inst getMaster] getWidth]
    set x [expr {[lindex $columns 0] + [lindex $offsets [expr {$k % 4}]] - $width / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend anchors $inst
    incr crossbar
    incr k
  }
}
puts "Crossbar and scheduler: $spread registers for the east partitions spread over their rows"
puts "Crossbar: $crossbar registers held beside the banks"

# The forward path's reset stage (u_forward_reset) drives its 22 registers in all three columns, from
# x = 84 to 606 um, in one cycle. Global placement put it at the west strip's east edge. On the global
# route's parasitics it then missed setup by 375.3 ps through 12 repeaters, and after repair there and
# legalisation by 294.4 ps, two of its stages at 280 and 297 ps (record top_column_room). It goes to the
# middle column at the core's mid-height, beside the column's own control registers, which halves its
# longest wire; its reset gate follows it there. The partitions' reset stage stays in the west strip: its
# gates to the partitions' reset pins also serve the west strip's registers and stay there, and held in the
# middle column it missed setup by 92.8 ps at placement, its wire running back west to them.
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set name {u_forward_reset.stage_n$_DFF_P_}
set inst [$block findInst $name]
if {$inst eq "NULL"} {
  utl::error FLW 110 "Reset stage $name is missing."
}
set width [[$inst getMaster] getWidth]
$inst setLocation [expr {[lindex $columns 1] - $width / 2}] $middle_y
$inst setPlacementStatus FIRM
lappend anchors $inst
puts "Resets: the forward path's reset stage held in the middle column"
