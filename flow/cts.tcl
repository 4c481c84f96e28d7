# Clock tree, timing repair at both corners and detailed placement

set corners {SS FF}
source flow/setup.tcl
read_db $out/place.odb

# partition abstract
# The top is placed on the partition's early abstract, and from the clock stage on it reads the routed views.
# The routed abstract's obstructions differ, so the partitions are bound to it here, from a library of its
# own name (the reader refuses a second library of the same name).
if {$design eq "diamantina_attn"} {
  file copy -force $::env(PARTITION_VIEWS)/attn_partition.lef $out/attn_partition_routed.lef
  read_lef -lib $out/attn_partition_routed.lef
  set routed [[[ord::get_db] findLib attn_partition_routed] findMaster attn_partition]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "attn_partition"} {
      $inst swapMaster $routed
    }
  }
}
read_sdc constraints/$design.func.sdc
source $platform/setRC.tcl
set_layers
set_dont_use $dont_use

# test input trees
# buffer_ports left out the inputs that the constraints hold constant, so scan_en drove every SE pin straight
# from the port. Each gets its input buffer here, and repair_design builds its tree with the case lifted.
# insert_buffer crashes on these nets, so the buffer goes in by odb.
set block [ord::get_db_block]
foreach name {scan_en scan_mode} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} continue
  set port_net [$port getNet]
  set loads [$port_net getITerms]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${name}_input]
  set tree [odb::dbNet_create $block ${name}_tree]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tree
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $tree
  lassign [$port getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  unset_case_analysis [get_ports $name]
}
global_connect
estimate_parasitics -placement
# At the top, repair_design buffered the ideal clock nets from the ports as long wires (228 ps before the
# tree's root), so those nets are kept from it and left to the tree builder.
set clock_port_nets {}
if {$design eq "diamantina_attn"} {
  set clock_port_nets [get_nets [lmap port {clk apb_clk} {[[$block findBTerm $port] getNet] getName}]]
  set_dont_touch $clock_port_nets
}
repair_design -verbose {*}$repair_margins
if {[llength $clock_port_nets]} { unset_dont_touch $clock_port_nets }
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {150 80}
read_sdc constraints/$design.func.sdc

# The platform's clock wire figure (51 ohm/um) is far above the M4 and M5 that the tree runs on.
set_wire_rc -clock -layer M5

# macro clock pins off the tree
# The tree builder puts macros on a tree of their own, clocked well ahead of the registers, so their clock
# pins are held apart here and joined to the register tree once it is built.
set held {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {![string match *clk [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    lappend held $pin [$pin getNet]
    $pin disconnect
  }
}
puts "Clock tree: [expr {[llength $held] / 2}] macro clock pins held apart"

# tree
# At the top the registers of each region hang on a root of their own, and the tree builder takes the nets
# that the region script lists.
set tree_nets {}
if {$design eq "diamantina_attn"} {
  source flow/diamantina_attn.clock_roots.tcl
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets {*}[expr {[llength $tree_nets] ? [list -clk_nets $tree_nets] : {}}]

# The registers that a clock net reaches through buffers, not through clock gates.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|HB)} [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# macro clock pins onto the register tree
# Each macro pin gets a copy of the leaf buffer nearest to it, fed from the net one level above that leaf,
# so that the macro is clocked about one buffer stage (20 to 40 ps) ahead of the registers around it, as
# the specification plans (its clock section). Fed from the leaf's own input net, the copy came as late as
# the leaf, and a bank was clocked 133 ps after the register taking its data at the top. Hung on a leaf
# net itself, its 25 fF pin made that leaf late.
set count 0
foreach {pin net} $held {
  if {[[[$pin getInst] getMaster] getName] ni $macros} continue
  lassign [$pin getAvgXY] found x y
  set leaf ""
  set best 1e12
  foreach sink [tree_sinks $net] {
    set driver [[$sink getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set leaf [$driver getInst]
    }
  }
  set feed [[$leaf findITerm A] getNet]
  set above [$feed getFirstOutput]
  set level "leaf level"
  if {$above ne "NULL" && [regexp {^(BUF|HB)} [[[$above getInst] getMaster] getName]]} {
    set feed [[[$above getInst] findITerm A] getNet]
    set level "one level up"
  }
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_macro_$count]
  set macro_net [odb::dbNet_create $block clknet_macro_$count]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $macro_net
  $pin connect $macro_net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  incr count
  puts "Clock tree: [[$pin getInst] getName]/[[$pin getMTerm] getName] beside [$leaf getName], [format %.1f [ord::dbu_to_microns $best]] um away, fed $level"
}

# partition clock pins from their own H
set port_net [[$block findBTerm clk] getNet]
set partition_pins {}
foreach {pin net} $held {
  if {[[[$pin getInst] getMaster] getName] ni $macros} { lappend partition_pins $pin }
}
if {[llength $partition_pins]} {
  source flow/diamantina_attn.clock.tcl
}
# leaf buffers beside their registers
# The tree builder hangs each cluster of registers on the nearest tap of its H, so a small gated branch whose
# registers lie in one corner of its box is driven from that box's middle: in the partition's second outline
# eight registers of u_value's word gate sat 60 um from their leaf buffer, and three reached 61.3 ps of clock
# slew at TT against the specification's 60 (record partition_second_outline). A leaf buffer more than 25 um
# from the middle of its registers moves there; its input net, with a few buffer loads, takes the length.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set loads 0
  set leaf 1
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set leaf 0 }
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr loads
  }
  if {!$leaf || !$loads} continue
  lassign [$inst getLocation] x y
  set middle_x [expr {round($sum_x / $loads)}]
  set middle_y [expr {round($sum_y / $loads)}]
  set distance [ord::dbu_to_microns [expr {abs($middle_x - $x) + abs($middle_y - $y)}]]
  if {$distance <= 25} continue
  $inst setLocation $middle_x $middle_y
  incr moved
  puts "Clock tree: [$inst getName] moved [format %.1f $distance] um to the middle of its $loads registers"
}
puts "Clock tree: $moved leaf buffers moved to their registers"

global_connect
detailed_placement -max_displacement {150 80}
repair_clock_nets

# trunk delay
if {[llength $partition_pins]} {
  source flow/diamantina_attn.balance.tcl
}

# The port budgets count from the registers' mean arrival, which the constraints find once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "Before repair"
report_tns
report_worst_slack -max
report_worst_slack -min
report_clock_latency

source flow/clock_report.tcl
clock_report SS

# setup, then hold at both corners
# The margin covers the block's hold inside the flat top, which reads a few ps worse than the block alone.
repair_timing -setup -verbose -repair_tns 100
repair_timing -hold -verbose -hold_margin 10

# legal placement
detailed_placement -max_displacement {150 80}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

source flow/report.tcl
global_connect
write_db $out/cts.odb
