# Libraries and settings shared by every OpenROAD stage

set design $::env(DESIGN)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
# The top reads the partition's views from PARTITION_VIEWS, and from the partition's own folder without it.
if {![info exists ::env(PARTITION_VIEWS)] && [info exists ::env(PARTITION_OUT)]} {
  set ::env(PARTITION_VIEWS) $::env(PARTITION_OUT)
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

if {$design eq "attn_partition"} {
  set macros {fakeram7_64x256 fakeram_256x64 fakeregfile_64x64}
} else {
  set macros {fakeram_256x128 fakeram7_256x256 fakeregfile_64x64}
}

# libraries, LVT first
# A stage that repairs hold sets corners to {SS FF} before it sources this file, and gets one scene a corner.
if {![info exists corners]} { set corners [list $corner] }
if {[llength $corners] > 1} { define_corners {*}$corners }
source $platform/liberty_suppressions.tcl
foreach scene $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $scene] : {}}]
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${scene}_nldm_${date}.lib.gz
    }
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${scene}_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty {*}$scope $platform/lib/NLDM/$macro.lib
  }
  if {$design eq "diamantina_attn"} {
    set views [dict get {SS slow TT typ FF fast} $scene]
    read_liberty {*}$scope $::env(PARTITION_VIEWS)/attn_partition_$views.lib
  }
}

# Flops without a scan twin stay out, so that every register can be swapped for SDFH.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFASRHQNx1_*}

# Every repair keeps 10% below the slew and capacitance limits, so that they still hold on extracted
# parasitics: the partition's first sign-off found two pins at 322.8 ps against 320 after a repair to the limit.
set repair_margins {-slew_margin 10 -cap_margin 10}

# routing: M1 to M5 in the partition, M1 to M7 at the top, signals from M2
set top_layer [expr {$design eq "attn_partition" ? "M5" : "M7"}]
proc set_layers {} {
  global top_layer
  set_global_routing_layer_adjustment M2-$top_layer 0.25
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
}

# Nets that the router's last round left in a violation lose their wires and are routed again, up to two
# times. The partition's second outline kept one M4 short between a query macro's edge pin and its data net
# through the route and the ECO (record partition_second_outline); the router had reached its pin from an M5
# wire over the macro.
proc reroute_violations {report args} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 2} {incr round} {
    set file [open $report]
    set text [read $file]
    close $file
    set names [lsort -unique [regexp -all -inline {net:\S+} $text]]
    if {![llength $names]} {
      puts "Reroute: no violation left"
      return
    }
    set count 0
    foreach entry $names {
      set name [string map {"\\" ""} [string range $entry 4 end]]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "Reroute: net $name of $report not found"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
      }
    }
    puts "Reroute round $round: wires of $count nets taken off"
    detailed_route -output_drc $report {*}$args
  }
}
