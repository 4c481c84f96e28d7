# Global route, repair on its parasitics, and antennas

set corners {SS FF}
source flow/setup.tcl
read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layers
set_dont_use $dont_use

set_propagated_clock [all_clocks]

if {$design eq "diamantina_attn"} {
  source flow/diamantina_attn.grt.tcl
} else {
  pin_access
  global_route -congestion_report_file $out/grt_congestion.rpt -verbose
  estimate_parasitics -global_routing
  puts "Before repair"
  report_tns
  report_worst_slack -max
  report_worst_slack -min

  # repair, with the changed nets routed again after each legalisation
  # The router's incremental mode stops with GRT-0229 when it is left open during repair_timing, so it is
  # opened only around detailed placement.
  estimate_parasitics -global_routing

  # repair_design passes over nets that the case analysis holds constant, so the test inputs are freed for it.
  set test_inputs [get_ports -quiet {scan_en scan_mode}]
  unset_case_analysis $test_inputs
  repair_design -verbose {*}$repair_margins
  set_case_analysis 0 $test_inputs
  global_route -start_incremental
  detailed_placement -max_displacement {150 80}
  global_route -end_incremental

  estimate_parasitics -global_routing
  repair_timing -setup -verbose -repair_tns 100
  repair_timing -hold -verbose -hold_margin 10
  global_route -start_incremental
  detailed_placement -max_displacement {150 80}
  global_route -end_incremental -congestion_report_file $out/grt_congestion_repair.rpt
  check_placement -verbose
}

# antennas
if {[check_antennas]} {
  repair_antennas -iterations 5
  check_placement -verbose
}

estimate_parasitics -global_routing
source flow/report.tcl
global_connect
write_db $out/grt.odb
