# Detailed route

source flow/setup.tcl
read_db $out/grt.odb
set_layers

# At the top the router runs its first round only. Global route leaves overflow there (record top_route), and
# on 6 threads the first round took 52 minutes and ended with 44,651 violations, and the second had 52,000 at
# a fifth of the way after 12 minutes. The violations left go to the sign-off's DRC as the next work.
set route_bound [expr {$design eq "diamantina_attn" ? [list -droute_end_iter 1] : {}}]
detailed_route -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log \
  -drc_report_iter_step 10 -verbose 1 {*}$route_bound

# antennas, with one more pass of the router where diodes went in
# At the top that pass would be a second detailed route of the whole level, so the top reports its antennas
# and repairs none yet.
if {$design ne "diamantina_attn" && [check_antennas]} {
  if {[repair_antennas -iterations 3]} {
    detailed_route -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log -verbose 1
  }
}
check_antennas -report_file $out/route_antennas.rpt

report_design_area
write_db $out/route.odb
