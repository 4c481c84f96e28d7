# Timing summary at every corner loaded

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach scene $corners {
  puts "Corner $scene"
  report_checks -path_delay max -scenes $scene -group_path_count 1 -format end
  report_checks -path_delay min -scenes $scene -group_path_count 1 -format end
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_clock_latency
report_design_area
