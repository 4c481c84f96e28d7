# attn_partition views for the top: Liberty at one corner a session, and the abstract LEF, both from the routed block

source flow/setup.tcl
read_db $out/final.odb
read_spef $out/final.spef
read_sdc constraints/$design.views.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The views serve the top's shift mode too, so the scan enable is left free.
set view [dict get {SS slow TT typ FF fast} $corner]
write_timing_model -library_name ${design}_$view $out/${design}_$view.lib
report_clock_latency

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
