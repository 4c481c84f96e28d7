# Detailed route

source flow/setup.tcl
read_db $out/grt.odb
set_layers

# The router runs to its own convergence at both levels; a run starts only from a global route with no
# overflow (record top_route gave the top a one-round bound through overflow, which left 17,070 violations).
detailed_route -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log \
  -drc_report_iter_step 10 -verbose 1
reroute_violations $out/route_drc.rpt -output_maze $out/route_maze.log -verbose 1

# antennas, with one more pass of the router where diodes went in
if {[check_antennas]} {
  if {[repair_antennas -iterations 3]} {
    detailed_route -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log -verbose 1
    reroute_violations $out/route_drc.rpt -output_maze $out/route_maze.log -verbose 1
  }
}
check_antennas -report_file $out/route_antennas.rpt

report_design_area
write_db $out/route.odb
