# Forward path registers in three columns: the east side of the west strip, the vertical channel and the
# west side of the east strip. Bit i sits at the same height in every column, so its wires run straight east.
# They are held FIRM through global placement only, and the caller frees them afterwards.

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

# Column c holds data stage c, its valid bit, and the credit and stall returns that leave the east 3 - c stages earlier.
set anchors {}
foreach column $columns stage {0 1 2} {
  set placed {}
  for {set bit 0} {$bit < 256} {incr bit} {
    lappend placed [list "u_kv_forward/stage_data\\\[$stage\\\]\\\[$bit\\\]\$_DFF_P_" $bit]
  }
  foreach name [list "u_kv_forward/stage_valid\\\[$stage\\\]\$_SDFF_PN0_" \
                     "u_kv_forward/credit_return\\\[[expr {3 - $stage}]\\\]\$_SDFF_PN0_" \
                     "u_kv_forward/stall_return\\\[[expr {3 - $stage}]\\\]\$_SDFF_PN0_"] offset {127.5 128.5 129.5} {
    lappend placed [list $name $offset]
  }
  foreach item $placed {
    lassign $item name slot
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 108 "Forward path register $name is missing."
    }
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$column - $width / 2}] [expr {int($bottom + ($slot + 0.25) * $pitch)}]
    $inst setPlacementStatus FIRM
    lappend anchors $inst
  }
}
puts "Forward path: [llength $anchors] registers held in three columns"
