# Threshold swaps chosen by flow/vt_swap.tcl, made on the routed database with its wires kept

set corners {SS FF}
source flow/setup.tcl
read_db $out/eco.odb
set block [ord::get_db_block]
proc unrouted_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} { incr count }
  }
  return $count
}
set unrouted_before [unrouted_nets $block]

# swaps
set list_file [open $out/vt_swaps.txt]
set swaps [split [string trim [read $list_file]] "\n"]
close $list_file
foreach swap $swaps {
  lassign $swap name before after
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $before} {
    error "vt_apply: $name is not a $before"
  }
  $inst swapMaster [[ord::get_db] findMaster $after]
}
puts "Threshold swaps made: [llength $swaps]"

# Every net that had wires before must still have them.
set unrouted_after [unrouted_nets $block]
if {$unrouted_after != $unrouted_before} {
  error "vt_apply: [expr {$unrouted_after - $unrouted_before}] nets lost their wires"
}

# timing on the parasitics extracted before the swaps, which the swaps leave valid
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
foreach scene $corners {
  read_spef -corner $scene $out/vt_before.spef
}
puts "After the swaps"
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_design_area
write_db $out/vt.odb
