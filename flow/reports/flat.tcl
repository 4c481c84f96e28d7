# Flat timing of the top and its four partitions at one corner, for flat_timing.py

set corner $::env(FLAT_CORNER)
set partitions {u_partition_0 u_partition_1 u_partition_2 u_partition_3}

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

proc name {pin} {
  if {$pin eq "NULL"} { return - }
  get_full_name $pin
}

# the partition that holds a pin, or top
proc region {pin} {
  if {[regexp {^(u_partition_\d)/} [name $pin] -> instance]} { return $instance }
  return top
}

# libraries, netlists, parasitics
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design diamantina_attn
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}

# The SDC propagates the clocks and counts the port budgets from the tree once this is set.
set ::clock_tree_built [expr {!$::env(FLAT_IDEAL)}]
read_sdc $::env(FLAT_SDC)

set report [open $::env(FLAT_REPORT) w]
puts $report "# flat timing at $corner from flow/reports/flat.tcl"

# summary
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { set unannotated unknown }
puts $report "== summary"
puts $report "corner $corner"
puts $report "clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
puts $report "instances [llength [get_cells -hierarchical *]]"
puts $report "unannotated $unannotated"
puts $report "setup [format %.2f [worst_slack -max]] [format %.2f [total_negative_slack -max]]"
puts $report "hold [format %.2f [worst_slack -min]] [format %.2f [total_negative_slack -min]]"

# paths across a partition pin
set crossing {}
foreach pin [get_pins u_partition_*/*] {
  if {![string match */clk [get_full_name $pin]]} { lappend crossing $pin }
}
puts $report "== crossing"
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  foreach end [find_timing_paths -through $crossing -path_delay $side -group_path_count 10 -endpoint_path_count 1] {
    puts $report "$check [ps [$end slack]] [name [[[$end path] start_path] pin]] [name [$end pin]]"
  }
  report_checks -through $crossing -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {fanout}
}

# paths that end inside a partition, to set against the partition's own run
puts $report "== partition"
set inside [get_cells u_partition_*/*]
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  foreach end [find_timing_paths -to $inside -path_delay $side -group_path_count 3 -endpoint_path_count 1] {
    puts $report "$check [ps [$end slack]] [name [[[$end path] start_path] pin]] [name [$end pin]]"
  }
}

# Clock arrival at every register, midway between early and late, as the sign-off measures it.
set arrival {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  if {[regexp {^(fakeram|fakeregfile)} [[[$pin instance] cell] name]]} continue
  dict set arrival [get_full_name [$pin instance]] [lindex [dict values $corners] 0]
}
puts $report "== arrival"
foreach instance $partitions {
  set sum 0.0
  set count 0
  dict for {pin time} $arrival {
    if {[string match $instance/* $pin]} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  puts $report "$instance [ps [expr {$count ? $sum / $count : 0}]] $count"
}

# top registers on paths across a partition pin, each with the partition on the other end
set boundary {}
foreach side {max min} {
  foreach end [find_timing_paths -through $crossing -path_delay $side -group_path_count 100000 -endpoint_path_count 4 -unique_paths_to_endpoint] {
    set start [[[$end path] start_path] pin]
    set from [region $start]
    set to [region [$end pin]]
    set launch [get_full_name [$start instance]]
    set capture [get_full_name [[$end pin] instance]]
    if {$from eq "top" && $to ne "top" && [dict exists $arrival $launch]} {
      dict set boundary "$launch $to drives" [dict get $arrival $launch]
    }
    if {$to eq "top" && $from ne "top" && [dict exists $arrival $capture]} {
      dict set boundary "$capture $from reads" [dict get $arrival $capture]
    }
  }
}
puts $report "== boundary"
dict for {key time} $boundary {
  puts $report "$key [ps $time]"
}

# west and east ports: clock to pin at outputs, and at inputs the path to the register whose setup or hold
# needs the pin earliest or longest
puts $report "== ports"
set inputs [get_ports {in_valid in_data[*] out_ready fwd_ready}]
set outputs [get_ports {in_ready out_valid out_data[*] out_row[*] out_beat[*] out_lse[*] out_last fwd_valid fwd_data[*]}]
foreach side {max min} {
  set worst {}
  foreach end [find_timing_paths -from $inputs -path_delay $side -group_path_count 100000 -endpoint_path_count 4 -unique_paths_to_endpoint] {
    if {![$end is_check]} continue
    set path [$end path]
    set port [get_full_name [[$path start_path] pin]]
    set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
    set need [expr {$side eq "max" ? $delay + [$end margin] - [$end target_clk_delay] : [$end target_clk_delay] + [$end margin] - $delay}]
    if {![dict exists $worst $port] || $need > [lindex [dict get $worst $port] 0]} {
      dict set worst $port [list $need "[ps $delay] [ps [$end margin]] [ps [$end target_clk_delay]]"]
    }
  }
  dict for {port value} $worst {
    puts $report "input $port $side [lindex $value 1]"
  }
  foreach end [find_timing_paths -to $outputs -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
    puts $report "output [get_full_name [$end pin]] $side [ps [[$end path] arrival]] [ps [$end source_clk_latency]]"
  }
}
puts $report "== end"
close $report
