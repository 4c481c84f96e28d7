# Top placement: the shared stage, then a second repair on the legal placement

source flow/place.tcl

# second repair
# Repair puts its buffers along the wires, and many of the top's long wires run over the partitions, where
# there is no row. Detailed placement then moved those buffers up to 150 um, and setup went from +12.5 ps
# after repair to -211.6 ps after legalisation (record top_second_floorplan).
estimate_parasitics -placement
repair_design -verbose {*}$repair_margins
repair_timing -setup -verbose -repair_tns 100
detailed_placement -max_displacement {150 80}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts "After the second repair"
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout}
report_design_area
write_db $out/place.odb
