# attn_partition views for the top: Liberty at one corner a session, and the abstract LEF

source flow/setup.tcl
read_db $out/place.odb
read_sdc constraints/$design.func.sdc
source $platform/setRC.tcl

# The views serve the top's shift mode too, so the scan enable is left free here.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
set view [dict get {SS slow TT typ FF fast} $corner]
write_timing_model -library_name ${design}_$view $out/${design}_$view.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
