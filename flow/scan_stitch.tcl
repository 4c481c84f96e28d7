# Scan chains stitched by placement, each within one clock domain

set block [ord::get_db_block]

if {$design eq "attn_partition"} {
  set plan {clk {0 1 2 3 4 5 6 7}}
  set asynchronous_ports {}
} else {
  set plan {clk {0 1 2 3} apb_clk {4}}
  set asynchronous_ports {rst_n apb_rst_n}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}

# clock port of a net, through clock gates and repeaters
proc clock_port {net} {
  global clock_ports
  set start [$net getName]
  if {[info exists clock_ports($start)]} { return $clock_ports($start) }
  set port ""
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[input_of $inst] getNet]
    } else {
      break
    }
  }
  set clock_ports($start) $port
  return $port
}

# flops by clock domain, at their placed centres
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $plan $port]} {
    utl::error FLW 102 "Scan flop [$inst getName] is clocked from '$port', which has no chain."
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set domain_of $inst $port
  dict lappend domains $port [list $inst $x $y]
}

# A synchroniser's first stage takes an asynchronous pin or another domain's register and drives only the next stage.
# Its second stage is put right behind it, so that no chain ends on a first stage.
proc through_repeaters {net direction} {
  while {1} {
    if {$direction eq "back"} {
      set driver [driver_of $net]
      if {$driver eq "" || ![is_repeater [$driver getInst]]} { return $net }
      set net [[input_of [$driver getInst]] getNet]
    } else {
      set loads [loads_of $net]
      if {[llength $loads] != 1 || [llength [$net getBTerms]] || ![is_repeater [[lindex $loads 0] getInst]]} { return $net }
      set net [[output_of [[lindex $loads 0] getInst]] getNet]
    }
  }
}

set second_stage {}
foreach inst [dict keys $domain_of] {
  set data [through_repeaters [[$inst findITerm D] getNet] back]
  set driver [driver_of $data]
  set bterms [$data getBTerms]
  if {[llength $bterms]} {
    set foreign [expr {[[lindex $bterms 0] getName] in $asynchronous_ports}]
  } elseif {$driver ne "" && [dict exists $domain_of [$driver getInst]]} {
    set foreign [expr {[dict get $domain_of [$driver getInst]] ne [dict get $domain_of $inst]}]
  } else {
    set foreign 0
  }
  if {!$foreign} continue
  set output [through_repeaters [[$inst findITerm QN] getNet] forward]
  set loads [loads_of $output]
  if {[llength $loads] != 1 || [llength [$output getBTerms]]} continue
  set load [lindex $loads 0]
  if {[$load getMTerm] ne "" && [[$load getMTerm] getName] eq "D" && [dict exists $domain_of [$load getInst]]} {
    dict set second_stage $inst [$load getInst]
  }
}
puts "Scan chains: [dict size $second_stage] synchroniser first stages"

# Partition chains start and end on the west edge, where their ports are: east along the south half of a
# horizontal band and back west along its north half, serpentine in columns of 2 um.
proc order_band {flops} {
  set sorted [lsort -real -index 2 $flops]
  set half [expr {[llength $sorted] / 2}]
  set order {}
  foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] direction {1 -1} {
    set keyed {}
    foreach flop $group {
      lassign $flop inst x y
      set column [expr {int(floor($x / 2.0))}]
      lappend keyed [list [expr {$direction * $column}] [expr {$column % 2 ? -$y : $y}] $inst]
    }
    lappend order {*}[lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
  }
  return $order
}

# Top chains start and end on the north edge: down the west half of a vertical stripe, back up the east half.
proc order_stripe {flops} {
  set sorted [lsort -real -index 1 $flops]
  set half [expr {[llength $sorted] / 2}]
  set down {}
  foreach flop [lrange $sorted 0 [expr {$half - 1}]] {
    lassign $flop inst x y
    set row [expr {int(floor($y / 2.0))}]
    lappend down [list [expr {-$row}] [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set up {}
  foreach flop [lrange $sorted $half end] {
    lassign $flop inst x y
    set row [expr {int(floor($y / 2.0))}]
    lappend up [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach group [list $down $up] {
    lappend order {*}[lmap item [lsort -real -index 0 [lsort -real -index 1 $group]] {lindex $item 2}]
  }
  return $order
}

proc pin_position {name axis} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {$axis eq "x" ? [$box xMin] : [$box yMin]}]
}

set chains {}
dict for {port indexes} $plan {
  set flops [dict get $domains $port]
  set count [llength $indexes]
  if {$design eq "attn_partition"} {
    set flops [lsort -real -index 2 $flops]
    set indexes [lsort -command {apply {{a b} {expr {[pin_position "scan_in\[$a\]" y] < [pin_position "scan_in\[$b\]" y] ? -1 : 1}}}} $indexes]
  } else {
    set flops [lsort -real -index 1 $flops]
    set indexes [lsort -command {apply {{a b} {expr {[pin_position "scan_in\[$a\]" x] < [pin_position "scan_in\[$b\]" x] ? -1 : 1}}}} $indexes]
  }
  set size [expr {double([llength $flops]) / $count}]
  set part 0
  foreach index $indexes {
    set group [lrange $flops [expr {round($part * $size)}] [expr {round(($part + 1) * $size) - 1}]]
    if {$design eq "attn_partition"} {
      dict set chains $index [order_band $group]
    } else {
      dict set chains $index [order_stripe $group]
    }
    incr part
  }
}

# second stages follow their first stages, across chains if need be
dict for {first second} $second_stage {
  dict for {index order} $chains {
    set at [lsearch -exact $order $second]
    if {$at >= 0} { dict set chains $index [lreplace $order $at $at] }
  }
  dict for {index order} $chains {
    set at [lsearch -exact $order $first]
    if {$at >= 0} { dict set chains $index [linsert $order [expr {$at + 1}] $second] }
  }
}

# scan flops reached from a net through repeaters, and the ports it drives
proc scan_loads {net} {
  set loads {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend ports {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend nets [[output_of $inst] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend loads $inst
      }
    }
  }
  return [list $loads $ports]
}

# The partition's chain lengths are read from its placed database, for the log.
if {$design eq "diamantina_attn"} {
  set partition_path $::env(PARTITION_OUT)/place.odb
  if {![file exists $partition_path]} {
    utl::error FLW 108 "No partition database at $partition_path to count its chains."
  }
  set partition_db [odb::dbDatabase_create]
  odb::read_db $partition_db $partition_path
  set partition_block [[$partition_db getChip] getBlock]
  set partition_lengths {}
  foreach index {0 1 2 3 4 5 6 7} {
    set length 0
    set net [[$partition_block findBTerm "scan_in\[$index\]"] getNet]
    while {1} {
      lassign [scan_loads $net] loads ports
      if {"scan_out\[$index\]" in $ports} break
      if {[llength $loads] != 1 || $length > 100000} {
        utl::error FLW 109 "Partition chain $index is broken after $length flops."
      }
      incr length
      set net [[[lindex $loads 0] findITerm QN] getNet]
    }
    lappend partition_lengths $length
  }
  odb::dbDatabase_destroy $partition_db
}

# stitch: SI from the previous QN, so every stage inverts; the last QN drives scan_out through a buffer
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
dict for {index order} $chains {
  if {[dict exists $second_stage [lindex $order end]]} {
    utl::error FLW 103 "Scan chain $index ends on a synchroniser's first stage."
  }
  # The RTL leaves scan_in unread, so buffer_ports passed it by: it gets its input buffer here.
  set port [$block findBTerm "scan_in\[$index\]"]
  set previous [$port getNet]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $buffered
  lassign [$port getFirstPinLocation] found pin_x pin_y
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set previous $buffered

  # A core chain runs through its partition's eight chains first, in index order.
  # Their scan_in pins come off the RTL's tie, which goes once nothing else uses it.
  set partition [$block findInst "u_partition_$index"]
  set ahead 0
  if {$design eq "diamantina_attn" && $partition ne "NULL" && [dict get $domain_of [lindex $order 0]] eq "clk"} {
    if {[clock_port [[$partition findITerm clk] getNet]] ne "clk"} {
      utl::error FLW 110 "[$partition getName] is not clocked from clk."
    }
    foreach part {0 1 2 3 4 5 6 7} {
      set pin [$partition findITerm "scan_in\[$part\]"]
      set tied [$pin getNet]
      $pin disconnect
      if {$tied ne "NULL" && [llength [loads_of $tied]] == 0 && [llength [$tied getBTerms]] == 0} {
        set tie [driver_of $tied]
        if {$tie ne ""} { odb::dbInst_destroy [$tie getInst] }
        odb::dbNet_destroy $tied
      }
      $pin connect $previous
      set previous [odb::dbNet_create $block "partition_${index}_scan_$part"]
      [$partition findITerm "scan_out\[$part\]"] connect $previous
    }
    set ahead [tcl::mathop::+ {*}$partition_lengths]
  }

  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low; the tie goes once nothing else uses it.
  # A tie that stays and carries a port's name is renamed, or the written netlist would short it to that port.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  if {[llength [loads_of $tied]] == 0 && [llength [$tied getBTerms]] == 0} {
    set tie [driver_of $tied]
    if {$tie ne ""} { odb::dbInst_destroy [$tie getInst] }
    odb::dbNet_destroy $tied
  } elseif {[string match scan_out* [$tied getName]]} {
    $tied rename scan_tie_low
  }
  set name [$port getName]
  if {[$block findNet $name] ne "NULL"} { set name "scan_out_$index" }
  set net [odb::dbNet_create $block $name]
  $port connect $net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED
  if {$ahead} {
    puts "Scan chain $index: [expr {$ahead + [llength $order]}] flops, [$partition getName] chains 0 to 7 ([join $partition_lengths { + }]) then [llength $order] of its own, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  } else {
    puts "Scan chain $index: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}
